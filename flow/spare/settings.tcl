# ROUTE
# Tie nets stay on the layers of the cells' own pins and the two above them
set spare_route_bottom M1
set spare_route_top M3
set spare_signal_layers M2-M3
set spare_route_iterations 64
