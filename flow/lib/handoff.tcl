source [file join [file dirname [info script]] common.tcl]

set view $::env(HANDOFF_VIEW)
set output [file normalize $::env(HANDOFF_OUTPUT)]
if {$view ne "lef" && $view ni $corners} {
  error "HANDOFF_VIEW must be lef or one of: $corners"
}

# Pieces of a box that the holes leave uncovered, cut into vertical slabs
proc subtract_boxes {box holes} {
  lassign $box x0 y0 x1 y1
  set inside {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 > $x0 && $hx0 < $x1 && $hy1 > $y0 && $hy0 < $y1} {
      lappend inside [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] \
                           [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
    }
  }
  set edges [list $x0 $x1]
  foreach hole $inside {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]

  set pieces {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $inside {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend pieces [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend pieces [list $left $bottom $right $y1]
    }
  }
  return $pieces
}

proc lef_rects {indent boxes dbu} {
  set lines {}
  foreach box $boxes {
    lappend lines "${indent}RECT  [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}] { }] ;"
  }
  return $lines
}

# LEF ABSTRACT
# The signal pins are taken from the tool's abstract. M1 to M7 are blocked over the
# whole die but for the pin shapes themselves. Blockages cut back one spacing further
# around each pin left the chip router with no access point at the pins, where cut to
# the pin shapes it found one at every pin. M8 and M9 hold only the supply straps,
# which all become pins, so they carry no blockage.
if {$view eq "lef"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $results/8_final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
  set supply_layers {M8 M9}

  write_abstract_lef -bloat_occupied_layers $output.full
  set file [open $output.full]
  set lines [split [read $file] \n]
  close $file
  file delete $output.full

  # Signal pin shapes, in database units
  array set holes {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section PIN
    } elseif {[regexp {^\s*OBS\M} $line]} {
      set section OBS
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section eq "PIN" && $pin ni {VDD VSS} &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
      if {$layer ni $blocked_layers} {
        error "pin $pin has a shape on $layer, outside the signal layers"
      }
      lappend holes($layer) [list [expr {round($a * $dbu)}] [expr {round($b * $dbu)}] \
                                  [expr {round($c * $dbu)}] [expr {round($d * $dbu)}]]
    }
  }

  # Supply straps
  foreach name {VDD VSS} {
    foreach layer $supply_layers {
      set straps($name,$layer) {}
    }
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [set layer [[$box getTechLayer] getName]] in $supply_layers} {
          lappend straps($name,$layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # The supply pins are written after the signal pins, VDD first, whatever order the
  # database holds its pins in (a layout read from DEF holds them first)
  set file [open $output w]
  set skip 0
  set supplies 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\M} $line -> name]} {
      set skip 1
      incr supplies
    } elseif {$skip == 1 && [regexp {^\s*END\s+(VDD|VSS)\M} $line]} {
      set skip 0
    } elseif {[regexp {^\s*OBS\M} $line]} {
      if {$supplies != 2} {
        error "the tool's abstract has $supplies supply pins before OBS, not VDD and VSS"
      }
      foreach name {VDD VSS} {
        puts $file "  PIN $name"
        puts $file "    DIRECTION INOUT ;"
        puts $file "    USE [expr {$name eq {VDD} ? {POWER} : {GROUND}}] ;"
        puts $file "    PORT"
        foreach layer $supply_layers {
          puts $file "      LAYER $layer ;"
          puts $file [join [lef_rects "        " $straps($name,$layer) $dbu] \n]
        }
        puts $file "    END"
        puts $file "  END $name"
      }
      set skip 2
      puts $file "  OBS"
      foreach layer $blocked_layers {
        puts $file "    LAYER $layer ;"
        set pin_boxes [expr {[info exists holes($layer)] ? $holes($layer) : {}}]
        puts $file [join [lef_rects "      " [subtract_boxes $die_box $pin_boxes] $dbu] \n]
      }
      puts $file "  END"
    } elseif {$skip == 2 && [regexp {^\s*END\s*$} $line]} {
      set skip 0
    } elseif {!$skip} {
      puts $file $line
    }
  }
  close $file
}

