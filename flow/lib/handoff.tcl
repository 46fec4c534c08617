source [file join [file dirname [info script]] common.tcl]

set view $::env(HANDOFF_VIEW)
set output [file normalize $::env(HANDOFF_OUTPUT)]
if {$view ne "lef" && $view ni $corners} {
  error "HANDOFF_VIEW must be lef or one of: $corners"
}

# Pieces of a box that the holes leave uncovered, cut into vertical slabs
proc subtract_boxes {box holes} {
  lassign $box x0 y0 x1 y1
  set inside {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx1 > $x0 && $hx0 < $x1 && $hy1 > $y0 && $hy0 < $y1} {
      lappend inside [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] \
                           [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
    }
  }
  set edges [list $x0 $x1]
  foreach hole $inside {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -real -unique $edges]

  set pieces {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $inside {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend spans [list $hy0 $hy1]
      }
    }
    set bottom $y0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} {
        lappend pieces [list $left $bottom $right $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend pieces [list $left $bottom $right $y1]
    }
  }
  return $pieces
}

# LEF ABSTRACT
# Every layer in use is blocked over the die. The blockages are then cut back from the
# pin shapes, so that the M9 supply straps can be reached from above and the signal
# pins from the die edge.
if {$view eq "lef"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_db $results/8_final.odb
  write_abstract_lef -bloat_occupied_layers $output.full

  set file [open $output.full]
  set lines [split [read $file] \n]
  close $file
  array set pin_boxes {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*(PIN|OBS)\M} $line -> section]} {
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {$section eq "PIN" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
      lappend pin_boxes($layer) [list $a $b $c $d]
    }
  }

  set file [open $output w]
  set section ""
  foreach line $lines {
    regexp {^\s*(PIN|OBS)\M} $line -> section
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$section eq "OBS" && [info exists pin_boxes($layer)] &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]} {
      foreach piece [subtract_boxes [list $a $b $c $d] $pin_boxes($layer)] {
        puts $file "${indent}RECT  [join $piece { }] ;"
      }
    } else {
      puts $file $line
    }
  }
  close $file
  file delete $output.full
}

# TIMING VIEW
# Only the named corner is loaded, because with both in one session the fast view takes
# some of the slow corner's delays. scan_en is left free as in the flow, so the views
# also carry the checks of the scan ports.
if {$view in $corners} {
  set corners [list $view]
  load_stage 8_final
  read_spef $results/8_final.spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$view -cell_name $design $output
}
