source $::env(FLOW_DESIGN_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells and macros only: the power grid and the wires hide the placement
set image [file normalize $::env(FLOW_IMAGE)]
file delete -force $image
# At 0.27 um a pixel the cells still show, and the file stays under 300 KB
save_image -resolution 0.27 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Blockages false} $image
if {![file exists $image]} {
  error "no image written to $image"
}
