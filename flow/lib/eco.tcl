source [file join [file dirname [info script]] common.tcl]
source $design_dir/eco.tcl

set started [clock seconds]
load_stage 6_route
set block [ord::get_db_block]

proc read_parasitics {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Each mode is timed with its own constraints, read after the parasitics because the
# port budgets count from the routed clock arrivals. The flow's constraints, with
# scan_en free, are read again at the end.
proc time_modes {} {
  global corners
  set figures {}
  foreach sdc $::env(FLOW_MODE_SDC) {
    set mode [lindex [split [file tail $sdc] .] end-1]
    read_sdc $sdc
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

proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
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

proc slvt_count {block} {
  global eco_standard_cells eco_slvt_cells
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $eco_standard_cells $master]} {
      incr total
      if {[string match $eco_slvt_cells $master]} {
        incr slvt
      }
    }
  }
  return [list $slvt $total]
}

# BEFORE
read_parasitics $results/7_eco.before.spef
set before [time_modes]
set cells_before [cell_states $block]
set pins_before [net_pins $block]
set wires_before [wire_shapes $block]
lassign [slvt_count $block] slvt_before standard_before

# CELL CHOICE
set barred {}
foreach cell [get_lib_cells */BUF*] {
  set name [get_name $cell]
  if {![tcl::mathop::+ {*}[lmap pattern $eco_buffer_cells {string match $pattern $name}]]} {
    lappend barred $name
  }
}
set_dont_use [lsort -unique $barred]
set slvt_room [expr {$eco_slvt_limit * $standard_before / 100.0 - $slvt_before}]
if {$slvt_room < $eco_slvt_reserve * $standard_before / 100.0} {
  puts "SLVT share near its limit, so the repair gets no SLVT cell"
  set_dont_use $eco_slvt_cells
}

# REPAIR
global_route -start_incremental
run_hook eco_repair
repair_design -max_utilization $eco_max_utilization
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization {*}$eco_setup_options
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_max_buffer_percent \
  -max_utilization $eco_max_utilization {*}$eco_hold_options

# LEGALIZE
# Only new and resized cells may move. The others are locked for the legalizer and
# placed again after it, so their wires stay valid.
set cells_repaired [cell_states $block]
set touched {}
dict for {name state} $cells_repaired {
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    dict set touched $name 1
  }
}
if {[dict size $touched] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $eco_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $reports/7_eco.placement.rpt
}

# CHANGES
set cells_after [cell_states $block]
set pins_after [net_pins $block]
set inserted {}
set resized {}
set moved {}
set buffers {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    set master [lindex $state 0]
    if {[tcl::mathop::+ {*}[lmap pattern $eco_buffer_cells {string match $pattern $master}]]} {
      lappend buffers [list $name $master]
    } else {
      lappend inserted [list $name $master]
    }
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend resized [list $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]]
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]

# A net is routed again where its pins changed, or where one of its cells changed
# master, place or orientation
set reroute {}
dict for {net pins} $pins_after {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    dict set reroute $net 1
  }
}
foreach name [concat [lmap entry [concat $buffers $inserted $resized] {lindex $entry 0}] $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
set changed [expr {[llength $buffers] + [llength $inserted] + [llength $resized] + [llength $moved] +
                   [llength $removed] + [dict size $reroute] > 0}]

# ROUTE
set drc_count ""
if {$changed} {
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  set drc_file $reports/7_eco.drc.rpt
  file delete $drc_file
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $eco_route_iterations -verbose 1
}

# The router may also move wires of nets next to the released ones
set rerouted {}
if {$changed} {
  dict for {net shape} [wire_shapes $block] {
    if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $shape} {
      lappend rerouted $net
    }
  }
}

# CHECKS
set eco_checks {}
set eco_failures {}
run_hook eco_end

# An empty report is a clean route. A report without a violation entry was not
# understood, and stops the stage.
if {$changed} {
  if {![file exists $drc_file]} {
    error "the router wrote no violation report to $drc_file"
  }
  set handle [open $drc_file]
  set drc_text [string trim [read $handle]]
  close $handle
  set drc_count [regexp -all -line {^\s*violation type} $drc_text]
  if {$drc_text ne "" && $drc_count == 0} {
    error "$drc_file holds no violation entry that this stage can count"
  }
  if {$drc_count > 0} {
    lappend eco_failures "the ECO route left $drc_count violations, see $drc_file"
  }
}

