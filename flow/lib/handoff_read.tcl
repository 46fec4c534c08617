set flow_lib [file dirname [file normalize [info script]]]
source $::env(FLOW_DESIGN_DIR)/setup.tcl
source $flow_lib/handoff_slacks.tcl

set corner $::env(HANDOFF_CORNER)
if {$corner ni $corners} {
  error "HANDOFF_CORNER must be one of: $corners"
}

# LIBRARIES
# The kit's own Liberty files warn of some timing groups, so the log is judged from
# the netlist on.
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

# HAND-OFF FILES
puts "HANDOFF-READ netlist"
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
puts "HANDOFF-READ constraints"
read_sdc $::env(HANDOFF_SDC)

# TIMING
write_slacks $::env(HANDOFF_SLACKS) $macro_masters
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "HANDOFF-READ done"
