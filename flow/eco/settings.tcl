# CELLS
set eco_physical_cells {FILLER* DECAP* TAPCELL*}
set eco_fill_cells {FILLER* DECAP*}
set eco_tie_low TIELOx1_ASAP7_75t_R
set eco_tie_high TIEHIx1_ASAP7_75t_R

# SCAN
set eco_chain_count 16
set eco_chain_spread 4                 ;# flops between the longest and the shortest chain
set eco_core_clock clk

# PLACEMENT
set eco_seed_displacement 20           ;# um, new cells from their seed places
set eco_seed_fanout 40                 ;# pins; wider nets do not pull new cells

# CLOCK
# New flops spread over the nearest leaves, so that no leaf net takes on much more load
set eco_leaf_extra 4                   ;# new sinks on one leaf net at most

# ROUTE
set eco_route_iterations 64            ;# router's optimization passes

# Cells that the SLVT share counts
set eco_standard_cells *_ASAP7_75t_*
set eco_slvt_cells *_ASAP7_75t_SL
set eco_new_cell_flavor _ASAP7_75t_SL  ;# copied gates start in SLVT

# REPAIR
# The repair times the rerouted nets on global routes, which read 3 ps optimistic at SS
# after the detailed route of the first full run, so it aims a little above zero
set eco_repair_setup_margin 10         ;# ps
