# MARGINS
set eco_setup_margin $setup_margin     ;# ps
set eco_hold_margin $hold_margin       ;# ps

# CELLS
# Buffers and hold buffers come from these drives only, in any flavour. The delay
# cells stay barred by the dont_use list.
set eco_buffer_cells {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx6f_*}
# Sizing and buffer insertion only. Pin swaps, gate copies and buffer removal would
# rewire nets far from the failing ends, and each such net is routed again.
set eco_setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
set eco_hold_options {}

# LIMITS
set eco_slvt_limit 35.0                ;# percent of standard cells
# Below this headroom the repair gets no SLVT cells at all
set eco_slvt_reserve 1.0               ;# percent of standard cells
set eco_max_buffer_percent 2           ;# hold buffers, percent of instances
set eco_max_utilization 60             ;# percent of the core
set eco_max_displacement 10            ;# um, for new and resized cells
set eco_route_iterations 64            ;# router's optimization passes

# Cells that the SLVT share counts, as the netlist's flavour count does
set eco_standard_cells *_ASAP7_75t_*
set eco_slvt_cells *_ASAP7_75t_SL
