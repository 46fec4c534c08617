source $base_design_dir/eco.tcl
