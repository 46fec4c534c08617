source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
run_hook groute_begin
global_route -congestion_iterations 100 -congestion_report_file $reports/5_groute.congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_groute.congestion.rpt
check_placement -verbose -report_file_name $reports/5_groute.placement.rpt

run_hook groute_end
save_stage 5_groute
write_guides $results/5_groute.guide

# REPORTS
estimate_parasitics -global_routing
report_timing_summary 5_groute
