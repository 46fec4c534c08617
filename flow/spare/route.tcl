source [file join [file dirname [file normalize [info script]]] common.tcl]

# HELD WIRING
# The router moves neighbouring wires whatever their type, so in this scratch session every
# net but the tie nets becomes special, its wire turned into special wiring of the same shapes
load_spare_def $results/spare_1_place.def
set block [ord::get_db_block]
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set tie_nets {}
foreach net [$block getNets] {
  if {[tie_net [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "net [$net getName] has a block via, which this step does not hold"
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held $held nets as special wiring, routing [llength $tie_nets] tie nets"

# GLOBAL ROUTE
set_routing_layers -signal $spare_signal_layers
global_route -congestion_report_file $reports/spare_2_route.congestion.rpt -verbose

# DETAILED ROUTE
set drc_file $reports/spare_2_route.drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $spare_route_bottom -top_routing_layer $spare_route_top \
  -droute_end_iter $spare_route_iterations -verbose 1
set drc_count [count_violations $drc_file]

set bare {}
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
write_def $results/spare_2_route.scratch.def

set lines [list "Spare route: [llength $tie_nets] tie nets routed on $spare_route_bottom to $spare_route_top, $held nets held" \
  "Router violations: $drc_count" "Tie nets without wire: [llength $bare]"]
lappend lines {*}[list_lines "Tie nets without wire" $bare]
write_spare_report 2_route $lines
if {$drc_count > 0 || [llength $bare] > 0} {
  error "the tie route failed its checks, see $reports/spare_2_route.rpt"
}
