Release 1.2.1: metal fix stage on the 1.2 layout
================================================

Runs metal-01 to metal-08 built the route step of the metal fix
(``make metal-route``, ``flow/metal.mk``) on the final 1.2 database. The step
reads the patch ``metal/counter_fix.json`` (24 spares, 101 nets: 24 new,
64 counter bits branched, 2 cut at their drivers, 11 tie nets), makes a
scratch layout from the 1.2 final DEF in which every other net is held as
special wiring, routes the 101 nets on M1 to M3 and splices their wiring
back into the 1.2 DEF. Runs metal-03 to metal-08 were made by hand in
folders outside the build tree with the step's scripts and 4 threads, one
route session each (about 4 to 10 minutes); each line below names what was
changed and what the router then reported. A violation that the step
counts is one that touches a routed net and is not between a branch and its
own held 1.2 wiring (one net after the splice); violations of held wiring
alone, against a keep-out or a pin cut off for the session, are counted
apart (about 600 to 2,400 in these runs) since the keep-outs and cut-off
pins never leave the session.

metal-01: parents held as special wiring before the global route
-----------------------------------------------------------------

Each branched net kept its 1.2 wiring as special wiring in the session, so
that the branch alone would be routed. The global router skips a net that
has special wiring of its own, so the 66 branched and cut nets got no
guide.

Fix: the 1.2 wiring of a branched or cut net moves to a net of its own,
``metal_hold_<net>``, with the pins that the branch does not join, and the
branch is a temporary net with its start and the spare pin only.

metal-02: held parents before the global route
----------------------------------------------

With the held copies made before the global route, the global router saw
the held wiring's tracks as taken and the branch starts, which sit on that
wiring, in cells of no capacity: it ended with overflow.

Fix: the held copies are made after the global route and before the
detailed route, so that the guides reach the branch starts. The global
route has ended with 0 overflow in every run since.

metal-03: branches from the nearest pin
---------------------------------------

Every branch started on its net's pin nearest to the spare. The detailed
route ended with 40 to 57 violations in seven runs (keep-out and clear-box
settings varied), most of them at the counter flops, where two branches
reached pins of one OA332x1 cell and line ends of held wires stood beside
the pins.

metal-04: branches from the nearest wire
----------------------------------------

A branch starts instead on the M2 or M3 piece of its net's 1.2 wiring
nearest to the spare, at least 72 nm long, which becomes a pin of the
temporary net (``flow/metal_prepare.py``). Three runs ended with 34 to 36
violations, line-end faults at the ends of the start pieces beside held
neighbours; a run without any keep-out still ended with 27.

metal-05: pins for seven nets, cleared margins
----------------------------------------------

Seven nets whose wire start had line-end faults start on their nearest pin
again (``METAL_PIN_TAPS``), and the boxes around the cells and wires that
the fix joins, kept free of keep-outs, grew from 0.27 um to 1.0 um. The
route ended with 14 to 29 violations.

metal-06: rip-up rounds
-----------------------

The router settles on a few spots that it cannot clear by moving the wires
around them. After the detailed route, each fix net that still has a
violation, and each fix net that shares a cell with one, loses its wire and
is routed again with the rest in place, for at most 8 rounds. Five runs
ended with 1, 1, 1, 1 and 6 violations, all on ``_000677_``
(``FRAMING_ERRORS`` bit 9 into ``spare_c17_or4_1`` B) and once on
``_000672_`` beside it. The one left was an open at the branch start, the
126 nm M3 piece above the flop's ``QN`` pin between two vias, with held
wiring of its own net at both ends and below it. A run without keep-outs
had not failed on this net.

metal-07: other starts for ``_000677_``
---------------------------------------

Three runs side by side: the branch from the net's pin nearest the spare,
from the flop's ``QN`` pin (the driver), and from the nearest pins of both
``_000677_`` and ``_000672_``. The driver start ended after the rip-up
rounds with 6 violations, 3 on ``_000677_`` against the ``VDD`` rail and a
neighbouring net on M1. The two pin starts were still at 12 to 21
violations in the first detailed route after 9 minutes, and were stopped.

metal-08: the longest wire as the start
---------------------------------------