set bare {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
if {[llength $bare] > 0} {
  lappend eco_failures "[llength $bare] nets have no wire after the ECO route"
}
# The repair may only warn when it reaches its buffer cap
set buffer_limit [expr {$eco_max_buffer_percent * [dict size $cells_before] / 100.0}]
if {[llength $buffers] > $buffer_limit} {
  lappend eco_failures "[llength $buffers] buffers inserted, more than $eco_max_buffer_percent% of the instances"
}
lassign [slvt_count $block] slvt_after standard_after
if {100.0 * $slvt_after / $standard_after > $eco_slvt_limit} {
  lappend eco_failures "the SLVT share is above $eco_slvt_limit% after the ECO"
}

# SAVE
# A database that failed a check is not written, so that the next run repeats the stage
if {[llength $eco_failures] == 0} {
  save_stage 7_eco
  if {$changed} {
    read_parasitics $results/7_eco.spef
    set after [time_modes]
  } else {
    set after $before
  }
  report_timing_summary 7_eco
}

# REPORT
set lines {}
if {$changed} {
  lappend lines "ECO on 6_route: [llength $resized] cells resized, [llength $buffers] buffers and\
    [llength $inserted] other cells inserted, [llength $removed] removed, [llength $moved] moved"
  lappend lines "Nets routed again: [dict size $reroute] released, [llength $rerouted] with a new wire"
} else {
  lappend lines "ECO on 6_route: no change, so nothing was routed again and 7_eco is 6_route"
}
foreach failure $eco_failures {
  lappend lines "FAILED: $failure"
}
lappend lines [format "SLVT share: %.2f%% before, %.2f%% after, limit %.1f%% (%d and %d of %d and %d cells)" \
  [expr {100.0 * $slvt_before / $standard_before}] [expr {100.0 * $slvt_after / $standard_after}] $eco_slvt_limit \
  $slvt_before $slvt_after $standard_before $standard_after]
if {$changed} {
  lappend lines "Router violations: $drc_count"
} else {
  lappend lines "Router violations: not routed, 6_route's report stands"
}
lappend lines "Nets without wire: [llength $bare]"
foreach check $eco_checks {
  lappend lines "[lindex $check 0]: [lindex $check 1]"
}
lappend lines [format "Run time: %d s" [expr {[clock seconds] - $started}]]

lappend lines "" "Slack in ps, each mode timed with its own constraints"
lappend lines [format "%-6s %-6s %10s %10s %10s %10s %10s %10s %10s %10s" mode corner \
  setup setup setup_tns setup_tns hold hold hold_tns hold_tns]
lappend lines [format "%-6s %-6s %10s %10s %10s %10s %10s %10s %10s %10s" "" "" \
  before after before after before after before after]
dict for {mode corner_figures} $before {
  dict for {corner figures} $corner_figures {
    set row [list $mode $corner]
    foreach index {0 1 2 3} {
      set later "-"
      if {[info exists after]} {
        set later [format %.2f [lindex [dict get $after $mode $corner] $index]]
      }
      lappend row [format %.2f [lindex $figures $index]] $later
    }
    lappend lines [format "%-6s %-6s %10s %10s %10s %10s %10s %10s %10s %10s" {*}$row]
  }
}

set summary_end [expr {[llength $lines] - 1}]
foreach {title entries} [list "Buffers inserted" $buffers "Other cells inserted" $inserted \
                           "Cells resized" $resized "Cells removed" $removed "Cells moved" $moved \
                           "Nets released for routing" [lsort [dict keys $reroute]] \
                           "Nets with a new wire" [lsort $rerouted] "Nets without wire" $bare] {
  if {[llength $entries] > 0} {
    lappend lines "" "$title ([llength $entries])"
    foreach entry $entries {
      lappend lines "  [join $entry {  }]"
    }
  }
}

set handle [open $reports/7_eco.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 $summary_end] \n]

if {[llength $eco_failures] > 0} {
  error [join $eco_failures "; "]
}
