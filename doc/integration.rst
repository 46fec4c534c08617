Integration notes
=================

The tower is delivered as a hard block, ``mmoe_tower``, and is placed 32
times on the accelerator. These notes give what the chip needs to place,
clock, power, test and program it from the hand-off set alone. The ports and
registers are in the interface specification, and the function in the
specification. Figures come from the release run, signoff-05 in the run
table, unless another run is named.

Hand-off set
------------

``make handoff`` writes these files into ``build/handoff``, all from the
database of the post-route ECO stage:

==================================  ============================================
File                                Contents
==================================  ============================================
``mmoe_tower.gds``                  Layout, standard cells merged, memories empty
``mmoe_tower.lef``                  Abstract: pins, M8 and M9 supply pins,
                                    blockages on M1 to M7
``mmoe_tower_ss.lib``               Timing view at SS, 0.63 V, 100 C
``mmoe_tower_ff.lib``               Timing view at FF
``mmoe_tower.v``                    Final netlist, with scan and fill
``mmoe_tower.spef``                 Extracted parasitics of the final layout
``mmoe_tower_func_ss.sdc`` and      Constraints of each mode and corner as plain
three more (``func``, ``shift``;    SDC, port delays resolved to numbers
``ss``, ``ff``)
``views.txt``                       Insertion delays and memory arcs of the views
``mmoe_tower.scan.def``             Scan chains in shift order, as a DEF
                                    ``SCANCHAINS`` section (see Test)
==================================  ============================================

``make handoff-check`` holds the LEF and both views to the netlist's 676
ports and two clocks, places four turned copies of the abstract and asks the
router for an access point at every pin, compares the GDS with the LEF, and
reads each SDC file in a plain timing session with only the kit's Liberty and
the hand-off netlist and SPEF. That session reports no error and no unmatched
object, and its slack at every port is within 0.01 ps of the project's own
constraints. It also traces the scan chains of the hand-off netlist again and
holds the scan chain file to them, to the components and ports of the final
layout and to the layout flow's chain list, and has OpenROAD read the final
DEF with the file's section added and list every chain back in order.
``make handoff-check-test`` shows the check failing on 15 broken copies,
among them a view with a port missing, and the scan chain check failing on
13 more: of the file, of the layout, of the chain list and of the listing
that OpenROAD read back.

Clocks
------

``clk`` is 1.0625 GHz (941 ps). ``axi_clk`` must come from the same
generator at half that rate, with every rising edge on a rising edge of
``clk``. Paths between the two are timed at one ``clk`` period inside the
block, and the block has no synchronizer, so the chip must deliver both clock
pins in phase. The worst crossing slack inside the block (``make paths``) is:

==========================  ==========  =========
Direction                   Setup, SS   Hold, FF
==========================  ==========  =========
``clk`` to ``axi_clk``      238.5 ps    13.2 ps
``axi_clk`` to ``clk``      79.6 ps     35.7 ps
==========================  ==========  =========

Skew between the two clock pins eats into these, so it must stay under
13 ps with ``axi_clk`` late, or under 35 ps with ``clk`` late, at FF.

The block's own trees, from the clock pin to the registers, for an ideal edge
and without derates (``views.txt``):

======  =========  ===========  ===========  ==========
Corner  Clock      Earliest ps  Mean ps      Latest ps
======  =========  ===========  ===========  ==========
SS      ``clk``    295.5        307.6-322.7  330.9
SS      axi_clk    341.2        347.1-356.6  358.5
FF      ``clk``    161.0        166.5-173.6  179.8
FF      axi_clk    177.3        181.4-185.7  187.1
======  =========  ===========  ===========  ==========

The mean is given early and late. The memories' clock pins lie within the
``clk`` range plus 25 ps at SS and 12 ps at FF. Register skew at the port
registers is at most 5.8 ps.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk``
and ``s_axi_aresetn`` to ``axi_clk``, and each must meet setup and hold to
its own clock at the pin, like the other inputs of its clock. A single
sampled low edge is a full reset of that domain. After ``rst_n``:

