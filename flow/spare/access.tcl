source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $::env(FLOW_DESIGN_DIR)/setup.tcl
set results [file normalize $::env(FLOW_RESULTS)]

# PIN ACCESS
# The router's own access points, on the layers of the tie route, for every pin of every
# spare, outputs included, since no output is wired before the metal fix
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/spare_final.def
# The access points depend on the cells alone, and the router refuses nets that are
# already routed, so the wires go in this session
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Only the cells within about a micron of a spare are kept, since its access points depend on
# its neighbours alone and the router takes minutes over the whole block
set block [ord::get_db_block]
set tile [expr {1 * [$block getDbUnitsPerMicron]}]
set near {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set column [expr {$x / $tile}]
    set row [expr {$y / $tile}]
    foreach dx {-2 -1 0 1 2} {
      foreach dy {-1 0 1} {
        dict set near [expr {$column + $dx}],[expr {$row + $dy}] 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {![dict exists $near [expr {$x / $tile}],[expr {$y / $tile}]]} {
    odb::dbInst_destroy $inst
  }
}
# The router finds access points only for pins on a net, so each open spare output gets
# a net of its own in this session
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "access_[$inst getName]_[[$iterm getMTerm] getName]"]
    }
  }
}
set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $spare_signal_layers
pin_access

set pins 0
set without {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend without [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set handle [open $results/reports/spare_access.rpt w]
puts $handle "Spare pins: $pins, without an access point: [llength $without]"
foreach pin $without {
  puts $handle "  $pin"
}
close $handle
puts "Spare pins: $pins, without an access point: [llength $without]"
if {$pins == 0 || [llength $without] > 0} {
  error "spare pin access incomplete, see $results/reports/spare_access.rpt"
}