``_000677_`` starts on its longest M2 or M3 piece instead
(``METAL_LONG_TAPS``, ``--long-tap``): the 2.8 um M3 wire at x = 90.765 um
that runs down to ``eco_071866_``, which the router can reach from any M2
track that crosses it. The first detailed route left 1 violation on
``_000672_``; the rip-up rounds ended with::

   round 1: 1 violations on 1 nets (_000672_)
   round 2: 1 violations on 1 nets (_000672_)
   round 3: 8 violations on 8 nets (_034957_ _000672_ _000703_ _000708_ _000709_ _000710_ _000719_ _000726_)
   Router violations: 0
   Routed nets without wire: 0

in 271 s on 4 threads. The detailed route gives other results at other
thread counts, so the step runs on 4 (``METAL_ROUTE_THREADS``), as this
run did.

metal-09: the stage from the plan to the final step
---------------------------------------------------

``make metal-flow`` on commit ``a2d5ca9`` ran the plan (the patch equals
``metal/counter_fix.json``), the guard list (3,798 nets, 187 on crossing
paths) and the route, which repeated metal-08 iteration by iteration and
ended the same way; the splice then reported::

   Fix splice: 101 nets (24 new, 64 branched, 2 cut, 11 tie)
   Opens and shorts checked: 10767 new shapes against 463351 shapes of other nets and pins
   Opens and shorts: 0

