# ROUTE
# The fix's wires stay on M1 to M3, as the tie nets of 1.2 do, which keep their spacing rule
set metal_route_bottom M1
set metal_route_top M3
set metal_signal_layers M1-M3
set metal_route_iterations 64
set metal_reroute_rounds 8               ;# rip-up of the fix nets left with violations
set metal_spacing {M2 0.054 M3 0.054}   ;# um, a free track between a tie wire and any other

# GUARD
# Worst paths whose nets are guarded: register paths of each clock as in 1.2, and the
# crossing paths in each direction along their whole length
set metal_guard_paths 20
set metal_crossing_paths 20

# TIMING BEFORE THE SPLICE
set metal_fix_setup_bar 100.0      ;# ps, paths inside clk through the fix
set metal_crossing_setup_bar 27.8  ;# ps, axi_clk to clk, the chip's skew rule
set metal_crossing_enable_net _034957_   ;# the CONFIG_ERRORS enable, driven by the fix's OR2
