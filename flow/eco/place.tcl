source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $results/eco_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_before [net_pins $block]

set handle [open $results/eco_1_import.cells]
set new_names [split [string trim [read $handle]] \n]
close $handle
set is_new {}
foreach name $new_names {
  dict set is_new $name 1
}

# FILL
# Fill goes everywhere and comes back in the final step, where it takes the same names and
# masters in every gap that no new cell entered
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $eco_fill_cells {
    if {[string match $pattern $master]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# LEGALIZE
# Only new cells may move. The others are locked for the legalizer and placed again after it.
set seeds {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    dict set seeds [$inst getName] [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_seed_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco_3_place.placement.rpt

set moves {}
dict for {name seed} $seeds {
  lassign $seed x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
set moves [lsort -real $moves]

# CLOCKS
# A new flop hangs on the leaf net of the existing tree, under its own root or clock gate,
# whose driver is nearest. No buffer is added, so the tree keeps its shape.
proc tree_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set following {}
    foreach net $frontier {
      set has_sink 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
          set has_sink 1
        }
      }
      if {$has_sink} {
        lappend leaves $net
      }
    }
    set frontier $following
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set hooked {}
set extra_sinks {}
foreach name $new_names {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set root [$clock_pin getNet]
  set leaves [lsearch -all -inline -not -exact [tree_leaves $root] $root]
  if {[llength $leaves] == 0} {
    error "no leaf of the tree under [$root getName] for $name"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "" || ([dict exists $extra_sinks [$leaf getName]] &&
                          [dict get $extra_sinks [$leaf getName]] >= $eco_leaf_extra)} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "every leaf under [$root getName] near $name has taken $eco_leaf_extra new flops"
  }
  set sinks [expr {[llength [$best getITerms]] - 1}]
  dict incr extra_sinks [$best getName]
  $clock_pin disconnect
  $clock_pin connect $best
  lappend hooked [list $name [$root getName] [$best getName] [format "%.1f um" [expr {$best_distance / double($dbu)}]] \
    "$sinks to [expr {$sinks + 1}] sinks"]
}

# SAVE
save_eco_stage eco_3_place
set changed_nets [write_changed_nets eco_3_place $pins_before]

# REPORT
set lines [list "ECO place: [dict size $seeds] new cells legalized, [llength $locked] cells held, $fill_removed fill cells removed" \
  [format "Moves from the seed places: median %.1f um, largest %.1f um" [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves end]] \
  "Clock pins hooked to the tree: [llength $hooked]" \
  "Timing: measured after the route of the new nets, in the repair step"]
lappend lines {*}[list_lines "Clock pins hooked (flop, root, leaf net, distance to its driver, leaf sinks)" $hooked]
write_report 3_place $lines
