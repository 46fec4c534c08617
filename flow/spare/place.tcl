source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $::env(SPARE_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLAN
set plan {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend plan [split $line \t]
}
close $handle

# FILL
# Fill gives way only where a spare goes, and the rest of each gap is filled again below
set boxes {}
foreach entry $plan {
  lassign $entry cluster name master_name x y orient tie
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set x0 [expr {round($x * $dbu)}]
  set y0 [expr {round($y * $dbu)}]
  lappend boxes [list $x0 $y0 [expr {$x0 + [$master getWidth]}] [expr {$y0 + [$master getHeight]}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$bbox xMin] < $x1 && $x0 < [$bbox xMax] && [$bbox yMin] < $y1 && $y0 < [$bbox yMax]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# SPARES
set orientations {N R0 FS MX}
set ties {}
foreach entry $plan {
  lassign $entry cluster name master_name x y orient tie
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name already exists"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient [dict get $orientations $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  if {![dict exists $ties $tie]} {
    set net [odb::dbNet_create $block $tie]
    $net setSigType SIGNAL
    dict set ties $tie $net
  }
  set net [dict get $ties $tie]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" || [string match TIE* $master_name]} {
      $iterm connect $net
    }
  }
}
global_connect

proc fill_count {block} {
  global fill_cells
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      incr count
    }
  }
  return $count
}
set fill_before [fill_count $block]
filler_placement $fill_cells
check_placement -verbose -report_file_name $reports/spare_1_place.placement.rpt

set fill_added [expr {[fill_count $block] - $fill_before}]

save_eco_stage spare_1_place
write_def $results/spare_1_place.def
write_spare_report 1_place [list "Spare place: [llength $plan] cells in [dict size $ties] clusters" \
  "Fill cells removed: $fill_removed" "Fill cells placed after: $fill_added"]
