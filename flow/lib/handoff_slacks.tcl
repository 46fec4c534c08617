# Writes the slack of every data port, the worst slack of each clock's paths, with those
# from and to the memories apart, and the headlines of check_setup, one a line, to
# compare constraint files
proc write_slacks {file_name macro_masters} {
  set macros {}
  foreach master $macro_masters {
    lappend macros {*}[get_cells -quiet -filter "ref_name == $master"]
  }
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  set clock_names {}
  foreach clock [all_clocks] {
    lappend clock_names {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }

  set lines {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_names} {
      continue
    }
    lappend lines "port $name [get_property $port slack_max] [get_property $port slack_min]"
  }

  foreach {kind search} [list all {} from_memory [list -from $macros] to_memory [list -to $macro_inputs]] {
    foreach side {max min} {
      foreach path [find_timing_paths {*}$search -path_delay $side -group_path_count 1] {
        set clock [get_property $path endpoint_clock]
        set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
        lappend lines "path $kind $side $clock [get_property $path slack]"
      }
    }
  }

  with_output_to_variable text {check_setup -verbose}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\[WARNING \S+\]|Warning:)\s*(.*)$} $line -> label headline]} {
      lappend lines "setup $headline"
    }
  }

  set file [open $file_name w]
  puts $file [join [lsort $lines] \n]
  close $file
}
