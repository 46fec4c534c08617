source $base_design_dir/pdn.tcl
