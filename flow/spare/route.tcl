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

# TIE SPACING
# A tie wire on the track next to a 1.1 clock wire adds to its load and moves the insertion
# delays of 1.1. The router keeps the spacing rule only between the nets that it routes, so
# the free tracks beside the held clock wires near the clusters are blocked as well, and
# those beside the signal nets that the make file names.
create_ndr -name spare_tie -spacing $spare_tie_spacing
foreach net $tie_nets {
  assign_ndr -ndr spare_tie -net [$net getName]
}

set handle [open $results/spare_2_route.keepout]
set keepouts 0
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] layer x0 y0 x1 y1
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  incr keepouts
}
close $handle

# GLOBAL ROUTE
set_routing_layers -signal $spare_signal_layers
global_route -congestion_report_file $reports/spare_2_route.congestion.rpt -verbose

# DETAILED ROUTE
set drc_file $reports/spare_2_route.drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $spare_route_bottom -top_routing_layer $spare_route_top \
  -droute_end_iter $spare_route_iterations -verbose 1
set all_count [count_violations $drc_file]

# A held wire beside a keep-out breaks a spacing rule in this session only, since the
# keep-outs never leave it. Every other violation counts.
set handle [open $drc_file]
set entries [regexp -all -inline -line {^\s*srcs:.*$} [read $handle]]
close $handle
set artifacts 0
foreach entry $entries {
  if {[string match *obstruction:* $entry] && ![string match *spare_* $entry]} {
    incr artifacts
  }
}
if {[llength $entries] != $all_count} {
  error "$drc_file lists $all_count violations but [llength $entries] sources that this stage can read"
}
set drc_count [expr {$all_count - $artifacts}]

set bare {}
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    lappend bare [$net getName]
  }
}
write_def $results/spare_2_route.scratch.def

set lines [list "Spare route: [llength $tie_nets] tie nets routed on $spare_route_bottom to $spare_route_top, $held nets held" \
  "Keep-outs beside held clock wires and named nets: $keepouts" \
  "Held wires against a keep-out, this session only: $artifacts" \
  "Router violations: $drc_count" "Tie nets without wire: [llength $bare]"]
lappend lines {*}[list_lines "Tie nets without wire" $bare]
write_spare_report 2_route $lines
if {$drc_count > 0 || [llength $bare] > 0} {
  error "the tie route failed its checks, see $reports/spare_2_route.rpt"
}
