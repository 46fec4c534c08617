source $base_design_dir/clock.tcl
