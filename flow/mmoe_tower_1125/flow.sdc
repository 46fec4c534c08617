source constraints/mmoe_tower_1125.func.sdc

# CLOCK CROSSING MARGIN
# The chip may skew the two clock pins as release 1.1 allows, so the flow repairs
# the crossings to that skew on top of the clocks' own uncertainty. Setup with
# axi_clk late is 27.8 ps, hold 14.9 ps with axi_clk late and 34.4 ps with clk late.
set_clock_uncertainty -from axi_clk -to clk -setup [expr {28 + 27.8}]
set_clock_uncertainty -from clk -to axi_clk -setup [expr {28 + 34.4}]
set_clock_uncertainty -from clk -to axi_clk -hold [expr {8 + 14.9}]
set_clock_uncertainty -from axi_clk -to clk -hold [expr {8 + 34.4}]

# SCAN ENABLE
# scan_en is held constant in both sign-off modes. The flow leaves it free only so that
# hold repair sees the scan paths, and gives it the whole clock period for setup, or
# the repair would build chains of SLVT inverters to meet the functional input budget.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
