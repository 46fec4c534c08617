source [file join [file dirname [file normalize [info script]]] common.tcl]

# GUARDED NETS
# As in the spare stage: the nets of the port paths and of the worst register paths of
# each clock, which the hand-off views carry. The crossing paths in both directions are
# listed apart, since the fix keeps off the tracks beside them along their whole length.
load_eco_stage $::env(METAL_START_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(METAL_START_SPEF)
}

set clock_ports [get_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]
set inputs [delete_from_list [all_inputs] $clock_ports]
set pins [concat [get_fanout -from $inputs -flat] [get_fanin -to [all_outputs] -flat]]
set counts [list "port paths: [llength $pins] pins"]

foreach clock [all_clocks] {
  set paths [find_timing_paths -from [all_registers -clock $clock] -to [all_registers -edge_triggered -data_pins] \
               -path_delay max -group_path_count $metal_guard_paths -endpoint_path_count 1]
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

set crossing_pins {}
foreach {from to} {axi_clk clk clk axi_clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                 -group_path_count $metal_crossing_paths -endpoint_path_count 1]
    foreach path $paths {
      foreach point [get_property $path points] {
        lappend crossing_pins [get_property $point pin]
      }
    }
    lappend counts "$from to $to $delay paths: [llength $paths]"
  }
}

proc signal_nets {pins} {
  set nets [dict create]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
      continue
    }
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  return [lsort [dict keys $nets]]
}

set guarded [signal_nets $pins]
set crossing [signal_nets $crossing_pins]
if {![llength $guarded] || ![llength $crossing]} {
  error "no guarded or crossing net found"
}
foreach {path names title} [list $::env(METAL_GUARD_LIST) $guarded "Nets guarded near the fix's wires" \
                              $::env(METAL_CROSSING_LIST) $crossing "Crossing nets guarded along their length"] {
  set handle [open $path w]
  puts $handle "# $title, written by flow/metal/guard.tcl"
  puts $handle [join $names \n]
  close $handle
}
puts "Guarded nets: [llength $guarded], crossing nets: [llength $crossing] ([join $counts {, }])"
