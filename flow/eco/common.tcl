source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set eco_started [clock seconds]

# The ECO's own hooks sit one folder below the flow's, so that the flow's stamps stay as released
proc run_eco_hook {name} {
  if {![info exists ::env(FLOW_HOOK_DIR)] || $::env(FLOW_HOOK_DIR) eq ""} {
    return
  }
  set hook [file join $::env(FLOW_HOOK_DIR) eco $name.tcl]
  if {[file exists $hook]} {
    puts "Hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc load_eco_stage {path {after_tree 1}} {
  load_libraries
  read_db $path
  set ::clock_tree_built 1
  load_constraints
  set_layers
  free_scan_enable
}

proc save_eco_stage {name} {
  global results
  write_db $results/$name.odb
}

proc physical_cell {inst} {
  global eco_physical_cells
  set master [[$inst getMaster] getName]
  foreach pattern $eco_physical_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    if {[physical_cell $inst]} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc wire_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $shapes
}

# Each mode is timed with its own constraints, read after the parasitics as in the flow's
# ECO stage. The flow's constraints, with scan_en free, are read again at the end.
proc time_modes {{report ""}} {
  global corners
  set figures {}
  foreach sdc $::env(FLOW_MODE_SDC) {
    set mode [lindex [split [file tail $sdc] .] end-1]
    read_sdc $sdc
    if {$report ne ""} {
      report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        -format full_clock_expanded > $report.$mode.timing.rpt
      report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report.$mode.timing.rpt
    }
    foreach corner $corners {
      dict set figures $mode $corner [list \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
  }
  read_sdc $::env(FLOW_SDC)
  free_scan_enable
  return $figures
}

proc read_parasitics {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc slack_lines {before after} {
  set lines {}
  lappend lines [format "%-6s %-6s %10s %10s %10s %10s %10s %10s" mode corner setup setup setup_tns setup_tns hold hold]
  lappend lines [format "%-6s %-6s %10s %10s %10s %10s %10s %10s" "" "" before after before after before after]
  dict for {mode corner_figures} $before {
    dict for {corner figures} $corner_figures {
      set row [list $mode $corner]
      foreach index {0 1 2} {
        set later -
        if {$after ne "" && [dict exists $after $mode $corner]} {
          set later [format %.2f [lindex [dict get $after $mode $corner] $index]]
        }
        lappend row [format %.2f [lindex $figures $index]] $later
      }
      lappend lines [format "%-6s %-6s %10s %10s %10s %10s %10s %10s" {*}$row]
    }
  }
  return $lines
}

proc write_report {name lines} {
  global reports eco_started
  lappend lines [format "Run time: %d s" [expr {[clock seconds] - $eco_started}]]
  set handle [open $reports/eco_$name.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

proc list_lines {title entries} {
  if {[llength $entries] == 0} {
    return {}
  }
  set lines [list "" "$title ([llength $entries])"]
  foreach entry $entries {
    lappend lines "  [join $entry {  }]"
  }
  return $lines
}

# Nets whose pins a step changed, kept beside its database for the route
proc write_changed_nets {name pins_before} {
  global results
  set block [ord::get_db_block]
  set changed {}
  dict for {net pins} [net_pins $block] {
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
      lappend changed $net
    }
  }
  set handle [open $results/$name.nets w]
  puts $handle [join [lsort $changed] \n]
  close $handle
  return $changed
}

proc read_changed_nets {names} {
  global results
  set nets {}
  foreach name $names {
    set handle [open $results/$name.nets]
    foreach line [split [read $handle] \n] {
      if {$line ne ""} {
        dict set nets $line 1
      }
    }
    close $handle
  }
  return [dict keys $nets]
}

# ROUTE
# The wires of the given nets are removed and the nets routed again, globally and in detail,
# on the layers of the flow. Returns the violation count of the router's report.
proc route_nets {names drc_file} {
  global signal_layers eco_route_iterations
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # A pin taken off and put back marks the net for the incremental global route
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  file delete $drc_file
  run_eco_hook route_begin
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $eco_route_iterations -verbose 1
  return [count_violations $drc_file]
}

# An empty report is a clean route. A report without a violation entry was not understood.
proc count_violations {drc_file} {
  if {![file exists $drc_file]} {
    error "the router wrote no violation report to $drc_file"
  }
  set handle [open $drc_file]
  set text [string trim [read $handle]]
  close $handle
  set count [regexp -all -line {^\s*violation type} $text]
  if {$text ne "" && $count == 0} {
    error "$drc_file holds no violation entry that this stage can count"
  }
  return $count
}

proc bare_nets {} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  return $bare
}

proc slvt_count {block} {
  global eco_standard_cells eco_slvt_cells
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $eco_standard_cells $master] && ![physical_cell $inst]} {
      incr total
      if {[string match $eco_slvt_cells $master]} {
        incr slvt
      }
    }
  }
  return [list $slvt $total]
}

# Figures of the 1.0 database, timed once by the baseline step
proc baseline_figures {} {
  global results
  set handle [open $results/eco_0_baseline.slack]
  set figures [read $handle]
  close $handle
  return $figures
}