* ``CONTROL.HOLD`` is set and the scales are cleared, so no sample starts
  until software has loaded the scales and cleared ``HOLD``,
* the weight macros keep their contents,
* the intake discards beats until one arrives with ``sample_in_first`` high.

The weight macros are undefined after power-up and must be loaded before
the first sample.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers, as the constraints state it. The hand-off
SDC files hold them resolved at each corner. The block's slack in ``func``
mode, from ``make paths`` on the sign-off's parasitics:

=================================  ======  ========  =======
Interface                          Budget  Setup SS  Hold FF
=================================  ======  ========  =======
Sample-in data, first, valid (in)  612 ps  12.4 ps   12.7 ps
``sample_in_ready`` (out)          612 ps  139.6 ps  63.5 ps
Task-out data, task, valid (out)   425 ps  260.3 ps  54.7 ps
``task_out_ready`` (in)            425 ps  212.9 ps  28.2 ps
AXI4-Lite inputs                   940 ps  520.2 ps  9.8 ps
AXI4-Lite outputs                  940 ps  681.8 ps  59.1 ps
=================================  ======  ========  =======

The sample-in port has the least room. Its budget leaves about 330 ps inside
the block, so the chip's wires from the shared-bottom block must arrive within
the 612 ps. ``sample_in_ready`` and every output of the task-out stream come
from flops. The shared-bottom block must mark beat 0 of every sample with
``sample_in_first``, which lets a tower that was reset in the middle of a
sample find the next sample boundary. The task-out stream sends each sample
as four beats, task 0 first.

Power
-----

The workload run of the bench draws 59.1 mW at TT, by the sign-off's power
analysis with the memories at their stated full-rate power (4 mW for each
256x128, 3 mW for the 64x256 and 2 mW for each 128x64). The memory figures
are estimates, so the total is one too.

* The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``, every
  10.8 um, VDD first. M8 and M9 carry no signal.
* With the supply applied at the M9 pins, the block's static drop is 2.24%
  on ``VDD`` and 2.57% on ``VSS`` (18.0 mV, at the output buffer), against
  the specification's 3% for each rail.
* The chip's own grid drop down to the block's M9 pins adds to this. The
  block's 3% is its own share, so the chip must hold its grid to the chip's
  total budget less 3%.

Pin map
-------

============  =====  ==================================================
Edge          Layer  Pins
============  =====  ==================================================
West          M4     ``sample_in_*``, y from 40.0 to 100.0 um
East          M4     ``task_out_*``, y from 40.0 to 100.0 um
North         M5     scan ports towards the corners, AXI write channels
                     west of the middle, ``rst_n``, ``clk``, ``axi_clk``
                     and ``s_axi_aresetn`` at x 101.3 to 104.3 um, AXI
                     read channels east of the middle
South         none
============  =====  ==================================================

The die is 205.632 x 159.300 um. Pins are 0.024 x 0.084 um. On the kit's
tracks the router found access at every pin with the block's origin on the
0.048 um grid, offset by 0.024 um in x for ``MY``, 0.036 um in y for ``MX``,
and both for ``R180``.

Test
----

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``:

=======================  =====  ===========================================
Chain                    Flops  Clocks
=======================  =====  ===========================================
0                        510    ``clk``
1 to 5, 7 to 15          511    ``clk``
6                        511    161 on ``axi_clk``, then 350 on ``clk``
=======================  =====  ===========================================

``scan_en`` is 1 in shift and 0 in functional mode, and it also opens every
clock gate in shift. In shift both clock ports must be driven at 10 ns and in
phase. Chain 6 passes from ``axi_clk`` to ``clk`` through a lockup latch
(``scan_lockup_6``) that is open while ``axi_clk`` is low, so skew between
the two clocks at the block pins is tolerated up to about half a shift period
in either direction. The latch adds no shift cycle. Every chain inverts at
each flop, and the latch does not invert, so a pattern emerges inverted after
an odd chain length. ``make scan-sim`` flushes every chain of the final
netlist with the clocks in phase and with each clock 1.5 ns late.

