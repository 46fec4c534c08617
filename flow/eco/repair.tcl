source [file join [file dirname [file normalize [info script]]] common.tcl]
source $design_dir/eco.tcl
set eco_setup_margin $eco_repair_setup_margin

load_eco_stage $results/eco_3_place.odb
set block [ord::get_db_block]

# ROUTE OF THE NEW NETS
# Timing is read on extracted wires, so the nets of the first three steps are routed first
set released [read_changed_nets {eco_1_import eco_2_scan eco_3_place}]
set first_drc [route_nets $released $reports/eco_4_repair.drc.rpt]
set first_bare [bare_nets]

read_parasitics $results/eco_4_repair.before.spef
set before [time_modes $reports/eco_4_repair.before]
set cells_before [cell_states $block]
set pins_before [net_pins $block]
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

# NEW CELLS IN SLVT
# Synthesis mapped the new logic for a layout that the full flow repairs. Sizing and buffers
# alone left the read path 80 ps short, so the new gates start in the fastest flavour
# while the share allows it.
set handle [open $results/eco_1_import.cells]
set new_names {}
foreach name [split [string trim [read $handle]] \n] {
  dict set new_names $name 1
}
close $handle
set flavoured 0
set new_cell_room [expr {$eco_slvt_limit * $standard_before / 100.0 - $slvt_before - $eco_slvt_reserve * $standard_before / 100.0}]
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {$flavoured >= $new_cell_room || [regexp {^(DFF|SDF|ICG|TIE)} $master] ||
      ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    continue
  }
  set target [[ord::get_db] findMaster ${base}$eco_new_cell_flavor]
  if {$target ne "NULL" && [lsearch -exact $barred [$target getName]] < 0} {
    $inst swapMaster $target
    incr flavoured
  }
}
puts "New gates in SLVT: $flavoured"

# REPAIR
# The 1.0 cells are held first, so that the new cells and buffers take the repair. Only
# what is still failing then may size 1.0 cells.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![physical_cell $inst] && ![$inst isDoNotTouch]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
global_route -start_incremental
run_hook eco_repair
run_eco_hook repair_begin
proc repair_pass {} {
  global eco_max_utilization eco_setup_margin eco_setup_options eco_hold_margin eco_max_buffer_percent eco_hold_options
  repair_design -max_utilization $eco_max_utilization
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $eco_max_utilization {*}$eco_setup_options
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_max_buffer_percent \
    -max_utilization $eco_max_utilization {*}$eco_hold_options
}
repair_pass
unset_dont_touch [get_cells $held]
set first_pass_old 0
dict for {name state} [cell_states $block] {
  if {[dict exists $cells_before $name] && ![dict exists $new_names $name] &&
      [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr first_pass_old
  }
}
puts "Repair with the 1.0 cells held: $first_pass_old 1.0 cells changed, setup [worst_slack -max], hold [worst_slack -min]"
set passes 1
if {[worst_slack -max] < $eco_setup_margin || [worst_slack -min] < 0} {
  repair_pass
  set passes 2
  puts "Repair with every cell free: setup [worst_slack -max], hold [worst_slack -min]"
}
global_route -end_incremental

# LEGALIZE
# Only the ECO's own cells may move. A 1.0 cell that the repair resized and shifted goes back
# to its origin, since the frozen placement check counts a move of a single site.
set locked {}
foreach inst [$block getInsts] {
  if {[physical_cell $inst]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $new_names $name] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $cells_before $name] _master x y
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/eco_4_repair.placement.rpt

# CHANGES
set cells_after [cell_states $block]
set inserted {}
set resized {}
set resized_old {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend inserted [list $name [lindex $state 0]]
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend resized [list $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]]
    if {![dict exists $new_names $name]} {
      lappend resized_old $name
    }
  }
}
set removed [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]
set changed_nets [write_changed_nets eco_4_repair $pins_before]
# Nets of resized or moved cells are routed again too
set handle [open $results/eco_4_repair.nets a]
foreach entry [concat $inserted $resized] {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $handle [$net getName]
    }
  }
}
close $handle

lassign [slvt_count $block] slvt_after standard_after
set failures {}
if {100.0 * $slvt_after / $standard_after > $eco_slvt_limit} {
  lappend failures "the SLVT share is above $eco_slvt_limit% after the repair"
}
if {[llength $first_bare] > 0} {
  lappend failures "[llength $first_bare] nets have no wire after the route of the new nets"
}

# SAVE
if {[llength $failures] == 0} {
  save_eco_stage eco_4_repair
}

# REPORT
set baseline [baseline_figures]
set lines [list "ECO repair: [llength $inserted] cells inserted, [llength $resized] resized\
  ([llength $resized_old] of them 1.0 cells, $flavoured new gates set to SLVT first), [llength $removed] removed,\
  in $passes passes" \
  "Route of the new nets before the repair: [llength $released] nets released, $first_drc violations,\
  [llength $first_bare] nets without wire" \
  [format "SLVT share: %.2f%% before, %.2f%% after, limit %.1f%%" [expr {100.0 * $slvt_before / $standard_before}] \
    [expr {100.0 * $slvt_after / $standard_after}] $eco_slvt_limit]]
foreach failure $failures {
  lappend lines "FAILED: $failure"
}
lappend lines "" "Slack in ps of 1.0 (before) and of the routed new nets ahead of the repair (after);\
  the repair's own result is timed in the route step"
lappend lines {*}[slack_lines $baseline $before]
lappend lines {*}[list_lines "Cells inserted" $inserted] {*}[list_lines "Cells resized" $resized] \
  {*}[list_lines "Cells removed" $removed]
write_report 4_repair $lines
if {[llength $failures] > 0} {
  error [join $failures "; "]
}
