source [file join [file dirname [info script]] common.tcl]
source $flow_lib/scan.tcl

load_stage 1_floorplan

# GLOBAL PLACEMENT
set placement_options [list -timing_driven -density $place_density]
run_hook place_begin
global_placement {*}$placement_options

# SCAN CHAINS
# Chains are stitched by location once the flops have their places
set chains [stitch_scan_chains 16 clk scan_en scan_in scan_out]
set chain_file [open $reports/scan_chains.txt w]
foreach chain $chains {
  puts $chain_file $chain
}
close $chain_file

run_hook place_end
save_stage 2_place
