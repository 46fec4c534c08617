source [file join [file dirname [file normalize [info script]]] common.tcl]

# GUARDED NETS
# The nets whose delay the hand-off timing views carry: every net on a path from an input
# port to the registers it reaches, every net on a path from a register to an output
# port, and the nets of the worst register-to-register paths of each clock, which set the
# views' minimum period. The plan keeps spare pins off the tracks beside their wires and
# the route keeps tie wires off them, as for clock wires, so that a tie wire's coupling
# does not move a view's arc. Clock nets are left out here, since they are guarded as
# clock nets.
load_eco_stage $::env(SPARE_START_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

set clock_ports [get_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
set inputs [delete_from_list [all_inputs] $clock_ports]
set pins [concat [get_fanout -from $inputs -flat] [get_fanin -to [all_outputs] -flat]]
set counts [list "port paths: [llength $pins] pins"]

set period_nets 0
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock]
  set paths [find_timing_paths -from $registers -to [all_registers -edge_triggered -data_pins] \
               -path_delay max -group_path_count $spare_guard_paths -endpoint_path_count 1]
  set kept 0
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] ne [get_name $clock]} {
      continue
    }
    incr kept
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  lappend counts "[get_name $clock] register paths: $kept"
}

set nets [dict create]
set clock_nets 0
foreach pin $pins {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND CLOCK}} {
    incr clock_nets
    continue
  }
  dict set nets [get_full_name $net] 1
}
if {![dict size $nets]} {
  error "no guarded net found"
}
set handle [open $::env(SPARE_GUARD_LIST) w]
puts $handle "# Nets guarded from spare pins and tie wires, written by flow/spare/guard.tcl"
puts $handle [join [lsort [dict keys $nets]] \n]
close $handle
puts "Guarded nets: [dict size $nets] ([join $counts {, }]; $clock_nets clock or supply nets left to the clock rule)"
