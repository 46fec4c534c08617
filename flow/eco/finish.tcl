source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $results/eco_5_route.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/eco_final.placement.rpt
set fill_count 0
foreach inst [$block getInsts] {
  foreach pattern $eco_fill_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr fill_count
      break
    }
  }
}

run_eco_hook finish_end
save_eco_stage eco_final
write_def $results/eco_final.def
write_verilog $results/eco_final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/eco_final.spef
}
report_timing_summary eco_final
source $flow_lib/clocks.tcl
report_clock_trees $reports/eco_final.clocks.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/eco_final.$net.grid.rpt
}
set after [time_modes $reports/eco_final]
lassign [slvt_count $block] slvt standard
set lines [list "ECO finish: $fill_count fill cells placed" \
  [format "SLVT share: %.2f%% (%d of %d cells)" [expr {100.0 * $slvt / $standard}] $slvt $standard] \
  "" "Slack in ps of 1.0 (before) and of the final ECO layout (after)"]
lappend lines {*}[slack_lines [baseline_figures] $after]
write_report final $lines