``mmoe_tower.scan.def`` gives each chain's flops in shift order, from its
``scan_in`` bit to its ``scan_out`` bit, for the chip's test patterns. Each
flop is entered at ``SI`` and left at ``QN``; the lockup latch is entered at
``D`` and left at ``Q`` with ``BITS 0``, as it adds no shift cycle. Each chain
is a partition of its own, since the block is hard and no element may move
between chains. Comments above the section give each chain's clocks, flop
count, inverters on the path and polarity, which DEF has no words for.
OpenROAD's DEF reader takes the section only with a ``PARTITION`` on each
chain, which the file has.

Programming sequence
--------------------

#. Set ``CONTROL.HOLD`` (already set after reset) and wait for
   ``STATUS.IDLE``.
#. For each expert word and gate word, write the eight ``STAGE`` registers,
   then ``WINDOW`` with ``WRITE`` set. The write response comes after the
   macro write.
#. Write ``EXPERT_SCALE`` and ``TASK_SCALE``.
#. Clear ``CONTROL.HOLD``.

A full load is 576 window commands and 4,608 staging writes.

Memories
--------

The seven memories are the kit's abstract models (four ``fakeram_256x128``,
one ``fakeram7_64x256`` and two ``fakeregfile_128x64``). They carry no
layout in the GDS, where each is an empty cell. The chip
must merge a layout for each, matching its LEF, before DRC and LVS. The GDS
also holds 20 via cells with generic names (such as ``VIA_VIA12``) that a
chip stream is likely to repeat with other contents, so the merge must rename
them on a clash.

Release 1.1
-----------

Release 1.1 adds the saturation counters ``REQUANT_SATURATIONS`` (0x0024)
and ``OUTPUT_SATURATIONS`` (0x0028) as an ECO on the 1.0 layout. The chip
sees no pin change: the 1.1 abstract has the same 678 pins as that of 1.0,
in name, order, layer and shape (``make eco-lef-pins``), and the outline is
the same. What changes for the chip:

* Software can read the two registers, where 1.0 answers SLVERR. Their
  meaning and read rules are in the interface specification, section
  Saturation counters.
* The scan chains hold 515 to 517 flops (8,270 in all), so the test
  patterns of 1.0 do not fit 1.1. Chain 6 still passes from ``axi_clk`` to
  ``clk`` once, through the lockup latch ``scan_lockup_6``. The scan chain
  file of 1.1's hand-off set gives its order.
* The timing views change a little. The mean ``clk`` insertion rose by
  2.7 ps in the ECO stage's own report, and the worst setup and hold slack
  are +9.9 ps and +8.2 ps in the release run of 1.1 (see the README).
* The rebuilt read path of the control registers takes the margin of the
  ``axi_clk`` to ``clk`` crossing at SS from 79.6 ps down to 27.8 ps
  (``make eco-check-paths``). The skew that the chip may allow between the
  two clock pins is therefore smaller in 1.1:

  ==========================  ==========  =========
  Direction                   Setup, SS   Hold, FF
  ==========================  ==========  =========
  ``clk`` to ``axi_clk``      234.1 ps    14.9 ps
  ``axi_clk`` to ``clk``      27.8 ps     34.4 ps
  ==========================  ==========  =========

  With ``axi_clk`` late, skew must stay under 14.9 ps at FF and under
  27.8 ps at SS. With ``clk`` late, it must stay under 34.4 ps at FF.
* Workload power at TT is 59.3 mW against 59.1 mW, an estimate as before.

``make eco-handoff`` writes the 1.1 hand-off set into
``build/eco/handoff`` with the same files as above, from the ECO database,
and ``make eco-handoff-check`` checks it as ``make handoff-check`` checks
that of 1.0, and compares its pins with a 1.0 abstract written again from
the 1.0 database.

Speed grade 1125
----------------

Speed grade 1125 is release 1.1's function laid out afresh for the faster
part, with ``clk`` at 888 ps (1.125 GHz) and ``axi_clk`` at 1776 ps. It fits
the slot of release 1.0: the outline is the same, and its abstract has the
same 678 pins, M8 and M9 supply pins among them, in name, order, layer and
shape (``make grade-lef-pins``). Figures in this section are from the grade's
sign-off run named in the README.

