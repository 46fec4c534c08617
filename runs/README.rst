Runs
====

Each row is one run of synthesis or of the layout flow. Timing is at the SS
corner with the functional constraints and hold over both corners, in ps.
Overflow is the global-route overflow, DRC the router's violation count and
area the standard-cell area in um2 without taps and fill. A run that decided
something has a note of its own in this folder. Rows are appended at the end.

.. list-table::
   :header-rows: 1
   :widths: 22 12 8 8 7 8 6 8

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - layout-01, placement without setup repair (layout_placement)
     - placement
     - -64.8
     - -1806.5
     - -5.8
     -
     -
     -
   * - layout-02, setup repair at placement (layout_placement)
     - placement
     - -21.5
     - -192.7
     - -5.8
     -
     -
     -
   * - layout-03, clock tree with stock skew, no root balance (layout_clock_tree)
     - clock tree
     - -84.0
     - -1271.9
     - 7.1
     -
     -
     -
   * - layout-04, skew bound 30 ps, axi_clk root balanced (layout_clock_tree)
     - clock tree
     - -18.1
     - -70.9
     - 10.0
     -
     -
     -
   * - layout-05, first route to GDS (layout_global_route)
     - GDS
     - 5.4
     - 0.0
     - 9.5
     - 11
     - 0
     -
   * - layout-06, denser M5 grid, wider gate channel, no overflow (layout_global_route, layout_power_grid)
     - GDS
     - 3.7
     - 0.0
     - 9.8
     - 0
     - 0
     - 8005.6
   * - synth-01, datapath units alone (synthesis_units)
     - synthesis
     - +1
     - -
     - -
     - -
     - -
     - 1710.5
   * - synth-02, first full top, tree credited to ports (synthesis_port_budgets)
     - synthesis
     - +11
     - -
     - -
     - -
     - -
     - 6864.3
   * - synth-03, port budgets from the registers (synthesis_port_budgets)
     - synthesis
     - +4
     - -
     - -
     - -
     - -
     - 6814.1
   * - synth-04, shallow handshakes, gated lane registers (synthesis_port_budgets)
     - placement
     - 11.8
     - 0.0
     - -5.1
     - -
     - -
     - 7590
   * - layout-07, stream registers kept along their pins (layout_stream_registers)
     - GDS
     - 9.5
     - 0.0
     - 8.9
     - 0
     - 0
     - 8098.4
   * - signoff-01, first whole sign-off, M9 straps every 21.6 um (signoff_first)
     - sign-off FAIL
     - 9.5
     - 0.0
     - 7.9
     - 0
     - 0
     - -
   * - signoff-02, M9 straps every 10.8 um, allow and retimed entries (signoff_first)
     - sign-off PASS
     - 11.4
     - 0.0
     - 7.3
     - 0
     - 0
     - 8022.0
   * - layout-08, post-route ECO stage, 7 hold buffers (layout_eco)
     - GDS
     - 4.4
     - 0.0
     - 10.1
     - 0
     - 0
     - 7937.9
   * - scan-01, 16 chains of 510 or 511 flops, one lockup latch (specification, Scan)
     - GDS
     - 4.4
     - 0.0
     - 10.1
     - 0
     - 0
     - 7937.9
   * - signoff-03, balanced scan chains and the ECO stage (timing_paths)
     - sign-off PASS
     - 11.6
     - 0.0
     - 9.7
     - 0
     - 0
     - 7937.9
   * - signoff-04, same layout, figures recorded in signoff.csv (release_1.0)
     - sign-off PASS
     - 11.6
     - 0.0
     - 9.7
     - 0
     - 0
     - 7937.9
   * - signoff-05, release 1.0 from a clean clone, release bars (release_1.0)
     - sign-off PASS
     - 11.6
     - 0.0
     - 9.7
     - 0
     - 0
     - 7937.9
   * - eco-01, first complete release 1.1 ECO (eco_saturation_counters)
     - GDS
     - -126
     - -
     - -
     - -
     - -
     - -
   * - eco-02, second ECO run (eco_saturation_counters)
     - GDS
     - -92
     - -
     - -
     - -
     - -
     - -
   * - eco-03, SLVT start for copied gates, high repair effort, resized cells kept in place (eco_saturation_counters)
     - GDS
     - 6.9
     - 0.0
     - 9.2
     - -
     - 0
     - 8048.0
   * - signoff-eco-01, whole sign-off of eco-03, cell goal at 588 and no record (eco_saturation_counters)
     - sign-off FAIL
     - 9.9
     - 0.0
     - 8.2
     - -
     - 0
     - 8048.0
   * - signoff-06, release 1.0 from a clean clone again, release bars (release_1.1)
     - sign-off PASS
     - 11.6
     - 0.0
     - 9.7
     - 0
     - 0
     - 7937.9
   * - signoff-eco-02, release 1.1 figures recorded in signoff.csv (release_1.1)
     - sign-off PASS
     - 9.9
     - 0.0
     - 8.2
     - -
     - 0
     - 8048.0
   * - signoff-eco-03, release 1.1 from the same clone, release bars (release_1.1)
     - sign-off PASS
     - 9.9
     - 0.0
     - 8.2
     - -
     - 0
     - 8048.0
   * - grade-01, speed grade 1125 at 888 ps with the 1.0 settings (grade_1125_layout)
     - GDS
     - -5.9
     - -5.9
     - 10.1
     - 0
     - 0
     - -
   * - grade-02, SLVT sample-in clock gate, crossing margin (grade_1125_layout)
     - GDS
     - 6.2
     - 0.0
     - 10.3
     - 0
     - 0
     - -
   * - grade-03, scan_en without a functional budget (grade_1125_layout)
     - global route
     - -
     - -
     - -
     - 3
     - -
     - -
   * - grade-04, M6 without a route reserve (grade_1125_layout)
     - GDS
     - 1.6
     - 0.0
     - 10.2
     - 0
     - 0
     - 8145.5
   * - signoff-grade-01, whole sign-off of grade-04, no record yet (grade_1125_layout)
     - sign-off FAIL
     - 11.5
     - 0.0
     - 8.2
     - 0
     - 0
     - 8145.5
   * - signoff-grade-02, whole sign-off of grade-04 with --record (grade_1125_layout)
     - sign-off PASS
     - 11.5
     - 0.0
     - 8.2
     - 0
     - 0
     - 8145.5
   * - signoff-07, release 1.0 from a clean clone with the grade, release bars (release_1125)
     - sign-off PASS
     - 11.6
     - 0.0
     - 9.7
     - 0
     - 0
     - 7937.9
   * - signoff-eco-04, release 1.1 from the same clone, release bars (release_1125)
     - sign-off PASS
     - 9.9
     - 0.0
     - 8.2
     - -
     - 0
     - 8048.0
   * - signoff-grade-03, speed grade 1125 from the same clone, release bars (release_1125)
     - sign-off PASS
     - 11.5
     - 0.0
     - 8.2
     - 0
     - 0
     - 8145.5
   * - spare-01 to spare-05, spare stage on the 1.1 database (spare_layout)
     - GDS
     - 6.9
     - 0.0
     - 9.2
     - 0
     - 0
     - 8172.5
   * - signoff-spare-01, whole sign-off of spare-05 with --record (spare_layout)
     - sign-off PASS
     - 8.7
     - 0.0
     - 8.2
     - 0
     - 0
     - 8172.5
   * - spare-06 and spare-07, tie wires kept off the tracks beside clock wires (spare_layout)
     - GDS
     - 6.9
     - 0.0
     - 9.2
     - 0
     - 0
     - 8172.5
   * - signoff-spare-02, whole sign-off of spare-07 with --record (spare_layout)
     - sign-off PASS
     - 7.7
     - 0.0
     - 8.2
     - 0
     - 0
     - 8172.5
   * - signoff-grade-04, speed grade 1125 alone first in a clean clone, release bars (release_1.2)
     - sign-off PASS
     - 11.5
     - 0.0
     - 8.2
     - 0
     - 0
     - 8145.5
   * - signoff-spare-03, release 1.2 from the same clone, release bars (release_1.2)
     - sign-off PASS
     - 7.7
     - 0.0
     - 8.2
     - 0
     - 0
     - 8172.5
   * - signoff-eco-05, release 1.1 from the same clone, release bars (release_1.2)
     - sign-off PASS
     - 9.9
     - 0.0
     - 8.2
     - -
     - 0
     - 8048.0
   * - signoff-08, release 1.0 from the same clone, release bars (release_1.2)
     - sign-off PASS
     - 11.6
     - 0.0
     - 9.7
     - 0
     - 0
     - 7937.9
   * - signoff-spare-04, spare-07 again under the updated sign-off command (spare_layout)
     - sign-off PASS
     - 7.7
     - 0.0
     - 8.2
     - 0
     - 0
     - 8172.5
   * - spare-08 to spare-11, tie wires kept off signal wires, each failed (spare_layout)
     - tie route
     - -
     - -
     - -
     - 0 to 33
     - 3 to 622
     - 8172.5
   * - spare-12, spare pins and tie wires kept off the two s_axi_aresetn nets (spare_layout)
     - GDS
     - 6.9
     - 0.0
     - 9.2
     - 0
     - 0
     - 8172.5
   * - signoff-spare-05, release 1.2 of spare-12 from a clean clone, release bars (release_1.2)
     - sign-off PASS
     - 7.7
     - 0.0
     - 8.2
     - 0
     - 0
     - 8172.5
   * - spare-13, the nets of the hand-off views guarded from spare pins and tie wires (spare_layout)
     - GDS
     - 6.9
     - 0.0
     - 9.2
     - 0
     - 0
     - 8174.3
   * - signoff-spare-06, release 1.2 of spare-13 from a clean clone, release bars (release_1.2)
     - sign-off PASS
     - 8.7
     - 0.0
     - 8.2
     - 0
     - 0
     - 8174.3
   * - metal-01, metal fix: parents held before the global route, no guides (metal_layout)
     - global route
     - -
     - -
     - -
     - -
     - -
     - 8174.3
   * - metal-02, held copies before the global route (metal_layout)
     - global route
     - -
     - -
     - -
     - above 0
     - -
     - 8174.3
   * - metal-03, branches from the nearest pin, seven runs (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 0
     - 40 to 57
     - 8174.3
   * - metal-04, branches from the nearest wire, three runs (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 0
     - 34 to 36
     - 8174.3
   * - metal-05, pin starts for seven nets, cleared margins of 1 um (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 0
     - 14 to 29
     - 8174.3
   * - metal-06, rip-up rounds, five runs (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 0
     - 1 to 6
     - 8174.3
   * - metal-07, other starts for one counter bit, three runs (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 0
     - 6, two stopped
     - 8174.3
   * - metal-08, the longest wire as that bit's start (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - 8174.3
   * - metal-09, the stage to its final step, enable plan (metal_layout)
     - final step, failed
     - -218.8
     - -1185.7
     - 9.5
     - 0
     - 0
     - 8174.3
   * - signoff-metal-probe-01, sign-off of metal-09's layout made by hand (metal_layout)
     - sign-off FAIL
     - -186.3
     - -820.1
     - 8.5
     - 0
     - 1
     - 8174.3
   * - metal-10, FRAMING_ERRORS held at its D pins, three runs (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1 to 3
     - 169 to 1,353
     - 8174.3
   * - metal-11, hold gates also on XOR2x1 and spare OR4x1, three runs (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1 to 3
     - 100 to 1,304
     - 8174.3
   * - metal-12, probe: metal-11 with M4 as a routing layer, not allowed (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1
     - 31
     - 8174.3
   * - metal-13, cuts of the increment at _017616_ and _026077_, gates at 13 D pins (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1
     - 111
     - 8174.3
   * - metal-14, three variants of the cuts, by hand (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1
     - 80 to 183
     - 8174.3
   * - metal-14, probe: the third variant without the guarded nets' keep-outs (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 3
     - 113
     - 8174.3
   * - metal-14, probe: the third variant with M4 as a routing layer, not allowed (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1
     - 14
     - 8174.3
   * - metal-15, the carry into bit 16 as the low half's detect, by hand (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1
     - 56
     - 8174.3
   * - metal-16, starts of the new wires, five runs by hand (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1 to 5
     - 51 to 70
     - 8174.3
   * - metal-17, the stage on commit 463531b (metal_layout)
     - detailed route, failed
     - -
     - -
     - -
     - 1
     - 56
     - 8174.3
   * - metal-18, CONFIG_ERRORS's own detect of bits 15:0, four runs by hand (metal_layout)
     - detailed route
     - -
     - -
     - -
     - 1 to 2
     - 21 to 78
     - 8174.3
   * - metal-19, the stage on commit dcaf2f7 (metal_layout)
     - detailed route, failed
     - -
     - -
     - -
     - 2
     - 21
     - 8174.3
   * - metal-20, the pin move of the AXI request flop alone, by hand (metal_layout)
     - splice
     - -
     - -
     - -
     - 0
     - 0
     - 8174.3
   * - metal-21, the stage with the pin move in the patch (metal_layout)
     - detailed route, failed
     - -
     - -
     - -
     - 2
     - 19
     - 8174.3
   * - signoff-metal-ci-01, sign-off groups lock to mutants on the 1.2.1 RTL (metal_layout)
     - sign-off groups
     - -
     - -
     - -
     - -
     - -
     - -
