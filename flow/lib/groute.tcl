source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook groute_begin
global_route -congestion_iterations 100 -allow_congestion

# REPAIR ON ROUTED WIRES
source $design_dir/clock.tcl
source $flow_lib/clocks.tcl
estimate_parasitics -global_routing
balance_clock_roots clk axi_clk $clock_balance_buffer $clock_balance_tolerance -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/5_groute.placement.rpt

# FINAL ROUTE
# Routed afresh after the repairs, so that the congestion table covers the final netlist
global_route -congestion_iterations 100 -congestion_report_file $reports/5_groute.congestion.rpt -verbose

run_hook groute_end
save_stage 5_groute
write_guides $results/5_groute.guide

# REPORTS
estimate_parasitics -global_routing
report_timing_summary 5_groute
