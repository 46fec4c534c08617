source [file join [file dirname [file normalize [info script]]] common.tcl]

# The spliced layout is read from DEF and timed on the flow's own parasitics before it is
# taken as final
load_libraries
read_def $results/metal_2_route.def
set ::clock_tree_built 1
load_constraints
set_layers
free_scan_enable
set block [ord::get_db_block]
check_placement -verbose -report_file_name $reports/metal_final.placement.rpt
set fix_nets [get_nets mfix_*]
set failures {}
set lines {}
set slow [lindex $corners 0]

# BOUND
# The fix paths with 1.2's parasitics, in which the fix's own wires have no length and its
# branches add only their pins: no routing of the fix gives them more slack than this
foreach corner $corners {
  read_spef -corner $corner $::env(METAL_START_SPEF)
}
set paths [find_timing_paths -through $fix_nets -from [get_clocks clk] -to [get_clocks clk] -path_delay max \
             -corner $slow -group_path_count 1]
if {[llength $paths]} {
  lappend lines [format "Fix paths inside clk, worst setup at %s with the fix's wires at zero length: %+.2f ps" \
                   $slow [get_property [lindex $paths 0] slack]]
}
report_checks -through $fix_nets -from [get_clocks clk] -to [get_clocks clk] -path_delay max -group_path_count 10 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $reports/metal_final.fix_bound.rpt

read_parasitics $results/metal_final.spef

# FIX PATHS
# Paths inside clk through the fix's nets, and the axi_clk to clk paths through the
# CONFIG_ERRORS enable gate, at the slow corner
set paths [find_timing_paths -through $fix_nets -from [get_clocks clk] -to [get_clocks clk] -path_delay max \
             -corner $slow -group_path_count 1]
if {![llength $paths]} {
  lappend failures "no clk path runs through the fix's nets"
} else {
  set fix_slack [get_property [lindex $paths 0] slack]
  lappend lines [format "Fix paths inside clk, worst setup at %s: %+.2f ps (bar %+.1f)" $slow $fix_slack $metal_fix_setup_bar]
  if {$fix_slack < $metal_fix_setup_bar} {
    lappend failures "a fix path inside clk has $fix_slack ps of setup"
  }
}
foreach register {framing_errors config_errors} {
  set paths [find_timing_paths -through [get_nets mfix_${register}_*] -from [get_clocks clk] -to [get_clocks clk] \
               -path_delay max -corner $slow -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    lappend lines [format "  through the %s fix: %+.2f ps, %s to %s" [string toupper $register] \
                     [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]]]
  }
}
set enable [get_nets $metal_crossing_enable_net]
set paths [find_timing_paths -through $enable -from [get_clocks axi_clk] -to [get_clocks clk] -path_delay max \
             -corner $slow -group_path_count 1]
if {![llength $paths]} {
  lappend failures "no axi_clk to clk path runs through $metal_crossing_enable_net"
} else {
  set enable_slack [get_property [lindex $paths 0] slack]
  lappend lines [format "CONFIG_ERRORS enable, axi_clk to clk setup at %s: %+.2f ps (bar %+.1f)" $slow $enable_slack \
                   $metal_crossing_setup_bar]
  if {$enable_slack < $metal_crossing_setup_bar} {
    lappend failures "the CONFIG_ERRORS enable crossing has $enable_slack ps of setup"
  }
}
foreach {from to} {axi_clk clk clk axi_clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner $slow \
               -group_path_count 1]
  lappend lines [format "Worst %s to %s setup at %s: %+.2f ps" $from $to $slow [get_property [lindex $paths 0] slack]]
}
report_checks -through $fix_nets -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  -format full_clock_expanded > $reports/metal_final.fix_paths.rpt
report_checks -through $enable -path_delay max -fields {slew capacitance fanout} \
  -format full_clock_expanded >> $reports/metal_final.fix_paths.rpt

set after [time_modes $reports/metal_final]
lassign [slvt_count $block] slvt standard
lappend lines [format "SLVT share: %.2f%% (%d of %d cells)" [expr {100.0 * $slvt / $standard}] $slvt $standard]
lappend lines "" "Slack in ps of 1.2 (before) and of the 1.2.1 layout (after), on the flow's parasitics"
lappend lines {*}[slack_lines [baseline_figures] $after]
foreach failure $failures {
  lappend lines "FAILED: $failure"
}
write_metal_report final $lines
if {[llength $failures]} {
  error [join $failures "; "]
}

# The final DEF is the spliced one, in which the 1.2 wiring of every net stands as it was
file copy -force $results/metal_2_route.def $results/metal_final.def
save_eco_stage metal_final
write_verilog $results/metal_final.v
