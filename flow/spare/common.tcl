source [file join [file dirname [file dirname [file normalize [info script]]]] eco common.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The stage's own hooks sit in a folder of their own, so that the ECO's stamps stay as released
proc run_spare_hook {name} {
  if {![info exists ::env(FLOW_HOOK_DIR)] || $::env(FLOW_HOOK_DIR) eq ""} {
    return
  }
  set hook [file join $::env(FLOW_HOOK_DIR) spare $name.tcl]
  if {[file exists $hook]} {
    puts "Hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc write_spare_report {name lines} {
  global reports eco_started
  lappend lines [format "Run time: %d s" [expr {[clock seconds] - $eco_started}]]
  set handle [open $reports/spare_$name.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

proc spare_cell {name} {
  return [string match spare_* $name]
}

proc tie_net {name} {
  return [string match spare_*_tie $name]
}

# A database written as DEF by one step is read by the next, since the scratch route
# session must start from DEF
proc load_spare_def {path} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $path
}
