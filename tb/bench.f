tb/tower_if.sv
tb/mmoe_ref_pkg.sv
tb/tower_bench_pkg.sv
tb/tower_tests_pkg.sv
tb/tower_port_checker.sv
tb/mmoe_tower_tb.sv
