Speed grade 1125: first layouts at 888 ps
=========================================

Runs grade-01 to grade-04 laid out release 1.1's sources at 888 ps with the
1.0 floorplan, grid and clock settings (``make grade-flow``). Each run went
from synthesis to GDS, or stopped at the overflow check, in about 80 s on 8
threads. Slack is at SS on the flow's own parasitics, from the ECO stage's
report unless stated.

First placed timing
-------------------

Case S5 of the design review counted about 480 register endpoints that
fall short by up to 43 ps when the 1.0 and 1.1 layouts are timed at 888 ps. Synthesis at the new
period changes that. In grade-01 the first timing after placement, with scan
flops, clock gates, 5% derates and 28 ps of uncertainty, found 7 endpoints
with setup violations before the placement stage's repair. In grade-04, with
the settings below, it found 11, with a worst slack of -15.0 ps on
``g_group[3].u_group.g_lane[1].u_lane.product[14]`` and a total of -89.9 ps,
and the repair at placement ended at +19.8 ps with none left.

The worst is a lane product, one of the path classes that the review named. The
requantizer scale products, the reducer sums and the softmax products met
at placement after the repair. The count of endpoints under 25, 50 and
100 ps of slack was not taken.

grade-01: the sample-in clock gate
----------------------------------

The first layout met timing everywhere but at one end, the sample-in
clock gate that the review had named::

   Startpoint: sample_in_valid (input port clocked by clk)
   Endpoint: u_intake.u_input_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                      578.00  958.86 ^ input external delay
        3    4.61   14.53   21.52  995.21 ^ input3447/Y (BUFx6f_ASAP7_75t_SL)
        1    3.42   17.33   21.13 1016.34 ^ _062945_/Y (AND2x4_ASAP7_75t_SL)
                      17.58    1.11 1017.45 ^ u_intake.u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                      33.06    4.08 1101.57 ^ u_intake.u_input_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                             -65.00 1008.57   library setup time
                                     -8.88   slack (VIOLATED)

The enable path is already short: the port's buffer and one AND gate, with
1 ps of wire. The gate's clock pin is 167 ps ahead of the mean register
arrival, and its setup time of 65 ps is most of the shortfall. The kit's
SLVT gate of the same drive needs 33.6 to 49 ps at these slews against 57 to
67 ps in RVT, so the floorplan stage now swaps this one gate to SLVT. The
gate is found as the clock gate whose enable comes from ``sample_in_valid``
through one cell, and the stage stops unless exactly one is found.

The same run set the crossing margin. The flow's constraints
(``flow/mmoe_tower_1125/flow.sdc``) read the grade's constraints and add, as
inter-clock uncertainty, the clock skew that release 1.1 allows the chip:
27.8 ps of setup from ``axi_clk`` to ``clk``, 34.4 ps the other way, and
14.9 and 34.4 ps of hold. Every repair then holds the crossings to that
skew, and sign-off, which reads the grade's constraints alone, sees it as
slack.

grade-03: scan_en and the M6 overflow
-------------------------------------

The tree stage of grade-01 and grade-02 ended at -58 to -71 ps, with 8,361
failing ends before its repair, all from ``scan_en`` to the scan enables
and clock gate test enables at the 444 ps budget of the functional inputs.
The flow leaves ``scan_en`` free only so that hold repair sees the scan
paths, and sign-off holds it constant in both modes, so the flow's
constraints now give it the whole clock period. The repair had built chains
of SLVT inverters on it. The tree stage of grade-03 ended at +6.6 ps.

The changed placement then left an overflow of 3 on M6, and the flow
stopped before detailed routing. The router counted 3 gcell edges over
their adjusted capacity, each with free tracks::

   M6              774931        127177           16.41%             1 /  0 /  3

All three edges lay over ``u_weight_1`` at y = 14.3 um, 2.7 um apart, which
is the pitch of the M5 straps, in the row of an M8 strap whose M5 to M8 via
stacks leave one M6 track. Both nets were read-back nets of the staging
register (``u_control.stage[91]`` and ``[94]``), from the weight read select
in pair 0's channel to their flops in the gate memory's channel. Release
1.0 had reached zero overflow over the same macro with an M6 reserve of
0.05 (layout_global_route). Over the macros M6 is the only horizontal
signal layer and reaches no pin, and it is 15% used over the die, so the
grade gives M6 no reserve. A reserve of 0 set only over the macros was
tried first, and the router's capacity on M6 fell instead (overflow 7), so
the reserve is set for the whole layer.

Runs
----

=========  ==========================================  ==========  =========  ========  ====  =====
Run        Change                                      Setup (ps)  Hold (ps)  Overflow  DRC   SLVT
=========  ==========================================  ==========  =========  ========  ====  =====
grade-01   1.0 settings at 888 ps                      -5.9        10.1       0         0     14.0%
grade-02   SLVT input gate, crossing margin            +6.2        10.3       0         0     10.6%
grade-03   scan_en without a functional budget         (stopped)   -          3         -     -
grade-04   M6 without a route reserve                  +1.6        10.2       0         0     11.1%
=========  ==========================================  ==========  =========  ========  ====  =====

Setup in grade-02 and grade-04 includes the crossing margin: the worst end
of grade-04 is ``u_control.config_errors[31]`` from ``u_axi.req_write_data``
at +1.4 ps against 55.8 ps of setup uncertainty, so it has 29 ps before the
margin. Without it, the interface report of grade-04 on the flow's
parasitics gave the sample-in port +13.6 ps, the ``axi_clk`` to ``clk``
crossing +34.2 ps and the registers inside +24.4 ps at SS.

The first whole sign-off of grade-04 (signoff-grade-01) passed every check
but the record, which had no row yet for the level: setup +11.5 ps at SS,
hold +8.2 ps at FF, 62.9 mW on the workload at TT. Run signoff-grade-02
repeated it with ``--record`` on the same layout and passed with the same
figures, which ``runs/signoff.csv`` holds. An attempt in between was spoilt:
a hand-off target whose rule called make on itself rebuilt the patched copy
under ``build/eco/src`` while the sign-off read it, and that run's bench,
power and IR checks found no source files. Its figures were not kept.

Not done
--------

* A copy of the sample-in gate lower in the tree, the other way to close
  that end, was not needed and not tried.
* Hold after the ECO stage is +10.2 ps at FF on the flow's parasitics and
  +8.2 ps at sign-off, under the flow's 10 ps margin.
