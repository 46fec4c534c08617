# ROUTE
# Tie nets stay on the layers of the cells' own pins and the two above them
set spare_route_bottom M1
set spare_route_top M3
set spare_signal_layers M2-M3
set spare_route_iterations 64
set spare_tie_spacing {M2 0.054 M3 0.054}   ;# um, a free track between a tie wire and any other

# GUARD
# Worst register-to-register paths of each clock whose nets are guarded, beside the port paths
set spare_guard_paths 20
