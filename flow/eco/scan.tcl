source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_lib/scan.tcl

load_eco_stage $results/eco_1_import.odb
set block [ord::get_db_block]
set pins_before [net_pins $block]

# SWAP
# Every 1.0 flop is a scan flop already, so the plain flops left are the new ones
set plain {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend plain [$inst getName]
  }
}
# The swap makes each flop anew, so its seed place is put back
set places {}
foreach name $plain {
  set inst [$block findInst $name]
  dict set places $name [list [$inst getLocation] [$inst getPlacementStatus]]
}
set swapped [swap_scan_flops scan_en]
set new_flops [lmap name $plain {$block findInst $name}]
foreach inst $new_flops {
  lassign [dict get $places [$inst getName]] location status
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}

# CHAINS
# Each scan input is traced back through buffers and inverters to the flop, latch or port
# that feeds it. Forward the links would fan out into the logic.
proc link_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan link net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan link through [$net getName] is too deep"
}

proc element_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q]
  }
  return [$iterm getNet]
}

set successor {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL"} {
    set kind flop
    set pin SI
  } elseif {[string match DLL* $master]} {
    set kind latch
    set pin D
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set source [link_source $net]
  if {[dict exists $successor $source]} {
    error "$source feeds two scan inputs"
  }
  dict set successor $source [list $inst $kind $net]
}

