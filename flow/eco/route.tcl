source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $results/eco_4_repair.odb
set block [ord::get_db_block]
set wires_before [wire_shapes $block]

# ROUTE
# The repair's nets, and every net that an earlier step left without wire
set released [lsort -unique [concat [read_changed_nets eco_4_repair] [bare_nets]]]
set drc_count [route_nets $released $reports/eco_5_route.drc.rpt]

set rerouted {}
dict for {net shape} [wire_shapes $block] {
  if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $shape} {
    lappend rerouted $net
  }
}

# CHECKS
set eco_checks {}
set eco_failures {}
run_hook eco_end
if {$drc_count > 0} {
  lappend eco_failures "the ECO route left $drc_count violations, see $reports/eco_5_route.drc.rpt"
}
set bare [bare_nets]
if {[llength $bare] > 0} {
  lappend eco_failures "[llength $bare] nets have no wire after the ECO route"
}

# SAVE
# A database that failed a check is not written, so that the next run repeats the step
if {[llength $eco_failures] == 0} {
  save_eco_stage eco_5_route
  read_parasitics $results/eco_5_route.spef
  set after [time_modes $reports/eco_5_route]
} else {
  set after ""
}

# REPORT
set lines [list "ECO route: [llength $released] nets released, [llength $rerouted] with a new wire" \
  "Router violations: $drc_count" "Nets without wire: [llength $bare]"]
foreach check $eco_checks {
  lappend lines "[lindex $check 0]: [lindex $check 1]"
}
foreach failure $eco_failures {
  lappend lines "FAILED: $failure"
}
lappend lines "" "Slack in ps of 1.0 (before) and of the ECO layout (after)"
lappend lines {*}[slack_lines [baseline_figures] $after]
lappend lines {*}[list_lines "Nets released" $released] {*}[list_lines "Nets with a new wire" [lsort $rerouted]] \
  {*}[list_lines "Nets without wire" $bare]
write_report 5_route $lines
if {[llength $eco_failures] > 0} {
  error [join $eco_failures "; "]
}
