source [file join [file dirname [file normalize [info script]]] common.tcl]

# HELD WIRING
# The router moves neighbouring wires whatever their type, so every net that the fix does
# not route becomes special, its wire turned into special wiring of the same shapes. The
# 1.2 wiring of a branched or cut net is held the same way on a net of its own, and the
# net itself keeps only the pins that its new wiring joins, as a temporary net.
load_spare_def $results/metal_1_scratch.def
set block [ord::get_db_block]
set kinds [dict create]
set held_pins [dict create]
set taps [dict create]
foreach line [read_lines $::env(METAL_ROUTE_LIST)] {
  set words [regexp -all -inline {\S+} $line]
  set name [lindex $words 0]
  dict set kinds $name [lindex $words 1]
  set rest [lrange $words 2 end]
  if {[string match tap=* [lindex $rest 0]]} {
    dict set taps $name [split [string range [lindex $rest 0] 4 end] ,]
    set rest [lrange $rest 1 end]
  }
  dict set held_pins $name $rest
}

proc wire_shapes {net} {
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set shape [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "net [$net getName] has a block via, which this step does not hold"
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  return $shapes
}

proc hold_shapes {holder shapes {skip {}}} {
  set special [odb::dbSWire_create $holder ROUTED]
  set skipped 0
  foreach shape $shapes {
    if {$skip ne "" && [lindex $shape 0] eq "box" && [[lindex $shape 1] getName] eq [lindex $skip 0]
        && [lrange $shape 2 5] eq [lrange $skip 1 4]} {
      incr skipped
      continue
    }
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  return $skipped
}

set held {}
set parents {}
set routed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $kinds $name]} {
    lappend routed $net
    if {[dict get $kinds $name] in {branched cut}} {
      dict set parents $name [wire_shapes $net]
    } elseif {[$net getWire] ne "NULL"} {
      error "net $name is routed whole but has wiring"
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  hold_shapes $net [wire_shapes $net]
  $net setSpecial
  lappend held $net
}
if {[llength $routed] != [dict size $kinds]} {
  error "[dict size $kinds] nets to route, [llength $routed] found"
}
puts "Held [llength $held] nets as special wiring, routing [llength $routed] nets, [dict size $parents] of them beside their own 1.2 wiring"

# BRANCH STARTS
# A branch starts on a piece of its net's M2 or M3 wire, which becomes a pin of the
# temporary net and stays out of the held wiring.
dict for {name tap} $taps {
  lassign $tap layer x0 y0 x1 y1
  set bterm [odb::dbBTerm_create [$block findNet $name] metal_tap_$name]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# SPACING AND KEEP-OUTS
create_ndr -name metal_tie -spacing $metal_spacing
foreach net $routed {
  if {[dict get $kinds [$net getName]] eq "tie"} {
    assign_ndr -ndr metal_tie -net [$net getName]
  }
}

set keepouts 0
foreach line [read_lines $results/metal_2_route.keepout] {
  lassign [split $line \t] layer x0 y0 x1 y1
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  incr keepouts
}

# GLOBAL ROUTE
set_routing_layers -signal $metal_signal_layers
global_route -congestion_report_file $reports/metal_2_route.congestion.rpt -verbose

# PARENT WIRING
# The 1.2 wiring of a branched or cut net is held only now, so that the global route takes
# its tracks as free, on a net of its own with the pins that the new wiring does not join.
# The new wiring joins that net in the splice.
foreach {name shapes} $parents {
  set holder [odb::dbNet_create $block metal_hold_$name]
  set tap [expr {[dict exists $taps $name] ? [dict get $taps $name] : {}}]
  set skipped [hold_shapes $holder $shapes $tap]
  if {$tap ne "" && $skipped != 1} {
    error "the branch start [join $tap { }] of $name matches $skipped of its wire shapes"
  }
  foreach {inst_name pin} [dict get $held_pins $name] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name on $name"
    }
    [$inst findITerm $pin] connect $holder
  }
  $holder setSpecial
  lappend held $holder
}

# DETAILED ROUTE
# A violation between a fix net and its own held 1.2 wiring is one net after the splice,
# and one of held wiring alone, against a keep-out or a pin cut off for this session, is
# of this session only. The splice checks the result for opens and shorts.
set fix_nets [dict create]
foreach net $routed {
  dict set fix_nets [$net getName] 1
}

