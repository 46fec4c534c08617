source [file join [file dirname [info script]] common.tcl]
source $flow_lib/handoff_slacks.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output [file normalize $::env(HANDOFF_OUTPUT)]
if {$corner ni $corners} {
  error "HANDOFF_CORNER must be one of: $corners"
}

# DESIGN
# This is a plain OpenROAD session on the final netlist, as sign-off reads the
# constraints. The router's own timer picks other reference pins, and it times an
# output's -max delay from the early latency of the reference and its -min delay from
# the late one, with credit for the common clock path, so its numbers would not be
# sign-off's. One corner is loaded, and the parasitics go in before the constraints,
# so that the port budgets are measured on the final tree.
set corners [list $corner]
load_libraries
read_verilog $results/8_final.v
link_design $design
read_spef $results/8_final.spef

# PROJECT CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_slacks $::env(HANDOFF_SLACKS) $macro_masters
write_sdc -no_timestamp -digits 6 $output.raw
set file [open $output.raw]
set lines [split [read $file] \n]
close $file
file delete $output.raw

# PORT DELAYS
# A delay counted from a reference pin is counted from the block's clock pin instead,
# with the reference pin's latency added. OpenSTA takes the late latency for a -max
# delay and the early one for a -min delay, at inputs and outputs alike, with no credit
# for a common clock path.
set latencies {}
set statements {}
foreach line $lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{(.+)\}\] (\[get_ports .*\])$} \
         $line -> command delay options reference ports]} {
    set max [regexp {(^| )-max( |$)} $options]
    if {[regexp {(^| )-(clock_fall|rise|fall)( |$)} $options] || $max == [regexp {(^| )-min( |$)} $options]} {
      error "unexpected options in: $line"
    }
    set side [expr {$max ? "max" : "min"}]
    set latency [get_property [get_pins $reference] arrival_${side}_rise]
    set clock [lindex [regexp -inline {\-clock \[get_clocks \{(\S+)\}\]} $options] 1]
    dict set latencies $clock $reference $side $latency
    set delay [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    set line "$command $delay $options $ports"
  } elseif {[string match "*-reference_pin*" $line]} {
    error "reference pin left in: $line"
  }
  # Times are held as single floats, so 941 comes back as 940.99994
  set words [lmap word [split $line " "] {
    expr {[regexp {^-?[0-9]+\.[0-9]+$} $word] ? [format %.3f $word] : $word}
  }]
  lappend statements [join $words " "]
}

# Statements that differ only in their ports become one, in the order first written
set groups {}
foreach line $statements {
  if {[regexp {^(.*) \[get_ports \{(.+)\}\]$} $line -> head port]} {
    dict lappend groups $head $port
  } elseif {![string match "current_design *" $line]} {
    dict set groups $line {}
  }
}

set mode_name [dict get {func Functional shift "Scan shift"} $mode]
set file [open $output w]
puts $file "# $mode_name mode at the [string toupper $corner] corner, from the project's constraints on the final"
puts $file "# netlist and its parasitics. Port delays count from the clock edge at the block's clock"
puts $file "# pin, and each holds the latency to the register that is nearest the mean arrival of"
puts $file "# its clock at this corner (ps):"
dict for {clock references} $latencies {
  dict for {reference sides} $references {
    puts $file [format "#   %s at %s: early %.3f, late %.3f" $clock $reference \
                  [dict get $sides min] [dict get $sides max]]
  }
}
puts $file "current_design $design"
dict for {head ports} $groups {
  if {[llength $ports]} {
    puts $file "$head \[get_ports {[join $ports { }]}\]"
  } else {
    puts $file $head
  }
}
close $file
