# DESIGN
# Outline, libraries, macros and grid are those of release 1.0, whose settings are read first
set base_design_dir [file normalize [file join [file dirname [info script]] .. mmoe_tower]]
source $base_design_dir/setup.tcl


# ROUTING
# M6 is the only horizontal signal layer over the macros, and 16% used. Read-back nets
# of the staging register crossed u_weight_1 in the row of an M8 strap, whose via
# stacks leave one M6 track there, so M6 keeps no reserve for the global route.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.25 M6 0.0 M7 0.25}
