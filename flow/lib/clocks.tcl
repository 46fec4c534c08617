proc clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# BALANCE
# The tree builder times each clock alone, so the small axi_clk tree arrives far ahead
# of clk, and every crossing then needs hold buffers. Buffers in series at the root of
# the earlier clock bring the mean arrivals together at the slow corner. A later call,
# on better parasitics, adds or takes away buffers at the same root.
proc balance_clock_roots {late_clock early_clock buffer_master tolerance parasitics} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set port [$block findBTerm $early_clock]
  set sinks [clock_sinks]
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${early_clock}_balance_*]]
  set direction 0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics $parasitics
    set gap [expr {[mean_arrival [dict get $sinks $late_clock] arrival_max_rise] -
                   [mean_arrival [dict get $sinks $early_clock] arrival_max_rise]}]
    set root [$port getNet]
    # One buffer can step over the whole tolerance band, so the loop ends where the sign turns
    if {$gap > $tolerance && $direction >= 0} {
      set direction 1
      # New buffer between the port and everything its net drives
      set buffer [odb::dbInst_create $block $master "${early_clock}_balance_$count"]
      set net [odb::dbNet_create $block "${early_clock}_balance_net_$count"]
      $net setSigType CLOCK
      foreach iterm [$root getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      $buffer setLocation [[$port getBBox] xMin] [expr {[[$port getBBox] yMin] - 4000}]
      $buffer setPlacementStatus PLACED
      incr count
    } elseif {$gap < -$tolerance && $count > 0 && $direction <= 0} {
      set direction -1
      # The buffer next to the port goes, and its loads move to the port's net
      incr count -1
      set buffer [$block findInst "${early_clock}_balance_$count"]
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $root
      }
      odb::dbNet_destroy $net
    } else {
      break
    }
  }
  puts [format "Clock balance: %d buffers on %s, mean arrivals %.1f ps apart at the slow corner" $count $early_clock $gap]
}

# REPORT
# Insertion delay and skew of each clock at its register and macro clock pins. The late
# arrival is the slow corner's and the early one the fast corner's, derates included.
proc report_clock_trees {file} {
  set sinks [clock_sinks]
  set means {}
  set lines [list [format "%-8s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]]
  foreach name [lsort [dict keys $sinks]] {
    foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
      set values [lmap pin [dict get $sinks $name] {get_property $pin $property}]
      set sorted [lsort -real $values]
      set low [lindex $sorted 0]
      set high [lindex $sorted end]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $corner $name $mean
      lappend lines [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach corner {ss ff} {
    if {[dict exists $means $corner clk] && [dict exists $means $corner axi_clk]} {
      lappend lines [format "mean latency clk - axi_clk at %s: %.1f ps" $corner \
        [expr {[dict get $means $corner clk] - [dict get $means $corner axi_clk]}]]
    }
  }

  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
