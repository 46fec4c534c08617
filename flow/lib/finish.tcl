source [file join [file dirname [info script]] common.tcl]

load_stage 7_eco

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/8_final.placement.rpt

run_hook finish_end
save_stage 8_final
write_def $results/8_final.def
write_verilog $results/8_final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/8_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/8_final.spef
}
report_timing_summary 8_final
report_design_area
source $flow_lib/clocks.tcl
report_clock_trees $reports/8_final.clocks.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/8_final.$net.grid.rpt
}