# TIMING VIEW
# Only the named corner is loaded, because with both in one session the fast view takes
# some of the slow corner's delays. scan_en is left free as in the flow, so the views
# also carry the checks of the scan ports.
if {$view in $corners} {
  set corners [list $view]
  load_stage 8_final
  read_spef $results/8_final.spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$view -cell_name $design $output

  set report [list "CORNER [string toupper $view]" ""]
  set macros {}
  foreach master $macro_masters {
    lappend macros {*}[get_cells -quiet -filter "ref_name == $master"]
  }
  set macro_names [lmap cell $macros {get_full_name $cell}]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]

  # ARCS THROUGH THE MEMORIES
  # The memories have a typical view only, so an arc whose path starts or ends at one
  # is an estimate at this corner.
  set into [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay min_max -group_path_count 1000]
  set out_of [find_timing_paths -from $macros -to [all_outputs] -path_delay min_max -group_path_count 1000]
  set ports {}
  foreach path $into {
    lappend ports [get_full_name [get_property $path startpoint]]
  }
  foreach path $out_of {
    lappend ports [get_full_name [get_property $path endpoint]]
  }
  lappend report "Port arcs through a memory: [expr {[llength $ports] ? [lsort -unique $ports] : {none}}]"

  # MINIMUM PERIOD
  # The timer's least period of a clock counts the paths between its edge-triggered
  # registers, so the path into a lockup latch, timed with borrowing, is left out here too
  lappend report "" "Worst setup path between the edge-triggered registers of each clock, which sets the view's" \
    "minimum_period (the period less its slack), and the worst that starts or ends at a memory (ps):"
  lappend report [format "%-8s %-9s %9s  %s" clock paths slack "worst path"]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set registers [all_registers -clock $clock]
    set clock_macros {}
    foreach cell $registers {
      if {[get_full_name $cell] in $macro_names} {
        lappend clock_macros $cell
      }
    }
    set searches [list all [list -from $registers -to [all_registers -edge_triggered -data_pins]]]
    if {[llength $clock_macros]} {
      lappend searches memory [list -from $clock_macros -to [all_registers -data_pins]] \
                       memory [list -from $registers -to $macro_inputs]
    }
    set worst {}
    foreach {kind search} $searches {
      foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1] {
        if {[get_name [get_property $path endpoint_clock]] ne $clock} {
          continue
        }
        set slack [get_property $path slack]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
          set start [get_full_name [get_property $path startpoint]]
          set end [get_full_name [get_property $path endpoint]]
          dict set worst $kind [list $slack "$start -> $end"]
        }
      }
    }
    foreach kind {all memory} {
      if {[dict exists $worst $kind]} {
        lassign [dict get $worst $kind] slack text
        lappend report [format "%-8s %-9s %9.2f  %s" $clock $kind $slack $text]
      } else {
        lappend report [format "%-8s %-9s %9s  %s" $clock $kind - "none"]
      }
    }
  }

  # INSERTION DELAY
  # Latency from the block's clock pin, with the derates taken off as in the timing view
  unset_timing_derate
  lappend report "" "Clock insertion delay from the block's clock pin for an ideal edge, without derates, which" \
    "the view's min_clock_tree_path and max_clock_tree_path take at zero input slew (ps):"
  lappend report [format "%-8s %-9s %6s %9s %9s %9s %9s  %s" clock sinks count "early min" "early mean" \
                       "late mean" "late max" "earliest and latest sink"]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach kind {registers memories} {
      set early {}
      set late {}
      foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
        set memory [expr {[lindex [split [get_full_name $pin] /] 0] in $macro_names}]
        if {$memory != ($kind eq "memories")} {
          continue
        }
        lappend early [list [get_property $pin arrival_min_rise] [get_full_name $pin]]
        lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      }
      if {![llength $early]} {
        continue
      }
      set early [lsort -real -index 0 $early]
      set late [lsort -real -index 0 $late]
      set early_mean [expr {[tcl::mathop::+ {*}[lmap item $early {lindex $item 0}]] / [llength $early]}]
      set late_mean [expr {[tcl::mathop::+ {*}[lmap item $late {lindex $item 0}]] / [llength $late]}]
      lappend report [format "%-8s %-9s %6d %9.2f %9.2f %9.2f %9.2f  %s, %s" $clock $kind [llength $early] \
                        [lindex $early 0 0] $early_mean $late_mean [lindex $late end 0] \
                        [lindex $early 0 1] [lindex $late end 1]]
    }
  }

  set file [open $::env(HANDOFF_REPORT) w]
  puts $file [join $report \n]
  close $file
  puts [join $report \n]
}
