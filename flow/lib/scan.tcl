proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP
# Each plain flop becomes its scan twin under the same name and in the same placement
# group, so register names stay stable for equivalence. The new inputs start as
# SE = scan_en and SI open.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan twin $twin not in the libraries"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr swapped
  }
  puts "Scan swap: $swapped flops"
  return $swapped
}

# STITCH
# Follows the clock pin back through buffers, inverters and clock gates to a port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      set pin [[$input getMTerm] getName]
      if {[$input isInputSignal] && [lsearch -exact {CLK A} $pin] >= 0} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into stripes by x, one for each length given; each chain runs down the
# west half of its stripe and back up the east half, so both ends lie near the north edge.
proc order_chains {flops lengths} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[inst_center $flop]}]]
  set chains {}
  set first 0
  foreach length $lengths {
    set stripe [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
  }
  return $chains
}

# Orders flops by nearest neighbor, built backwards from the one nearest the target,
# so the path ends next to the target
proc order_towards {flops target} {
  lassign [inst_center $target] x y
  set left [lmap flop $flops {list $flop {*}[inst_center $flop]}]
  set path {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    set path [linsert $path 0 $flop]
    set left [lreplace $left $best $best]
  }
  return $path
}

# Removes the buffers, inverters and tie cells that now drive nothing, back from a net
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver $iterm
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_logic $input
  }
}

# The latch holds the launching flop's last value while its clock is high, so the
# capturing flop sees the new bit half a shift cycle late, whichever tree is later.
proc insert_lockup {block name from_net launch capture} {
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "lockup latch DLLx1_ASAP7_75t_R not in the libraries"
  }
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $from_net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set to_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $to_net
  lassign [inst_center $launch] x0 y0
  lassign [inst_center $capture] x1 y1
  $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $latch setPlacementStatus PLACED
  return $to_net
}

proc connect_chain {block flops in_port out_port {crossing 0} {lockup ""}} {
  set previous [port_net $block $in_port]
  set position 0
  foreach flop $flops {
    if {$lockup ne "" && $position == $crossing} {
      set previous [insert_lockup $block $lockup $previous [lindex $flops [expr {$position - 1}]] $flop]
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    incr position
  }

  # The RTL ties scan outputs low: drop that driver and drive the port from the chain
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  if {$old_net ne "NULL"} {
    remove_dead_logic $old_net
  }

  # A net can carry one port only, so a chain that ends on a port's own flop gets a buffer
  if {[llength [$previous getBTerms]] > 0} {
    set last [lindex $flops end]
    set name [string map {[ _ ] _} $out_port]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  $out_bterm connect $previous
}

proc stitch_scan_chains {chain_count core_clock enable_port in_prefix out_prefix} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "scan flop [$inst getName] has no clock from a port"
    }
    dict lappend domains $source $inst
  }
  if {![dict exists $domains $core_clock]} {
    error "no scan flop on $core_clock"
  }

  # Chain lengths differ by one flop at most
  set total 0
  dict for {source flops} $domains {
    incr total [llength $flops]
  }
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  }

  # HEADS FROM OTHER CLOCKS
  # Each other clock's flops open the chain whose stripe lies under their median x,
  # and the chain crosses to the core clock once, through a lockup latch.
  set core_flops [dict get $domains $core_clock]
  set core_x [lmap flop $core_flops {lindex [inst_center $flop] 0}]
  set heads [dict create]
  foreach source [lsort [dict keys [dict remove $domains $core_clock]]] {
    set flops [dict get $domains $source]
    set xs [lsort -integer [lmap flop $flops {lindex [inst_center $flop] 0}]]
    set median [lindex $xs [expr {[llength $xs] / 2}]]
    set rank 0
    foreach x $core_x {
      if {$x < $median} {
        incr rank
      }
    }
    set chain [expr {min($chain_count - 1, $rank * $chain_count / [llength $core_x])}]
    if {[dict exists $heads $chain] || [llength $flops] >= [lindex $lengths $chain]} {
      error "the [llength $flops] flops on $source do not fit the head of chain $chain"
    }
    dict set heads $chain [list $source $flops]
  }

  set core_lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    if {[dict exists $heads $chain]} {
      incr length -[llength [lindex [dict get $heads $chain] 1]]
    }
    lappend core_lengths $length
  }

  # CONNECT
  set report {}
  set index 0
  foreach core_chain [order_chains $core_flops $core_lengths] {
    set in_port "${in_prefix}\[$index\]"
    set out_port "${out_prefix}\[$index\]"
    if {[dict exists $heads $index]} {
      lassign [dict get $heads $index] source flops
      set head [order_towards $flops [lindex $core_chain 0]]
      set lockup scan_lockup_$index
      connect_chain $block [concat $head $core_chain] $in_port $out_port [llength $head] $lockup
      lappend report [list $index $source>$core_clock [expr {[llength $head] + [llength $core_chain]}] $lockup]
    } else {
      connect_chain $block $core_chain $in_port $out_port
      lappend report [list $index $core_clock [llength $core_chain] -]
    }
    incr index
  }
  foreach line $report {
    puts [format "Scan chain %2d  clock %-12s  %5d flops  lockup %s" {*}$line]
  }
  return $report
}
