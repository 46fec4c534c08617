set flow_lib [file dirname [file normalize [info script]]]
set design_dir [file normalize $::env(FLOW_DESIGN_DIR)]
set results [file normalize $::env(FLOW_RESULTS)]
set reports $results/reports
file mkdir $results $reports
source $design_dir/setup.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# Sources the tool-specific hook of a step, when the make include names a hook folder
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOK_DIR)] || $::env(FLOW_HOOK_DIR) eq ""} {
    return
  }
  set hook [file join $::env(FLOW_HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    puts "Hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc load_libraries {} {
  global tech_lef cell_lefs macro_lefs corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_constraints {} {
  global platform dont_use_cells
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
}

proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The functional constraints hold scan_en at 0, which hides the scan paths from hold
# repair. The flow leaves it free so that both modes are repaired at once.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Databases from the clock tree on are timed with propagated clocks
proc load_stage {name} {
  global results
  set after_tree [expr {$name in {4_cts 5_groute 6_route 7_eco 8_final}}]
  load_libraries
  read_db $results/$name.odb
  if {$after_tree} {
    set ::clock_tree_built 1
  }
  load_constraints
  set_layers
  if {$after_tree} {
    free_scan_enable
  }
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}

proc report_timing_summary {name} {
  global reports
  set file $reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -format full_clock_expanded > $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
  report_worst_slack -max > $reports/$name.wns.rpt
  report_tns >> $reports/$name.wns.rpt
  report_worst_slack -min >> $reports/$name.wns.rpt
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}