The final step failed on the fix paths. On commit ``1560f29``, which adds
the bound and a line for each counter, it reports (flow's parasitics)::

   Fix paths inside clk, worst setup at ss with the fix's wires at zero length: -18.63 ps
   Fix paths inside clk, worst setup at ss: -218.83 ps (bar +100.0)
     through the FRAMING_ERRORS fix: -218.83 ps, u_control.framing_errors[27]$_SDFFE_PP0P_/QN to u_control.framing_errors[31]$_SDFFE_PP0P_/D
     through the CONFIG_ERRORS fix: +92.72 ps, u_control.config_errors[22]$_SDFFE_PP0P_/QN to u_control.config_errors[7]$_SDFFE_PP0P_/D
   CONFIG_ERRORS enable, axi_clk to clk setup at ss: +58.96 ps (bar +27.8)
   Worst axi_clk to clk setup at ss: +16.92 ps
   Worst clk to axi_clk setup at ss: +110.17 ps
   FAILED: a fix path inside clk has -218.832763 ps of setup

The path runs from a ``FRAMING_ERRORS`` flop's ``QN`` through its group
OR4x1, the half's OR4x1, the OR2x2 and the enable AND2x2 into the cut net
``_017346_``, which is the carry-in of the counter's increment, and then
through 18 gates of the increment into bit 31. In 1.2 the enable arrives at
559.5 ps at SS (157 ps after its flop's clock) and that path has +109.9 ps
(a one-off timing session on the 1.2 final database and parasitics). Here
the enable gate's output arrives at 870.0 ps. The ``QN`` pins drive branch
wires to spares up to 37.8 um away (``framing_errors[27]``'s ``QN`` drives
14.1 fF and takes 190 ps, against 7.4 fF and 145 ps in 1.2), and the
detect tree's own wires add as much again. The bound, which times the same
netlist with 1.2's parasitics, leaves out every wire of the fix and still
misses by 18.6 ps. The specification's section Saturating error counters
explains why no routing of this patch, and no other cut point of the
generator, can meet the bar. The ``CONFIG_ERRORS`` fix meets setup but
misses the +100 ps bar by 7.3 ps; its enable drives 19 loads from the
OR2x2.

The crossing paths held: worst ``axi_clk`` to ``clk`` setup at SS is
+16.92 ps against 1.2's +16.96 ps on the same parasitics (a one-off
session on both final databases), hold at FF +34.43 against +34.44 ps,
and ``clk`` to ``axi_clk`` is unchanged at +110.17 ps setup and +15.15 ps
hold. The ``CONFIG_ERRORS`` enable path has +117.2 ps in 1.2 and +59.0 ps
in 1.2.1.

Probe of the rest: the final step by hand
-----------------------------------------

To see what else the fix gives, the final step was run by hand in a folder
outside the build tree with its bars reported but not enforced, and the
GDS streamed from its DEF. Nothing of this run is a result of the flow.

* The gate-level case (``make metal-counter-case`` with the probe's
  netlist) passed::

     FRAMING_ERRORS: fffffffd loaded, 5 errors, stops at ffffffff
     CONFIG_ERRORS: fffffffc loaded, 5 errors, stops at ffffffff
     COUNTER CASE PASS: FRAMING_ERRORS and CONFIG_ERRORS stop at ffffffff

* signoff-metal-probe-01: the sign-off of ``mmoe_tower_metal``, with a
  copy of its configuration naming the probe's DEF and GDS, ran every
  group but lock, design, bench, coverage and mutants (run before on the
  1.2.1 RTL) and the record, with 8 jobs, in 33 minutes::

     SIGNOFF FAIL mmoe_tower_metal (not signed off): 20 passed; failed: routing, slack, goals; not run: lock, design, bench, coverage, mutants, antenna, parasitics, rebuilt, levels, faults, record

  Frozen passed with every item at 0 changes (ports, pins, pin order,
  outline, base layers, clock tree, M4 to M9 and V3 to V8), and equiv,
  rtl, lvs, drc, gatesim, power (59.27 mW at TT, as 1.2), ir (2.24% VDD,
  2.57% VSS), crossings, clocks and the rest passed. The goals on cells
  added, removed, resized and moved read 0 and nets rerouted 101 of 101;
  the goals group stopped on the two bench figures, which a run without
  the bench group does not measure. Slack failed on the same path as the
  final step, -186.3 ps at SS (12 endpoints, 820 ps in all); hold was
  +8.5 ps. Routing failed on one item the stage had not seen::

     fail rules/Cut_Short/V2: 1 in .../routing/violations.txt: _000672_ at 86.121 83.817 um

  a V2 cut of the branch of ``_000672_`` against a V2 cut of its own held
  1.2 wiring, at the end of the branch's start piece. The route step
  counts every violation between a branch and its own held wiring as one
  net after the splice; that holds for metal, not for two cuts of one net
  closer than the cut spacing, which the step must count as a fault.

metal-10: FRAMING_ERRORS held at its D pins
-------------------------------------------

Since no cut in the enable can meet setup, the plan now holds
``FRAMING_ERRORS`` at its D pins (``scripts/spare_fix_plan.py
--hold-at-d``, commit ``280ab15``): an OR4x1 takes the enable's low form
(``_007907_``, the input of the enable's inverter), the two halves' "not
full" and the reset ``_007885_``, four INVx1 give "hold" to eight bits each,
and an OR2x2 or AO21x1 at each flop ORs "hold" into the bit's D net, which
is cut at its driver. The hold gates take the nearest unused OR2x2 or
AO21x1 from bit 31 down, after the detect trees and the ``CONFIG_ERRORS``
gates have their spares. The patch has 59 spares (21 OR4x1, 17 AO21x1,
16 OR2x2, 4 INVx1, 1 NOR2x1) and 175 nets (59 new, 66 branched, 33 cut,
17 tie). The plan's simulation passes, and so does the gate-level case on
the 1.2 netlist with this patch connected (``make
metal-counter-case-plan``). That case first read the build's copy of the
previous patch, so the pass that commit ``280ab15`` names was of the enable
plan; it now reads the committed patch, and passed again with this one.

The patch's timing with 1.2's parasitics, in which the fix's wires have no
length (a one-off session on the patched netlist): the fix paths' worst
setup at SS is +72.7 ps, into bit 31 from ``framing_errors[4]``, where
1.2 has +101.3 ps; bits 28 to 30 have +110.8 to +120.0 ps. The AO21x1 on
bit 31's D takes 23 ps of the 28.6 ps. So this structure can meet setup,
though not the +100 ps bar, which 1.2's own path into bit 31 leaves no
room for.

The route does not close. ``make metal-route`` on commit ``b1c191c``
ended the global route with 3 tracks of overflow (1 and 3 in the runs
below) and the detailed route
with 1,353 violations, which the rip-up rounds did not move. Two runs by
hand on 4 threads: without the keep-outs of the guarded nets 1,242 to
1,281 after the rounds, and with no keep-out at all 106 to 176, ending at
169. The violations lie on M2 and M3 between x = 80 and 100 um and
y = 70 and 90 um, among the counter flops, on the nets of the low
``CONFIG_ERRORS`` and ``FRAMING_ERRORS`` bits and the new D nets: each
hold gate adds two wires between a flop column and a spare (the old D
driver to the gate, the gate to the D pin), 64 in all, where the enable
plan needed none, and the nearest free OR2x2 and AO21x1 of the low bits
lie 40 to 51 um away.

metal-11: hold gates nearer the flops
-------------------------------------

The nearest free OR2x2 and AO21x1 of the low ``FRAMING_ERRORS`` bits lay
40 to 51 um away, and their wires crossed the counter column twice each.
A hold gate may now also take an XOR2x1, since the old D of every bit is 0
while "hold" is high (the increment wraps from all ones), or an OR4x1 that
the detect trees leave (commit ``42a30a8``); the plan simulates each gate's
own function. The patch has 59 spares in 13 clusters (23 OR4x1, 12 AO21x1,
10 XOR2x1, 9 OR2x2, 4 INVx1, 1 NOR2x1) and 171 nets, the hold gates lie
at most 31.9 um from their flops, 612 um in all, and the gate-level case on
the patched 1.2 netlist passes. With 1.2's parasitics and no fix wiring
the worst fix path is +72.5 ps, into bit 31.

The route still does not close. ``make metal-route`` ended with 3 tracks
of global-route overflow and 1,296 to 1,304 violations through the rip-up
rounds. By hand on 4 threads: with no keep-out at all, 1 track of overflow
and 88 to 145 violations through the rounds, ending at 100 on 32 to 49
nets, again at the low counter bits; with only the keep-outs beside clock
wires and crossing nets, 2 tracks of overflow and 95 to 188 violations
through the rounds, ending at 142. The global route alone overflows with
no keep-out, so the fix's wires do not fit on M1 to M3 among the counter
flops as planned.

The enable ``_017346_`` has three loads, and a trace of their fan-out in
the 1.2 netlist (a one-off script on the plan's netlist reader) shows that
they split the bits: the AND2x2 ``_059013_`` reaches bits 1 to 8 only, the
AO33x2 ``_066974_`` bit 0 only, and the inverter ``rebuffer655``, which
starts the carry chain, bits 0 and 9 to 31. Through the enable, bits 1
to 4 have 450 to 539 ps of setup in 1.2 and bits 5 to 8 have 288 to
363 ps, against the 311 ps that the first plan's routed detect tree and
enable gate added to the enable (870.0 ps against 559.5 ps, run metal-09).
An enable gate that drove only ``_059013_`` and ``_066974_`` could hold
bits 1 to 4, and bits 5 to 8 with a faster tree, leaving hold gates at the
D pins of the other bits. It would take at most 16 of the 64 new wires
away, those of bits 1 to 8 among the crowded low bits, and it needs a cut
at load pins, which the patch and the route step do not carry yet.

Also not tried: cutting each D net in the middle of its 1.2 wire, so that
both ends start on 1.2's own pin stacks instead of new pin accesses among
the flops; holding only the low bits at their D pins and cutting the
increment's carry late for the upper bits, which leaves the crowded low
bits as they are; and wiring on M4 with V3, which the frozen layers bar.

metal-12: the hold plan with M4 (a probe, not an allowed layout)
----------------------------------------------------------------

To size the option of wiring on M4, the route step of metal-11 ran by hand
with M1 to M4 as its layers and every keep-out of the make run, on 4
threads, in about 25 minutes. The global route ended with 1 track of
overflow, against 3 on M1 to M3, and the detailed route went through the
rip-up rounds at 15 to 77 violations, ending at 31 on 9 to 18 nets, most of
them the ``QN`` nets of the low counter bits (``_000673_``, ``_000677_``,
``_000702_``) and ``_007907_``. The frozen layers bar M4 and V3, so this is
no layout of 1.2.1; it shows that the hold plan's wires nearly fit with one
more layer, where on M1 to M3 they end at 1,300 violations with the same
keep-outs.

metal-13: cuts of the increment nearer the D pins
-------------------------------------------------

The build was made anew from the committed files (the 1.2 final DEF and the
plan of ``metal/counter_fix.json`` came out as before). A one-off timing
session on the 1.2 final database and parasitics gave, for every net of the
``FRAMING_ERRORS`` D logic that holds some bits when forced (45 nets, found
with the plan's own simulator), its arrival and the slack through it at SS.
The carry chain into bits 9 to 31 has +101.3 ps along its length, and its
nets arrive from 591 ps (into bit 9) to 1,093 ps (into bit 31); the detect
tree's "hold" arrives at about 750 to 850 ps with no wire. A cut whose
carry arrives after "hold" costs that path only its gate, so the plan's
generator now takes cuts of the increment (``--cut``): the bits that they
hold lose their D pin gates.

``make metal-flow`` with cuts at ``_017616_`` (bits 2 to 8) and
``_026077_`` (bits 20 to 31) and gates at the D pins of bits 0, 1 and 9 to
19 (41 spares, 134 nets; not committed) ended the global route with the
congestion table at 0 (the router's own overflow line: 2 tracks) and the
detailed route at 111 violations after the rip-up rounds, against about
1,300 for the D pin plan with the same keep-outs.

metal-14: variants of the cuts, and a fault of the plan's simulation
--------------------------------------------------------------------

Three variants ran side by side by hand, in folders outside the build tree
with the step's scripts and 4 threads each:

==============================================  ==========  ==========  ===========
Cuts (gates at the D pins of the other bits)    Spares      Nets        Violations
==============================================  ==========  ==========  ===========
``_017616_``, ``_026077_@high`` (0, 1, 9-19)    41          134         183
``_017616_``, ``_026067_@high`` (0, 1, 9-15)    37          126         99
``_017615_``, ``_026067_@high`` (0, 9-15)       35          123         80
==============================================  ==========  ==========  ===========

``@high`` gates the cut with the detect of bits 31:16 alone, which arrives
a level earlier; a carry into bit 16 or above is active only while every
bit below it is one. The gate-level case of the second variant, on the
patched 1.2 netlist, failed (``FRAMING_ERRORS`` read ffff8001 after five
errors from fffffffd) though the plan's simulation had passed: the cut at
``_017616_`` stops the carry of bits 10 and 13 at all ones without holding
them, and their XOR2x1 hold gates rely on an old D of 0; the simulation had
fed each hold gate the old D of the unmodified netlist. The simulation now
feeds it the old D as the cuts leave it, and a bit whose D logic takes a
cut net gets no XOR2x1 (commit ``98b34c2``, with self-test cases that fail
on each fault). The third variant was committed.

On the third variant, the route without the keep-outs of the guarded nets
(crossing nets and clock wires kept) ended at 113 violations, so those
keep-outs are not the cause; a probe with M4 and V3 as well, which the
frozen layers bar, ended at 14 after 34 minutes.

metal-15: the carry into bit 16 as the low half's detect
--------------------------------------------------------

The remaining violations lay at the low bits of both counters, on the
branches of their ``QN`` nets and the new wires of the hold gates. With a
cut at ``_026067_`` (the carry into bit 16, @carry), the cut's driver side
stands for the enable and bits 15:0 all ones in "hold", so bits 15:0 of
``FRAMING_ERRORS`` need no detect tree and their ``QN`` nets no branch.
With cuts at ``_026043_`` (bits 4 to 8) and ``_026067_@carry`` and gates at
the D pins of bits 0 to 3 and 9 to 15 the patch has 35 spares and 107 nets;
the gate-level case on the patched 1.2 netlist passes, and with 1.2's
parasitics and no fix wiring the worst fix path is +59.8 ps (into bit 31)
and the cut into bit 4 leaves +134.4 ps. The route, by hand as above,
ended at 56 violations (36 in the last rip-up round) on 14 to 29 nets
(commit ``463531b``).

metal-16: starts of the new wires
---------------------------------

Three more by hand, none better than metal-15:

* without the seven pin starts of ``METAL_PIN_TAPS`` (made for the enable
  plan in metal-05): 61;
* a cut at ``_017618_`` (bits 3 to 8) instead of ``_026043_``, gates at the
  D pins of bits 0 to 2 and 9 to 15: 51, and 65 without the pin starts; its
  cut paths have +94.6 ps with no fix wiring, against +134.4 ps;
* with a one-off change of the prepare step (not kept) that ends each cut
  net's new wire on the M2 or M3 wire left at its load, as a branch starts
  on its net's wire, instead of on the load pin: 63 for metal-15's patch
  (33 in the first rip-up round) and 70 for the ``_017618_`` variant.

The routes end between 50 and 70 violations whatever the starts, most of
them shorts and end-of-line faults between the new wires of the hold gates
of bits 9 to 15 and 0 to 3, the branches of ``CONFIG_ERRORS`` bits 0 to 4
and 21 to 30 and the ``CONFIG_ERRORS`` enable's cut, between x = 88 and
96 um and y = 75 and 86 um. The rip-up rounds do not converge there: their
counts go up and down by 20 from round to round.

metal-17: the stage on the committed patch
------------------------------------------

``make metal-flow`` on commit ``463531b`` ran the plan (the patch equals
``metal/counter_fix.json``), the guard list (3,798 nets, 187 on crossing
paths) and the route, which repeated metal-15 round by round (72, 70, 65,
85, 73, 57, 62 and 36 violations) and failed with 56, in 9 minutes. The
congestion table of its global route shows no overflow, which the step's
overflow check reads; the router's own line for the last iteration reports
1 track, and the overflow column of the run table gives that line for
these runs.

metal-18: CONFIG_ERRORS's own detect of bits 15:0
-------------------------------------------------

A one-off search of each counter's logic for nets that depend on the
``QN`` nets of some of its bits alone and are the AND or NAND of their true
values (the plan's simulator, 64 patterns of mostly ones) found, in
``CONFIG_ERRORS``'s increment, products of bits 0 to 2, 0 to 5, 0 to 7, 0
to 10, 0 to 12, 0 to 13, 0 to 15, 0 to 18, 0 to 19, 0 to 23 and 0 to 26;
in ``FRAMING_ERRORS``'s, nothing of more than five bits. The product of
bits 0 to 15, ``_027503_`` (an OR3x1, low while they are all ones), arrives
at 781.7 ps at SS in 1.2 with +128.0 ps, earlier than the enable
(861.8 ps); the wider ones arrive after it (911.9 ps for bits 0 to 23). The
plan's generator takes it as the detect of bits 15:0 (``--low-detect``),
which drops 16 branches and five OR4x1 (commit ``116dd09``). With 1.2's
parasitics and no fix wiring, "full" arrives at 806.5 ps and the
``CONFIG_ERRORS`` fix inside ``clk`` keeps +144.1 ps.

Routes by hand as before:

================================================  ======  =====  ==========
Patch                                             Spares  Nets   Violations
================================================  ======  =====  ==========
cuts ``_026043_``, ``_026067_@carry``             30      85     45
the same, with the cut-net wire ends of metal-16  30      85     40
the same, hold gates placed for the least total   30      85     78
wire instead of from bit 15 down
cuts ``_017618_``, ``_026067_@carry``             29      83     21
================================================  ======  =====  ==========

The last, with gates at the D pins of bits 0 to 2 and 9 to 15, went
through the rip-up rounds at 29, 26, 35, 41, 20, 19, 20 and 17 violations
on 11 to 19 nets and was committed (``dcaf2f7``). Its 21 violations lie on
the D nets of bits 9 and 10 and their new wires (shorts and end-of-line
faults against held wires of other nets and a clock wire at x = 90.4 to
91.9 um, y = 79.0 to 83.6 um), between the new wires of bits 0 and 2 and
the cut into bit 3 at (88.0, 85.1) um, and one corner of a branch of
``CONFIG_ERRORS`` bit 25 against ``VSS``.

Two more by hand on the committed patch's plan: with the cut-net wire ends
of metal-16, 36 violations; with a one-off copy of the generator (not
kept) that gives the hold gates of bits 9 and 10 the first choice of
spares, 19 violations on 8 nets, the same spots as before. Neither is a
change worth keeping on that evidence.

metal-19: the stage on the current patch
----------------------------------------

``make metal-flow`` on commit ``dcaf2f7`` repeated the last route of
metal-18 round by round (29, 26, 35, 41, 20, 19, 20 and 17 violations) and
failed with 21, in 24 minutes; its rip-up rounds take longer than those of
the larger patches because each starts from fewer nets with more
violations left around them.

metal-20: the AXI request at the first edge of an AXI reset, by hand
--------------------------------------------------------------------

Release 1.2.1's RTL now clears ``u_axi.req_valid`` by the port
``s_axi_aresetn`` or its registered copy (commit ``8aab1cc``), after the
bench tests ``axi_reset_scale`` and ``axi_reset_window`` saw
``CONFIG_ERRORS`` grow by 2 on one refused write. In the 1.2 netlist the
flop's D pin is driven by the AND3x1 ``_079165_``, whose input B reads
``net643``, the registered reset after ``rebuffer643``. The AND2x2
``_058922_`` already gives the AND of ``net643`` and ``net3401`` (the
port after its input buffer) on ``_017524_``, which clears the response
flops. The patch moves that input onto ``_017524_``
(``METAL_MOVE_PIN``): no cell, one branch, and ``net643`` loses only its
via onto the pin (a detached net, whose M2 wire over the pin stays).

The pin move alone, as a two-net patch routed by the stage's own scripts
in a scratch folder (one-off, 4 threads):

* global route without overflow, detailed route with 0 violations: one
  branch, 3 um of M2 and 6 um of M3 with 5 vias, from ``_017524_``'s M2
  wire at (93.65, 155.36) um to the pin at (91.21, 148.50) um;
* the splice: 0 opens and shorts in 25 new shapes against 1,080 shapes of
  other nets and pins;
* the splice's new check, seen to fail once: given a cut file in which
  ``net643`` keeps its via, it reports "detached net net643 still touches
  _079165_/B, which left it" and writes no layout.

Timing before and after, each on the flow's own extraction of the whole
layout (one-off sessions, ``func`` mode):

===========================================  ====================  ====================
Path                                         1.2                   Pin move
===========================================  ====================  ====================
``req_valid`` D, setup at SS                 +407.19 ps            +407.18 ps
``req_valid`` D, hold at FF                  +50.97 ps             +50.97 ps
AXI4-Lite in (``s_axi_aresetn``), setup SS   +515.31 ps            +507.25 ps
AXI4-Lite in, hold at FF                     +10.68 ps             +10.68 ps
``axi_clk`` to ``clk``, setup SS / hold FF   +16.96 / +34.44 ps    +16.96 / +34.44 ps
``clk`` to ``axi_clk``, setup SS / hold FF   +227.32 / +15.15 ps   +227.32 / +15.15 ps
Through ``net643``, hold at FF               +92.39 ps             +91.26 ps
===========================================  ====================  ====================

The branch and its pin load ``_058922_``, which lies on the port's worst
path, into ``s_axi_rdata[30]``, so the AXI4-Lite input setup slack falls by
8.1 ps, with 507 ps left, where 1.2.1's bar is 0.5 ps from 1.2's. No other
net carries the AND of the port and its registered copy, and a spare gate
would have to tap the same port tree, so the item is listed as open
(``signoff/pending``).

metal-21: the stage on the patch with the pin move
--------------------------------------------------

``make metal-flow`` with the pin move in the patch (29 spares, 85 nets:
29 new, 35 branched, 13 cut, 1 detached and 7 tie) routed 84 nets, the
detached ``net643`` being held as it is. The rip-up rounds went 29, 31,
21, 20, 18, 19, 22 and 24 violations on 9 to 17 nets, and the step failed
with 19, in 41 minutes beside other runs on the machine::

   Fix route: 84 nets routed on M1 to M3, 60928 nets held
   Rip-up rounds: 8
   Router violations: 19

Every one of them lies on ``FRAMING_ERRORS``'s fix, at the same spots as
in metal-18 and metal-19: the D nets of bits 0 to 2, 9 and 10 and their
new wires, the cut into bit 3 (``_017618_``) and the QN nets ``_000725_``
and ``_000726_``. The branch of ``_017524_`` meets only its own held 1.2
wiring, which is one net after the splice. One more net changes the
router's order of work, so the counters' violations move a little (21
without the pin move), and 1.2.1 still has no layout.

signoff-metal-ci-01: the sign-off groups on the 1.2.1 RTL
---------------------------------------------------------

``make metal-signoff-ci`` on commit ``f45d3ee`` (sign-off 1.6d, 4 jobs,
6 min 38 s) runs the groups of ``mmoe_tower_metal`` that need no layout::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  bench        14 of 14 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 396 s

Coverage is 100% of 742 lines and of 344 branches. The mutant run caught
27 of 30 (90%, bar 85%; 3 proved equivalent, 2 set aside) and 19 of 20 of
the control mutants (95%, bar 70%). Both AXI reset tests pass, each with
``CONFIG_ERRORS 0 before, 0 after``. An earlier run of the same groups on
commit ``3d58668`` passed as well (27 of 30 and 18 of 20 caught).

``make metal-reset-unmended`` builds the copy without the request mend
(18 patches) and requires both tests to fail with ``CONFIG_ERRORS grew by
2``; it passes. Seen to fail once: the same loop on a copy with the mend
(19 patches) stops at ``axi_reset_scale``, which passes there.
