# The repair moves cells towards their loads and places a crowded die again unless
# told not to. Either would tear up wires far from the failing ends on a routed
# database, and rebuilt cones would rewire whole nets.
lappend ::eco_setup_options -skip_cell_moves -skip_placing_again -skip_remap
# Hold repair also pads ends that already meet the margin, which here took a thousand
# buffers for seven failing ends
lappend ::eco_hold_options -skip_cell_moves -hold_missed_only
