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
# Each macro gets a buffer of its own beside the nearest leaf buffer of the tree under its
# old net, fed from that buffer's input, so it sits at the depth of the registers
# without loading their leaf.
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

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set macro_pins {}
foreach {iterm net_name} $detached {
  dict lappend macro_pins [[$iterm getInst] getName] [list $iterm $net_name]
}
dict for {macro pins} $macro_pins {
  lassign [lindex $pins 0] first_pin net_name
  set root [$block findNet $net_name]
  lassign [$first_pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets $root] {
    set driver [leaf_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf under $net_name for $macro"
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _ / _} $macro]_clock
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  puts [format "Macro clock %s beside %s, %.1f um from its pin" $macro [$leaf_buffer getName] \
    [expr {$best_distance / 1000.0}]]
}
detailed_placement

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
balance_clock_roots clk axi_clk $clock_balance_buffer $clock_balance_tolerance -placement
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
