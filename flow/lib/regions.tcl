# Flops whose data input a port drives, or whose output drives a port, through at
# most three buffers or inverters
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match $pattern [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [concat $registers [registers_after $net 0]]
    } else {
      set registers [concat $registers [registers_before $net 0]]
    }
  }
  return [lsort -unique $registers]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst] && $pin eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst] && $pin eq "A" && $depth < 3} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [registers_after $output [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

proc registers_before {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $inst]
    }
    if {[is_repeater $inst] && $depth < 3} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        return [registers_before $input [expr {$depth + 1}]]
      }
    }
  }
  return {}
}

# Keeps the instances inside a box (um) during placement, other cells may share it
proc keep_in_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "Region $name: [llength $insts] instances"
}