# Each chain is a list of {cell clock input_net kind}, the input net being what its SI (or
# the latch's D) is connected to
set chains {}
for {set index 0} {$index < $eco_chain_count} {incr index} {
  set last [link_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set source "port:scan_in\[$index\]"
  set chain {}
  while {$source ne $last} {
    if {![dict exists $successor $source]} {
      error "chain $index breaks after $source"
    }
    lassign [dict get $successor $source] inst kind net
    lappend chain [list $inst [clock_source [$inst findITerm CLK]] $net $kind]
    set source [$inst getName]
    if {[llength $chain] > 4000} {
      error "chain $index does not end"
    }
  }
  lappend chains $chain
}

proc flop_count {chain} {
  return [llength [lsearch -all -index 3 $chain flop]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# BALANCE
# The longest chain may end up at most eco_chain_spread flops over the shortest. The cap
# starts at the shortest chain plus that spread and grows until every new flop fits.
set lengths [lmap chain $chains {flop_count $chain}]
set cap [expr {[tcl::mathfunc::min {*}$lengths] + $eco_chain_spread}]
while {[tcl::mathop::+ {*}[lmap length $lengths {expr {max(0, $cap - $length)}}]] < [llength $new_flops]} {
  incr cap
}
set floor [expr {$cap - $eco_chain_spread}]

# PLACE IN CHAINS
# A new flop goes between a flop of its clock and that flop's successor, where the detour is
# shortest. A clk flop never goes ahead of the lockup latch, so chain 6 keeps one crossing.
proc best_insertion {chains lengths cap flop clock {only ""}} {
  set here [center $flop]
  set best ""
  set best_cost inf
  set index 0
  foreach chain $chains {
    if {($only ne "" && $index != $only) || [lindex $lengths $index] >= $cap} {
      incr index
      continue
    }
    for {set position 0} {$position < [llength $chain] - 1} {incr position} {
      lassign [lindex $chain $position] inst inst_clock
      lassign [lindex $chain [expr {$position + 1}]] next next_clock _ next_kind
      if {$inst_clock ne $clock || ($next_kind ne "latch" && $next_clock ne $clock)} {
        continue
      }
      set a [center $inst]
      set b [center $next]
      set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index [expr {$position + 1}]]
      }
    }
    incr index
  }
  return [list $best $best_cost]
}

set placed {}
foreach flop [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $new_flops] {
  set clock [clock_source [$flop findITerm CLK]]
  if {$clock eq ""} {
    error "new flop [$flop getName] has no clock from a port"
  }
  lassign [best_insertion $chains $lengths $cap $flop $clock] best cost
  if {$best eq ""} {
    error "no chain takes new flop [$flop getName]"
  }
  lassign $best index position
  set chain [linsert [lindex $chains $index] $position [list $flop $clock "" flop]]
  lset chains $index $chain
  lset lengths $index [expr {[lindex $lengths $index] + 1}]
  dict set placed [$flop getName] [list $index $cost]
}

# A chain under the floor takes the new flop whose move costs least from a chain that can spare one
while {[tcl::mathfunc::min {*}$lengths] < $floor} {
  set short [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  set best ""
  set best_cost inf
  foreach flop $new_flops {
    set from [lindex [dict get $placed [$flop getName]] 0]
    if {[lindex $lengths $from] <= $floor} {
      continue
    }
    lassign [best_insertion $chains $lengths $cap $flop [clock_source [$flop findITerm CLK]] $short] target cost
    if {$target ne "" && $cost < $best_cost} {
      set best [list $flop $from $target]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "chains cannot be balanced within $eco_chain_spread flops"
  }
  lassign $best flop from target
  set chain [lindex $chains $from]
  set chain [lreplace $chain [lsearch -index 0 $chain $flop] [lsearch -index 0 $chain $flop]]
  lset chains $from $chain
  lset lengths $from [expr {[lindex $lengths $from] - 1}]
  lassign $target index position
  lset chains $index [linsert [lindex $chains $index] $position [list $flop [clock_source [$flop findITerm CLK]] "" flop]]
  lset lengths $index [expr {[lindex $lengths $index] + 1}]
  dict set placed [$flop getName] [list $index $best_cost]
}

# CONNECT
# The new flop takes over its successor's scan input net, hold buffers included, and the
# successor is fed from the new flop's output. 1.0 cells keep every connection but that one.
# Runs of new flops are stitched from their end, so each one finds its successor connected.
set links {}
foreach chain $chains {
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    lassign [lindex $chain $position] inst clock input_net kind
    if {$input_net ne ""} {
      continue
    }
    lassign [lindex $chain [expr {$position + 1}]] next _ next_input next_kind
    set next_pin [expr {$next_kind eq "latch" ? "D" : "SI"}]
    [$inst findITerm SI] connect $next_input
    set output [element_output $inst]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $output
    }
    [$next findITerm $next_pin] disconnect
    [$next findITerm $next_pin] connect $output
    lset chain [expr {$position + 1}] 2 $output
    lset chain $position 2 $next_input
    lappend links [list [$inst getName] [$next getName]]
  }
}

# SAVE
save_eco_stage eco_2_scan
write_verilog $results/eco_2_scan.v
set changed_nets [write_changed_nets eco_2_scan $pins_before]

# Chain report as the flow writes it, read by the scan shift simulation
set handle [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set order {}
  foreach element $chain {
    if {[lindex $order end] ne [lindex $element 1]} {
      lappend order [lindex $element 1]
    }
  }
  set latch [lsearch -inline -index 3 $chain latch]
  puts $handle [format "%d %s %d %s" $index [join $order >] [flop_count $chain] \
    [expr {$latch eq "" ? "-" : [[lindex $latch 0] getName]}]]
  incr index
}
close $handle

# REPORT
set lengths [lmap chain $chains {flop_count $chain}]
set lines [list "ECO scan: $swapped new flops swapped to scan flops and stitched into $eco_chain_count chains,\
  [llength $changed_nets] nets with new pins" \
  "Chain lengths: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" \
  "Timing: not measured, the new cells are not legalized yet"]
set entries {}
dict for {name entry} $placed {
  lappend entries [list $name "chain [lindex $entry 0]" [format "detour %.1f um" [expr {[lindex $entry 1] / 1000.0}]]]
}
lappend lines {*}[list_lines "New flops in chains" $entries]
write_report 2_scan $lines
