source [file join [file dirname [file dirname [file normalize [info script]]]] spare common.tcl]
source [file join [file dirname [file normalize [info script]]] settings.tcl]

proc write_metal_report {name lines} {
  global reports eco_started
  lappend lines [format "Run time: %d s" [expr {[clock seconds] - $eco_started}]]
  set handle [open $reports/metal_$name.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

proc read_lines {path} {
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# The stage's own hooks sit in a folder of their own, as the spare stage's do
proc run_metal_hook {name} {
  if {![info exists ::env(FLOW_HOOK_DIR)] || $::env(FLOW_HOOK_DIR) eq ""} {
    return
  }
  set hook [file join $::env(FLOW_HOOK_DIR) metal $name.tcl]
  if {[file exists $hook]} {
    puts "Hook $hook"
    uplevel #0 [list source $hook]
  }
}
