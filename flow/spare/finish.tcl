source [file join [file dirname [file normalize [info script]]] common.tcl]

# The spliced layout is read from DEF into a database of its own
load_libraries
read_def $results/spare_2_route.def
set ::clock_tree_built 1
load_constraints
set_layers
free_scan_enable
set block [ord::get_db_block]

check_placement -verbose -report_file_name $reports/spare_final.placement.rpt
set spare_checks {}
set spare_failures {}
run_spare_hook end

save_eco_stage spare_final
write_def $results/spare_final.def
write_verilog $results/spare_final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/spare_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/spare_final.spef
}
report_timing_summary spare_final
source $flow_lib/clocks.tcl
report_clock_trees $reports/spare_final.clocks.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/spare_final.$net.grid.rpt
}
set after [time_modes $reports/spare_final]

set spares 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[spare_cell [$inst getName]]} {
    incr spares
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
lassign [slvt_count $block] slvt standard
set lines [list "Spare finish: $spares spare and tie cells, [format %.2f $area] um2" \
  [format "SLVT share: %.2f%% (%d of %d cells)" [expr {100.0 * $slvt / $standard}] $slvt $standard]]
foreach check $spare_checks {
  lappend lines "[lindex $check 0]: [lindex $check 1]"
}
foreach failure $spare_failures {
  lappend lines "FAILED: $failure"
}
lappend lines "" "Slack in ps of 1.1 (before) and of the spare layout (after)"
lappend lines {*}[slack_lines [baseline_figures] $after]
write_spare_report final $lines
if {[llength $spare_failures] > 0} {
  error [join $spare_failures "; "]
}