proc read_violations {drc_file fix_nets} {
  set all_count [count_violations $drc_file]
  set handle [open $drc_file]
  set text [read $handle]
  close $handle
  set entries [regexp -all -inline -line {^\s*srcs:.*$} $text]
  set layers [regexp -all -inline -line {on Layer \S+\s*$} $text]
  if {[llength $entries] != $all_count || [llength $layers] != $all_count} {
    error "$drc_file lists $all_count violations but [llength $entries] sources and [llength $layers] layers that\
      this stage can read"
  }
  set artifacts 0
  set joined 0
  set failing [dict create]
  foreach entry $entries layer $layers {
    set names [lmap source [regexp -all -inline {net:\S+} $entry] {string range $source 4 end}]
    set ours [lmap name $names {expr {[dict exists $fix_nets $name] ? $name : [continue]}}]
    if {![llength $ours]} {
      incr artifacts
      continue
    }
    # Metal of a branch on its own held wiring is one shape after the splice; two cuts of
    # one net too close together are a fault all the same (the V2 of _000672_ in run
    # signoff-metal-probe-01)
    if {[llength $names] == 2 && [llength $ours] == 1 && [string match "on Layer M*" [string trim $layer]]} {
      set other [lindex $names [expr {[lindex $names 0] eq [lindex $ours 0]}]]
      if {$other eq "metal_hold_[lindex $ours 0]"} {
        incr joined
        continue
      }
    }
    foreach name $ours {
      dict set failing $name 1
    }
  }
  return [list [expr {$all_count - $artifacts - $joined}] $artifacts $joined [dict keys $failing]]
}

set drc_file $reports/metal_2_route.drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $metal_route_bottom -top_routing_layer $metal_route_top \
  -droute_end_iter $metal_route_iterations -verbose 1
lassign [read_violations $drc_file $fix_nets] drc_count artifacts joined failing

# RIP-UP
# The router settles on a few spots beside held line ends that it cannot clear by moving
# the wires around them. The fix nets at those spots lose their wire and are routed again
# alone, with every other wire in place.
set rounds {}
for {set round 1} {$round <= $metal_reroute_rounds && $drc_count > 0} {incr round} {
  lappend rounds "round $round: $drc_count violations on [llength $failing] nets ([join $failing { }])"
  # Nets that share a cell with a failing one give way too, since their wires may hold
  # the only ways into its pins
  set cells [dict create]
  foreach name $failing {
    foreach iterm [[$block findNet $name] getITerms] {
      dict set cells [[$iterm getInst] getName] 1
    }
  }
  foreach net $routed {
    foreach iterm [$net getITerms] {
      if {[dict exists $cells [[$iterm getInst] getName]] && [$net getName] ni $failing} {
        lappend failing [$net getName]
      }
    }
  }
  foreach name $failing {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  file delete $drc_file
  detailed_route -output_drc $drc_file -bottom_routing_layer $metal_route_bottom -top_routing_layer $metal_route_top \
    -droute_end_iter $metal_route_iterations -verbose 1
  lassign [read_violations $drc_file $fix_nets] drc_count artifacts joined failing
}
run_metal_hook route_end

set bare {}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
# Only the routed nets' wiring leaves this session
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $results/metal_2_route.scratch.def

set lines [list "Fix route: [llength $routed] nets routed on $metal_route_bottom to $metal_route_top, [llength $held] nets held" \
  "Keep-outs beside held clock wires and guarded nets: $keepouts" \
  "Held wiring against keep-outs, cut-off pins or itself, this session only: $artifacts" \
  "New wiring against its own net's 1.2 wiring, one net after the splice: $joined" \
  "Rip-up rounds: [llength $rounds]" {*}[lmap line $rounds {string cat "  " $line}] \
  "Router violations: $drc_count" "Routed nets without wire: [llength $bare]"]
lappend lines {*}[list_lines "Routed nets without wire" $bare]
write_metal_report 2_route $lines
if {$drc_count > 0 || [llength $bare] > 0} {
  error "the fix route failed its checks, see $reports/metal_2_route.rpt"
}
