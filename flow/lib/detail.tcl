source [file join [file dirname [info script]] common.tcl]

load_stage 2_place
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
run_hook detail_begin
buffer_ports
# Held at 0, scan_en would keep its thousands of loads unbuffered
free_scan_enable
repair_design
read_sdc $::env(FLOW_SDC)

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/3_detail.placement.rpt

run_hook detail_end
save_stage 3_detail
write_def $results/3_detail.def
write_verilog $results/3_detail.v

# REPORTS
estimate_parasitics -placement
report_timing_summary 3_detail
check_setup -verbose -unconstrained_endpoints > $reports/3_detail.check_setup.rpt
report_design_area
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_detail.$net.grid.rpt
}