``make grade-handoff`` writes the same files as above into
``build/grade/handoff``, named ``mmoe_tower_1125.*``. The cell in the LEF,
the GDS, the netlist and the timing views is still ``mmoe_tower``, so the
chip swaps the files and not the instance. ``make grade-handoff-check``
checks the set as ``make handoff-check`` checks that of 1.0.

Port budgets keep their share of the period, and the grade's slack in
``func`` mode is (``make grade-check-paths``):

=================================  ======  ========  =======
Interface                          Budget  Setup SS  Hold FF
=================================  ======  ========  =======
Sample-in data, first, valid (in)  578 ps  11.5 ps   13.1 ps
``sample_in_ready`` (out)          578 ps  135.9 ps  58.8 ps
Task-out data, task, valid (out)   402 ps  256.8 ps  57.5 ps
``task_out_ready`` (in)            402 ps  176.2 ps  35.7 ps
AXI4-Lite inputs                   888 ps  376.9 ps  10.4 ps
AXI4-Lite outputs                  888 ps  599.9 ps  57.1 ps
=================================  ======  ========  =======

``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` have 444 ps in
``func``. ``s_axi_aresetn`` belongs to the AXI4-Lite inputs.

The clock skew rule of release 1.1 holds unchanged. The crossing slack of
the grade is:

==========================  ==========  =========  =====================
Direction                   Setup, SS   Hold, FF   Release 1.1, SS / FF
==========================  ==========  =========  =====================
``clk`` to ``axi_clk``      170.5 ps    30.7 ps    234.1 / 14.9 ps
``axi_clk`` to ``clk``      40.5 ps     69.8 ps    27.8 / 34.4 ps
==========================  ==========  =========  =====================

With ``axi_clk`` late, skew must stay under 14.9 ps at FF and under 27.8 ps
at SS, and with ``clk`` late under 34.4 ps at FF, as for release 1.1. The
grade's own slack would allow 40.5 ps at SS and 30.7 ps at FF with
``axi_clk`` late, and 69.8 ps at FF with ``clk`` late.

The block's own trees, for an ideal edge and without derates (``views.txt``
of the grade):

======  =========  ===========  ===========  ==========
Corner  Clock      Earliest ps  Mean ps      Latest ps
======  =========  ===========  ===========  ==========
SS      ``clk``    304.8        316.8-331.5  345.1
SS      axi_clk    372.4        381.6-390.7  392.9
FF      ``clk``    165.1        173.3-180.3  188.0
FF      axi_clk    193.8        199.6-203.9  205.7
======  =========  ===========  ===========  ==========

The mean ``clk`` insertion at SS is about 9 ps longer than in release 1.0,
so a chip tree balanced for 1.0 sees the grade's registers that much later.

Power and IR drop:

* The memories' full-rate power scales with the clock, to 4.24 mW for each
  256x128, 3.18 mW for the 64x256 and 2.12 mW for each 128x64.
* The workload draws 62.9 mW at TT against 59.3 mW in release 1.1. The
  clock alone scales 1.1's figure to 62.8 mW, and the rest comes from the
  grade's own netlist (cell area 8,145.5 um2 against 8,048.0 um2). Like 1.1's
  figure it rests on the memories' stated power and is an estimate.
* The static drop is 2.37% on ``VDD`` and 2.72% (19.0 mV, at the output buffer) on ``VSS``, against
  3% for each rail, with the grid of release 1.0. The chip's own drop to
  the M9 pins adds to it, as for 1.0.

The scan chains hold 8,270 flops in 16 chains, as in release 1.1, but the
grade's chains are stitched by its own placement, so test patterns of 1.1
do not fit the grade. Chain 6 passes from ``axi_clk`` to ``clk`` once,
through ``scan_lockup_6``. The grade's patterns are made from the order in
``mmoe_tower_1125.scan.def`` of its hand-off set.

Release 1.2
-----------

Release 1.2 is release 1.1 with spare cells in its base layers, so that a
fix found after the base masks are made can be made in metal only. The
function, constraints, clock trees and scan chains are those of 1.1, and
every 1.1 cell keeps its place and its wiring. The spares are standard
cells of the kit in the fill space of the rows, in clusters of 16 spares
(18 in the tiles of ``u_control``) and a tie cell. Every spare input is tied
low through the tie cell of its cluster, every output is open, and the tie
nets use M1 to M3 only. The mix, the placement rules and the way a metal
fix takes a spare into use are in the specification, section Spare cells
(release 1.2).

For the chip, 1.2 takes the slot of release 1.1 as it is:

* The outline is the same, and the abstract has the same 678 pins as that of
  1.0, in name, order, layer and shape (``make spare-lef-pins``).
* The clock skew rule of release 1.1 holds unchanged. The clock arrivals
  at the registers are 1.1's to 0.08 ps at SS on the sign-off's
  parasitics, and the views' insertion delays are 1.1's to 0.02 ps. Timed
  with the registers that 1.1's port budgets count from, the port and
  crossing slack of 1.2 is within 0.1 ps of 1.1's (``make
  spare-check-paths``). The constraints themselves take another register
  for the ``clk`` budgets in 1.2, 1.2 ps later at its late edge, so the
  sign-off of 1.2 reads the sample-in setup as +8.7 ps against 1.1's
  +9.9 ps; the README lists this as open. No value of the timing views
  differs from 1.1's by more than 0.5 ps (largest +0.36 ps, on an
  ``s_axi_rdata`` output), and the load index of 12 output arcs, the
  port's own wire load, is up to 0.012 fF larger.
* The scan chains are those of 1.1, and the scan chain file of the 1.2 set
  equals that of 1.1, so the test patterns of 1.1 apply. The spare flops
  are on no chain.
* Workload power and IR drop of the release run are given in the README.

``make spare-handoff`` writes the 1.2 set into ``build/spare/handoff``. It
has the files of the table above, with the same names, all written afresh
from the 1.2 database, because the hand-off check reads the netlist with
the SPEF and 1.1's SPEF has no tie nets. The set adds one file:

===========================  ==========================================
File                         Contents
===========================  ==========================================
``mmoe_tower.spares.csv``    One row for each spare and tie cell:
                             instance, cell, x and y of its origin in
                             um, orientation and cluster
===========================  ==========================================

The spare table is generated from the final DEF by
``scripts/spare_table.py``, and it is the list from which a later metal fix
picks its spares.

``make spare-handoff-check`` checks the set as ``make handoff-check``
checks that of 1.0, and also:

* holds the spare table to the final DEF,
* compares the scan chain file with that of 1.1, which it must equal,
* compares both timing views and ``views.txt`` with 1.1's
  (``flow/compare_views.py``). Every arc table must lie within 0.5 ps of
  1.1's, and the insertion delays must equal 1.1's as written.

The spares and tie cells are ordinary cells of the kit and are merged into
the GDS like the other standard cells, so the chip's DRC, LVS and memory
merge are as for release 1.1. The memories are still empty cells in the
GDS, and the generic via cells must still be renamed on a clash.

A later release that takes spares into use changes metal layers only. If it
uses a spare flop, that flop joins a scan chain, so its scan chain file and
test patterns will differ from those of 1.1 and 1.2.

Known limits and estimates
--------------------------

* The memories have a typical timing view only, which the block's timing
  uses at both corners with a 10% derate. Every path from or to a memory,
  and the memory clock pins' load in the views, are estimates. No port arc
  passes through a memory. The memory power, and so the total power and
  the IR drop, are estimates too.
* In ``shift`` mode a plain OpenSTA session leaves the 12,019 registers
  behind clock gates untimed, because the gates' test enable is held at 1.
  The sign-off times them. A chip that times shift with OpenSTA sees only
  the ungated part.
* Each hand-off SDC file holds the latencies of its own corner and is only
  right at that corner. The latencies were measured on the flow's own
  extraction.
* The hand-off LEF has no antenna data, because the kit has no antenna
  rules.
