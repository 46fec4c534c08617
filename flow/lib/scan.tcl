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

# Splits flops into stripes of equal count by x; each chain runs down the west half
# of its stripe and back up the east half, so both ends lie near the north edge.
proc order_chains {flops chain_count} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[inst_center $flop]}]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
  }
  return $chains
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

proc connect_chain {block flops in_port out_port} {
  set previous [port_net $block $in_port]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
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

  # Chains are shared out in proportion to the flop count, at least one per clock
  set total 0
  dict for {source flops} $domains {
    incr total [llength $flops]
  }
  set other_chains 0
  set counts [dict create]
  dict for {source flops} $domains {
    if {$source ne $core_clock} {
      set count [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
      dict set counts $source $count
      incr other_chains $count
    }
  }
  dict set counts $core_clock [expr {$chain_count - $other_chains}]

  set index 0
  set report {}
  foreach source [concat $core_clock [lsort [dict keys [dict remove $domains $core_clock]]]] {
    foreach chain [order_chains [dict get $domains $source] [dict get $counts $source]] {
      connect_chain $block $chain "${in_prefix}\[$index\]" "${out_prefix}\[$index\]"
      lappend report [list $index $source [llength $chain]]
      incr index
    }
  }
  foreach line $report {
    puts [format "Scan chain %2d  clock %-8s  %5d flops" {*}$line]
  }
  return $report
}
