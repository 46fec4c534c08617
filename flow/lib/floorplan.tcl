source [file join [file dirname [info script]] common.tcl]
source $flow_lib/scan.tcl

# READ
load_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
load_constraints

# OUTLINE
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
run_hook floorplan_tracks
set_layers

# MACROS, KEEP-OUTS AND PINS
source $design_dir/floorplan.tcl

# TAPS AND GRID
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $design_dir/pdn.tcl
pdngen

# SCAN SWAP
swap_scan_flops scan_en
global_connect

run_hook floorplan_end
report_design_area
save_stage 1_floorplan
