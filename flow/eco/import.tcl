source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set cells_before [cell_states $block]
set pins_before [net_pins $block]

proc edit_net {block fields} {
  global eco_tie_low eco_tie_high tie_count
  set fields [lassign $fields kind first second]
  switch -- $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "net $first was not created"
      }
      return $net
    }
    layout {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        error "no net $first in the database"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        error "no port $first"
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
        $bterm connect $net
      }
      return $net
    }
    pin {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "no cell $first in the database"
      }
      set iterm [$inst findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _} $first]_$second"]
        $iterm connect $net
      }
      return $net
    }
    tie {
      set master [expr {$first ? $eco_tie_high : $eco_tie_low}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_tie_$tie_count]
      set net [odb::dbNet_create $block eco_tie_${tie_count}_net]
      [$inst findITerm [expr {$first ? "H" : "L"}]] connect $net
      incr tie_count
      return $net
    }
  }
  error "unknown net reference $kind"
}

# EDITS
set tie_count 0
set handle [open $::env(ECO_EDITS)]
set edits [lmap line [split [string trim [read $handle]] \n] {split $line \t}]
close $handle

set added {}
foreach edit $edits {
  lassign $edit kind name value
  if {$kind eq "cell"} {
    # Bus brackets are stored escaped, as the netlist reader stores the 1.0 registers
    set name [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $name] ne "NULL"} {
      error "cell $name is in the database already"
    }
    set master [$db findMaster $value]
    if {$master eq "NULL"} {
      error "no master $value"
    }
    odb::dbInst_create $block $master $name
    lappend added [list $name $value]
  } elseif {$kind eq "net"} {
    if {[$block findNet $name] ne "NULL"} {
      error "net $name is in the database already"
    }
    odb::dbNet_create $block $name
  }
}

# Outputs first, so that every reference to a new cell's pin finds its net
set ordered [concat [lsearch -all -inline -index 3 [lsearch -all -inline -index 0 $edits connect] new] \
  [lsearch -all -inline -not -index 3 [lsearch -all -inline -index 0 $edits connect] new] \
  [lsearch -all -inline -index 0 $edits clock] [lsearch -all -inline -index 0 $edits reconnect] \
  [lsearch -all -inline -index 0 $edits port]]
set released {}
set reconnected {}
foreach edit $ordered {
  set edit [lassign $edit kind]
  switch -- $kind {
    connect - clock - reconnect {
      set edit [lassign $edit name pin]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no cell $name in the database"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
      }
      set net [edit_net $block $edit]
      set old [$iterm getNet]
      if {$kind eq "reconnect"} {
        if {$old ne "NULL"} {
          lappend released $old
          $iterm disconnect
        }
        lappend reconnected [list $name $pin [$net getName]]
      }
      $iterm connect $net
      if {$kind eq "clock"} {
        $net setSigType CLOCK
      }
    }
    port {
      set edit [lassign $edit name]
      set bterm [$block findBTerm $name]
      set net [edit_net $block $edit]
      if {[llength [$net getBTerms]] > 0} {
        error "port $name would share net [$net getName] with another port"
      }
      set old [$bterm getNet]
      $bterm disconnect
      if {$old ne "NULL"} {
        lappend released $old
      }
      $bterm connect $net
      lappend reconnected [list $name port [$net getName]]
    }
  }
}

# SWEEP
# Gates left without a load go, back through their inputs, up to registers, macros and ports
proc sweep_dead {net removed_name} {
  upvar $removed_name removed
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
        continue
      }
      set outputs_loaded 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
              set outputs_loaded 1
            }
          }
        }
      }
      if {$outputs_loaded} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend inputs [$iterm getNet]
        }
      }
      lappend removed [list [$inst getName] [$master getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          odb::dbNet_destroy [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend next {*}$inputs
    }
    set frontier [lsort -unique $next]
  }
}

set removed {}
foreach net [lsort -unique $released] {
  sweep_dead $net removed
}
global_connect

# SEED PLACES
# Each new cell starts at the mean of the pins on its nets, and the mean is taken again
# over the other new cells' places until it settles. Clock and wide nets carry no pull.
proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

set new_insts [lmap entry $added {$block findInst [lindex $entry 0]}]
set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set pulls {}
foreach inst $new_insts {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $eco_seed_fanout} {
      continue
    }
    lappend nets $net
  }
  set fixed {}
  set movable {}
  foreach net $nets {
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend movable [$other_inst getName]
      } else {
        lappend fixed [pin_center $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set pulls [$inst getName] [list $fixed $movable]
}

set all_fixed {}
dict for {name pull} $pulls {
  lappend all_fixed {*}[lindex $pull 0]
}
if {[llength $all_fixed] == 0} {
  error "the new cells connect to no placed cell"
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 0}]] / [llength $all_fixed]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $all_fixed {lindex $point 1}]] / [llength $all_fixed]}]
set places {}
dict for {name pull} $pulls {
  dict set places $name [list $start_x $start_y]
}
for {set round 0} {$round < 50} {incr round} {
  set next {}
  dict for {name pull} $pulls {
    lassign $pull fixed movable
    set points [concat $fixed [lmap other $movable {dict get $places $other}]]
    if {[llength $points] == 0} {
      dict set next $name [dict get $places $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                              [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  }
  set places $next
}
dict for {name place} $places {
  set inst [$block findInst $name]
  $inst setLocation {*}[lmap value $place {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

# SAVE
save_eco_stage eco_1_import
write_verilog $results/eco_1_import.v
set changed_nets [write_changed_nets eco_1_import $pins_before]
set handle [open $results/eco_1_import.cells w]
puts $handle [join [lmap entry $added {lindex $entry 0}] \n]
close $handle
set handle [open $reports/eco_removed_cells.txt w]
foreach entry $removed {
  puts $handle [join $entry \t]
}
close $handle

# REPORT
set lines [list "ECO import on [file tail $::env(ECO_START_DB)]: [llength $added] cells added, [llength $removed] removed,\
  [llength $reconnected] register inputs or ports reconnected, [llength $changed_nets] nets with new pins"]
set registers [lsearch -all -inline -regexp $added {^\S+\s+(DFF|SDF|ICG)}]
lappend lines "New registers and clock gates: [llength $registers]"
lappend lines "Timing: not measured, the new cells have no place yet"
lappend lines {*}[list_lines "Cells added" $added] {*}[list_lines "Cells removed" $removed] \
  {*}[list_lines "Inputs reconnected" $reconnected]
write_report 1_import $lines
