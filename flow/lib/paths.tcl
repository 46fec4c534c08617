source [file join [file dirname [info script]] common.tcl]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set spef [file normalize $::env(PATHS_SPEF)]
set output [file normalize $::env(PATHS_OUTPUT)]
if {$corner ni $corners} {
  error "PATHS_CORNER must be one of: $corners"
}

# A plain OpenROAD session on the final netlist, with one corner loaded, as sign-off
# times it. The router's own timer takes other latencies for output delays.
set corners [list $corner]
load_libraries
read_verilog $results/8_final.v
link_design $design
read_spef $spef
set ::clock_tree_built 1
# A speed grade has constraints of its own beside the release's
set sdc_stem constraints/$design
if {[info exists ::env(PATHS_SDC_STEM)]} {
  set sdc_stem $::env(PATHS_SDC_STEM)
}
set sdc [file normalize $sdc_stem.$mode.sdc]

# PINNED REFERENCE REGISTERS
# The constraints count each port budget from the register whose clock arrival lies
# nearest the mean. With PATHS_REFERENCE_FROM, the budgets count instead from the
# registers named on that report's REFERENCE lines (another layout's choice): a copy of
# the constraints takes each clock's register by name, and the copy is kept beside the
# report.
namespace eval ::paths {}
proc ::paths::pinned {clock label} {
  foreach pin [sta::all_registers -clock_pins] {
    if {[sta::get_full_name $pin] eq $label} {
      set ::paths::used($clock) $label
      return [list -clock $clock -reference_pin $pin]
    }
  }
  error "the reference register clock pin $label of $clock is not in this netlist"
}
if {[info exists ::env(PATHS_REFERENCE_FROM)]} {
  set stream [open $::env(PATHS_REFERENCE_FROM)]
  set pinned {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^REFERENCE (\S+) (\S+)$} $line -> clock label]} { dict set pinned $clock $label }
  }
  close $stream
  if {![dict size $pinned]} { error "$::env(PATHS_REFERENCE_FROM) has no REFERENCE line" }
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  dict for {clock label} $pinned {
    set call "\[at_mean_arrival $clock\]"
    set count [regexp -all -- [string map {[ \\[ ] \\]} $call] $text]
    if {$count != 1} { error "$sdc calls '$call' $count times, not once" }
    set text [string map [list $call "\[::paths::pinned $clock {$label}\]"] $text]
  }
  if {[regexp {at_mean_arrival} [regsub -all {#[^\n]*} $text {}]]} { error "$sdc calls at_mean_arrival for a clock that $::env(PATHS_REFERENCE_FROM) names no register of" }
  set sdc $output.sdc
  set stream [open $sdc w]
  puts -nonewline $stream $text
  close $stream
}
read_sdc $sdc
if {[info exists ::env(PATHS_REFERENCE_FROM)]} {
  dict for {clock label} $pinned {
    if {![info exists ::paths::used($clock)]} { error "the constraints never took the pinned register of $clock" }
  }
}

# INTERFACES
set sample_in [get_ports {sample_in_data[*] sample_in_first sample_in_valid}]
set sample_ready [get_ports sample_in_ready]
set task_out [get_ports {task_out_data[*] task_out_task[*] task_out_valid}]
set task_ready [get_ports task_out_ready]
set axi_in [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return "unconstrained"
  }
  # One end for each path group, so the worst of them is taken
  set slacks [lmap end $ends {get_property $end slack}]
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set file [open $output w]
puts $file "MODE $mode CORNER $corner SPEF $spef"
# The register each port budget counts from
foreach clock {clk axi_clk} {
  set labels [lmap key [array names ::clock_arrival::chosen $clock,*] {string range $key [string length $clock,] end}]
  if {[info exists ::env(PATHS_REFERENCE_FROM)]} { set labels [list $::paths::used($clock)] }
  if {[llength $labels] != 1} { error "the constraints chose [llength $labels] reference registers for $clock, not one" }
  puts $file "REFERENCE $clock [lindex $labels 0]"
}
foreach {name direction ports} [list \
    sample_in_data_valid from $sample_in \
    sample_in_ready to $sample_ready \
    task_out to $task_out \
    task_out_ready from $task_ready \
    axi_in from $axi_in \
    axi_out to $axi_out] {
  puts $file "INTERFACE $name setup [worst_slack max -$direction $ports] hold [worst_slack min -$direction $ports]"
}
set macros [get_cells -filter "ref_name =~ fake*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
puts $file "INTERFACE memory_out setup [worst_slack max -from $macros] hold [worst_slack min -from $macros]"
puts $file "INTERFACE memory_in setup [worst_slack max -to $macro_inputs] hold [worst_slack min -to $macro_inputs]"
foreach {from to} {clk axi_clk axi_clk clk} {
  set ends [list -from [get_clocks $from] -to [get_clocks $to]]
  puts $file "INTERFACE ${from}_to_$to setup [worst_slack max {*}$ends] hold [worst_slack min {*}$ends]"
}
puts $file "INTERFACE internal setup [worst_slack max -from [all_registers] -to [all_registers]] hold [worst_slack min -from [all_registers] -to [all_registers]]"
close $file

# WORST PATHS
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 4 >> $output
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 4 >> $output
report_worst_slack -max
report_worst_slack -min
