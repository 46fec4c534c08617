name,figure,value
mmoe_tower,bench_cycles_per_sample,576
mmoe_tower,bench_latency_cycles,592
mmoe_tower,cell_area_um2,7937.94
mmoe_tower,core_area_um2,31199.3
mmoe_tower,die_area_um2,32757.2
mmoe_tower,excepted_endpoints,0
mmoe_tower,exceptions,2
mmoe_tower,hold_slack_ns,0.00974
mmoe_tower,period_ns,0.941
mmoe_tower,power_mw,59.0646
mmoe_tower,setup_slack_ns,0.011585
mmoe_tower,synth_cells,45972
mmoe_tower,timed_endpoints,35498
mmoe_tower,wire_length_um,353560
mmoe_tower_1125,bench_cycles_per_sample,576
mmoe_tower_1125,bench_latency_cycles,592
mmoe_tower_1125,cell_area_um2,8145.47
mmoe_tower_1125,core_area_um2,31199.3
mmoe_tower_1125,die_area_um2,32757.2
mmoe_tower_1125,excepted_endpoints,0
mmoe_tower_1125,exceptions,2
mmoe_tower_1125,hold_slack_ns,0.008184
mmoe_tower_1125,period_ns,0.888
mmoe_tower_1125,power_mw,62.9239
mmoe_tower_1125,setup_slack_ns,0.011451
mmoe_tower_1125,synth_cells,47201
mmoe_tower_1125,timed_endpoints,35878
mmoe_tower_1125,wire_length_um,354876
mmoe_tower_eco,bench_cycles_per_sample,576
mmoe_tower_eco,bench_latency_cycles,592
mmoe_tower_eco,cell_area_um2,8048.04
mmoe_tower_eco,core_area_um2,31199.3
mmoe_tower_eco,die_area_um2,32757.2
mmoe_tower_eco,excepted_endpoints,0
mmoe_tower_eco,exceptions,2
mmoe_tower_eco,hold_slack_ns,0.008169
mmoe_tower_eco,period_ns,0.941
mmoe_tower_eco,power_mw,59.2681
mmoe_tower_eco,setup_slack_ns,0.009911
mmoe_tower_eco,synth_cells,46266
mmoe_tower_eco,timed_endpoints,35878
mmoe_tower_eco,wire_length_um,371436
mmoe_tower_spare,bench_cycles_per_sample,576
mmoe_tower_spare,bench_latency_cycles,592
mmoe_tower_spare,cell_area_um2,8172.48
mmoe_tower_spare,core_area_um2,31199.3
mmoe_tower_spare,die_area_um2,32757.2
mmoe_tower_spare,excepted_endpoints,0
mmoe_tower_spare,exceptions,2
mmoe_tower_spare,hold_slack_ns,0.008169
mmoe_tower_spare,period_ns,0.941
mmoe_tower_spare,power_mw,59.2687
mmoe_tower_spare,setup_slack_ns,0.007718
mmoe_tower_spare,synth_cells,46266
mmoe_tower_spare,timed_endpoints,35878
mmoe_tower_spare,wire_length_um,372224
