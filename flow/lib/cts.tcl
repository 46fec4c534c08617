source [file join [file dirname [info script]] common.tcl]
source $design_dir/clock.tcl
source $flow_lib/clocks.tcl

load_stage 3_detail
estimate_parasitics -placement

# DETACH MACRO CLOCKS
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $macro_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "Detached [expr {[llength $detached] / 2}] macro clock pins"

# TREE
run_hook cts_begin
clock_tree_synthesis {*}$clock_tree_options
repair_clock_nets

# ATTACH MACRO CLOCKS
# Each pin goes to the nearest leaf of the buffer tree under its old net
proc leaf_nets {root} {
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
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]} {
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

foreach {iterm net_name} $detached {
  set root [$block findNet $net_name]
  set leaves [leaf_nets $root]
  if {[llength $leaves] == 0} {
    set leaves [list $root]
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    foreach candidate [$leaf getITerms] {
      if {[$candidate isOutputSignal]} {
        lassign [[$candidate getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  puts [format "Macro clock %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
balance_clock_roots clk axi_clk $clock_balance_buffer $clock_balance_tolerance
estimate_parasitics -placement
run_hook cts_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts.placement.rpt

run_hook cts_end
save_stage 4_cts

# REPORTS
estimate_parasitics -placement
report_timing_summary 4_cts
report_clock_trees $reports/4_cts.clocks.rpt
