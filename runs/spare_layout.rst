Release 1.2: spare stage on the 1.1 layout
==========================================

Runs spare-01 to spare-13 built the spare stage on the final 1.1 database
(``make spare-flow``). The plan reads the 1.1 final DEF, and each later step
saves its own database. From the plan to the access report a run takes about
3 minutes on 8 threads, 1 min 45 s of it in the pin access session. Slack is
on the flow's own parasitics.

spare-01: every grid site, no pruning
-------------------------------------

The first plan put a cluster on every 20 um grid site with room and on the
centre of every 10 um tile of ``u_control`` and ``u_axi`` (26 and 10 tiles).
It came to 88 clusters and 1,548 cells (168 um2, 2.1% of the 1.1 cell area),
well over the plan's 65 clusters, and still left 2,592 cells with no spare of
each type within reach. They lie in the channels between the weight macros,
where the grid sites fall on a macro and get no cluster.

Fix: a cell that no cluster reaches now gets a cluster centred on it, and the
plan then drops every cluster that no cell needs for its coverage, those
outside ``u_control`` first, as long as 24 OR4x1, 24 AND4x1, 6 OR2x2 and 6
AND2x2 stay within 30 um of the error counters (the specification's 20, 20,
4 and 4 with a margin).

======================  ========  ========
Plan                    spare-01  spare-02
======================  ========  ========
Clusters                88        65
Added for coverage      0         7
Cells                   1,548     1,145
Cells out of reach      2,592     0
======================  ========  ========

spare-02: spare shapes on the 1.1 wiring
----------------------------------------

The first tie route ended with 72 violations on M2, 51 of them shorts::

   Violations left: 51 Short on M2, 10 Lef58EolKeepOut on M2, 6 Lef58SpacingEndOfLine on M2,
   4 Corner Spacing on M2, 1 Metal Spacing on M2.

Each lay between a 1.1 wire and an SDFHx1 or XOR2x1 spare, whose LEF carry
pins and obstructions on M2 (the flop has four M2 obstructions up to 1.3 um
long). The plan had checked only that each pin had a free access point.

Fix: a cell's own M1 and M2 shapes must keep clear of the 1.1 wiring, by
the spacing across a track and by the end-of-line keep-out of 54 nm along
it.

spare-03: wire ends beside a flop
---------------------------------

Six violations were left, three corner spacing and three end of line, at
three SDFHx1 spares where a 1.1 wire on the next M2 track ended beside one
of the flop's obstructions.

Fix: a place is refused when a wire one track over ends within 54 nm of a
cell's M2 shape. spare-04 then routed the 65 tie nets with no violation.

spare-04: pin access
--------------------

The router of the layout flow finds its ways into pins while it routes and
keeps no access points, so every one of the 3,905 spare pins read as having
none. The pin access step now runs in a session of OpenROAD of its own, on
the final DEF with the wires taken off (tools notes). Its first run found an
access point for every input and none for the 1,080 open outputs, because
the router looks only at pins on a net. Each open output now gets a net of
its own in that session, and every pin has an access point::

   Spare pins: 3905, without an access point: 0

On the whole block the session ran for over 9 minutes. With only the cells
of the 5 um tiles around each spare kept it took 4 min 56 s, and with those
within about 2 um it takes 1 min 45 s.

spare-05: rings on tie nets
---------------------------

The router's wiring check counted 26 faults, all rings on tie nets where the
router reached one pin twice (``Loop spare_c6_tie M1 (85.365, 26.919)``). A
ring on a tie net carries no signal, so the final step counts them apart and
fails on any other fault::

   Wiring faults (router's check): 26
   Rings on tie nets among them: 26

spare-06: tie wires beside clock wires (signoff-spare-01)
---------------------------------------------------------

The whole sign-off of spare-05 passed every check, but its worst setup slack
was +8.7 ps against 1.1's +9.9 ps, outside the 0.5 ps that 1.2 may move. The
path is 1.1's own worst, ``sample_in_valid`` into the sample-in clock gate,
whose input delay counts from the latest register clock arrival. In 1.1 that
is ``u_task_output.half[0][8]`` at 388.9 ps. In spare-05 a tie wire ran on
the track next to the leaf net ``clknet_leaf_5__009108_``, and the register
``g_group[4].u_group.g_lane[2].u_lane.accumulator[9]`` on it arrived at
390.1 ps, 1.2 ps later, which moved the port's budget by as much. Tie wires
ran beside 773 of 1.1's nets, 36 of them clock nets, for 318 um.

The router's own extraction had shown no change, so this was seen only at
sign-off.

Fix: the tie nets get a spacing rule of one free track, and the free tracks
beside the held clock wires near the clusters are blocked by keep-outs in
the scratch session (``flow/spare_keepout.py``). The router keeps the
spacing rule only between the nets that it routes, so the rule alone still
left tie wires beside 27 clock nets. The plan counts each clock wire a track
wider, so that no spare pin needs the tracks beside it. Held wires that end
next to a keep-out break a spacing rule in that session only (152 such
markers), and the step counts them apart, since the keep-outs never leave
it. In spare-07 no tie wire runs beside a clock wire, and tie wires still
run beside 627 other nets for 222 um.

signoff-spare-02: the sign-off of spare-07
------------------------------------------

The whole sign-off of spare-07 (``make spare-signoff`` with ``--record``)
again passed every check::

   SIGNOFF PASS mmoe_tower_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Hold at FF is +8.169 ps, as in 1.1, the mean ``clk`` arrival at SS is
364.243 ps against 1.1's 364.239 ps, and power is 59.27 mW, as in 1.1. The
worst setup slack is +7.7 ps, still outside 0.5 ps of 1.1's +9.9 ps. It is
the same path, and the clock arrivals and clock net loads on it are those of
1.1 to 0.01 ps (a timing session on both netlists with their sign-off
parasitics). What moved is the reference pin of the port's budget: the
constraints take the register whose clock arrival lies nearest the mean,
and the 0.004 ps shift of the mean chose
``g_group[1].u_group.g_lane[1].u_lane.accumulator[12]`` (391.1 ps at SS)
where 1.1 has ``u_task_output.half[0][8]`` (388.9 ps). This is open: the
mean must come out exactly as in 1.1, or the target's reading of this
budget settled.

The reference register, read in both layouts
--------------------------------------------

A timing session at SS on each layout's final database and sign-off
parasitics, with the constraints read as the sign-off reads them, listed
every ``clk`` register's clock arrival (midway between early and late) and
its distance from the mean, as the constraints' helper ranks them. The
mean is 364.2386 ps in 1.1 and 364.2428 ps in 1.2 (8,109 registers in
both). The registers nearest it lie within 0.0002 ps of it and of each
other:

=====  ============================================================  ================
Rank   1.1                                                           distance, ps
=====  ============================================================  ================
1      ``u_task_output.half[0][8]``                                  0.00021
2      ``u_softmax.g_task[1].u_task.reciprocal[10]``                 0.00059
3      ``g_group[4].u_group.g_lane[2].u_lane.accumulator[11]``       0.00065
=====  ============================================================  ================

=====  ============================================================  ================
Rank   1.2                                                           distance, ps
=====  ============================================================  ================
1      ``g_group[1].u_group.g_lane[1].u_lane.accumulator[12]``       0.00008
2      ``g_group[4].u_group.g_lane[2].u_lane.feature[2]``            0.00015
3      ``u_softmax.g_task[3].u_task.maximum[4]``                     0.00019
=====  ============================================================  ================

The choice is made on the midpoint, but setup counts from the late arrival,
and the late arrivals of such registers differ by a few ps (388.9 ps for
1.1's and 391.1 ps for 1.2's at SS). For ``axi_clk`` both layouts take
``u_axi.s_axi_rdata[25]``. Keeping 1.1's choice would need every clock
arrival within about 0.0001 ps of 1.1's, that is clock nets whose extracted
capacitance does not change at all. Comparing the two sign-off SPEF files,
124 clock nets gain 0.01 to 0.04 fF, most of them through coupling to a tie
net that runs one or more tracks away or on the layer above or below; the
extraction looks up to ten tracks aside and five layers up and down, and
with one register for every 3.8 um2 of the core no cluster site lies that
far from every clock wire. The item is listed as pending with a ``tool:``
reason, since the sign-off's helper moves a budget by 2.2 ps on a 0.004 ps
shift of the mean.

signoff-spare-04: the whole sign-off of spare-07 ran again under the
release bars once the machine's sign-off command had been updated (version
1.6d), to try the ``tool:`` item again. It passed as before (``SIGNOFF PASS
mmoe_tower_spare: 30 passed``) with the same figures, setup +7.718 ps at SS
and hold +8.169 ps at FF, and its constraints took the same register,
``g_group[1].u_group.g_lane[1].u_lane.accumulator[12]``, as the reference
of the ``clk`` port budgets. The item stays open.
``make spare-check-slack`` ran again on commit ``ad68355`` under the same
sign-off command (1.6d), whose helper still takes the register nearest the
mean: the same 7 of 58 comparisons failed, setup at SS +8.7 ps against
1.1's +9.9 ps, and the item stays open.

Stand-in: the path reports now name the register each budget counts from
(``REFERENCE`` lines), and ``flow/lib/paths.tcl`` can take another report's
registers, through a copy of the constraints that names them, kept beside
the report. ``make spare-check-paths`` times 1.2 with 1.1's registers and
holds it to 1.1 with ``--same-reference``; ``make spare-check-slack`` keeps
the comparison at each layout's own registers, which fails:

=========================  =============  ======  ======  ===========
Interface (func)           check          1.1     1.2     1.2, 1.1's
                                                          registers
=========================  =============  ======  ======  ===========
``sample_in_data_valid``   setup SS       9.9     7.7     9.9
``sample_in_ready``        setup SS       141.1   143.2   141.0
``task_out``               setup SS       262.5   264.6   262.4
``task_out_ready``         setup SS       210.5   208.3   210.5
``axi_in``                 setup SS       519.4   518.9   518.9
``clk_to_axi_clk``         setup SS       234.1   232.0   234.1
``clk_to_axi_clk``         hold FF        14.9    14.7    14.9
worst path                 setup SS       9.9114  7.7180  9.9106
=========================  =============  ======  ======  ===========

With 1.1's registers one comparison of 58 still fails: the worst setup path
of shift mode, from ``s_axi_aresetn`` into ``u_axi.s_axi_rdata[13]``, is
0.5347 ps slower (+4576.8623 against +4577.3970 ps), and ``axi_in`` setup
reads 0.5 ps less in both modes. On that path the nets ``net3401`` (the
input buffer's output) and ``_017524_`` gain 0.040 and 0.062 fF, all of it
coupling to the tie net of cluster ``spare_c20`` in a ``u_axi`` tile. It is
listed as a miss; moving that cluster's tie wire was not tried.

The hand-off views
------------------

The first ``make spare-handoff-check`` stopped at the scan chain file,
whose writer failed the 65 spare flops as flops on no chain. It now leaves
them off as the scan shift simulation does. The abstract then failed the
pin comparison with 1.0 on order alone: the 1.2 database, read from DEF,
holds ``VDD`` and ``VSS`` first, and the tool's abstract follows that order.
The project's writer now puts the supply pins after the signal pins in
every release; the 1.0 and 1.1 abstracts came out byte-identical. The
comparison of the timing views with 1.1's then ran: clock insertion delays
equal to 0.01 ps, and 760 of 259,205 table values more than 0.5 ps apart,
all on the arcs of ``s_axi_aresetn`` (+0.56 ps, the path above, on the
flow's parasitics) and the ``axi_clk`` minimum period (+1.39 ps, 649.63
against 648.24 ps). The worst ``axi_clk`` register-to-register path and the
worst path out of ``axi_clk`` registers moved by 0.03 ps only, so the path
behind the minimum-period figure was not found. This is listed as a miss.

spare-08 to spare-12: the tie wire of cluster c20
-------------------------------------------------

In spare-07 the tie net of cluster ``spare_c20`` ran on M2 at y = 156.411
um from x = 96.957 to 97.929 um, on the track between ``net3401`` (y =
156.375 um) and ``_017524_`` (y = 156.447 um), both on the input path from
``s_axi_aresetn``. Three of the cluster's pins lay under that stretch, and
the two nets took their other tracks. Runs spare-08 to spare-12 tried to
keep it off, each from the placed database of spare-07 in a scratch build
(tie route step alone unless noted):

spare-08
   Keep-outs on the free tracks beside every held M2 and M3 wire within
   3 um of a cluster (114,140 keep-outs). The global route ended with 33
   gcells over, each where the keep-outs left no track (capacity 0). With
   keep-outs over the clusters' own extent only (28,009), 27 gcell edges
   were still over.
spare-09
   The same keep-outs beside signal wires created after the global route,
   for the detailed router alone (20,130): 622 violations after 64
   iterations (shorts, end-of-line and corner spacing at the cluster pins),
   13 min.
spare-10
   Keep-outs only over the 287 um of tie wire that ran beside a held wire
   in spare-07 (2,403 pieces), with the clock keep-outs: overflow on 11
   gcell edges and 128 violations.
spare-11
   Keep-outs beside the wires of ``net3401`` and ``_017524_`` only, as
   beside clock wires (36 more): 3 shorts between the tie net and those two
   nets, at the pins whose only free track was the one between them.
spare-12
   The plan also counts the wires of those two nets a track wider, as it
   counts clock wires, so that no spare pin needs a track beside them
   (``SPARE_GUARD_NETS`` in ``flow/spare.mk``), and the keep-outs guard
   them. Eight of c20's 17 cells take other sites in the same cluster. The
   whole stage ran clean (no overflow, no violation, every spare pin with
   an access point), and against spare-07 only ``spare_c20_tie`` and those
   eight cells differ; no 1.1 net does. On the flow's extraction
   ``net3401`` has 3.0403 fF (1.1: 3.0435, spare-07: 3.0770) and
   ``_017524_`` 1.7518 fF (1.1: 1.7491, spare-07: 1.8398).

The plan and the keep-out script had skipped wire segments written with
``TAPER`` (594 lines of the 1.1 DEF, on the clock root nets with their
non-default rule), so those clock wires were neither widened in the plan
nor guarded. Both now read them. Alone, that changed neither the plan nor
the route of spare-07; with it, spare-12 holds 11,689 keep-outs beside
clock wires against 11,619.

spare-13: the nets of the hand-off views guarded
------------------------------------------------

The hand-off check of spare-12 (release run signoff-spare-05) failed its
comparison of the timing views with 1.1's on 492 values beyond 0.5 ps. Each
was traced on the working build, timing 1.1 and 1.2 at SS on the flow's
parasitics with the views' constraints, path by path:

* The ``axi_clk`` minimum period (+1.325 ps) is 1,882 ps less the slack of
  the worst path between edge-triggered ``axi_clk`` registers,
  ``u_axi.s_axi_bvalid`` to ``u_axi.req_address[7]`` (1,233.76 ps in 1.1,
  1,232.44 ps in 1.2). On it ``net3736``, driven by an INVx1, had gained
  0.13 fF from a tie wire. The views report had named the path into the
  ``axi_clk`` lockup latch (slack 848.49 ps) as the one that sets the
  minimum period; the timer leaves latch paths out of it, and the report now
  names the edge-triggered path (``flow/lib/handoff.tcl``).
* ``sample_in_data[53]`` setup and hold (up to +0.89 ps): ``net3661``, the
  output of its input buffer, gained 0.17 fF from the tie wire of
  ``spare_c25`` on the next M2 track for about 2 um.
* ``s_axi_rdata[20]``, ``[27]`` and ``[29]`` clock-to-output (up to
  +0.54 ps): the net between the register's inverter and the output buffer
  gained about 0.07 fF.

Every one was a net of a port path or of the path that sets a minimum
period, with a tie wire on the next track. Of 1.1's nets on the flow's
extraction, 2,638 changed by more than 0.001 fF and 396 by more than
0.02 fF.

Fix: a first step of the stage (``flow/spare/guard.tcl``) lists, from the
1.1 database with its parasitics, every net on a path from an input port to
the registers it reaches, every net on a path from a register to an output
port, and the nets of the 20 worst register paths of each clock: 3,798
nets, clock nets left to their own rule. The plan counts their wires a
track wider and the route blocks the free tracks beside them near the
clusters, as for clock wires and the two ``s_axi_aresetn`` nets.

The plan took 66 clusters (20 in ``u_control`` tiles), one more than
before, since the guarded wires take sites: 1,096 spares and 66 tie cells,
1,162 cells, 126.3 um2. Coverage stays within 24.9 and 14.9 um, and the
sizing case's reach is 25, 25, 13 and 13. The route held 27,437 keep-outs
(12,000 beside clock wires, 15,437 beside the guarded nets). The global
route ended without overflow after two tie nets, ``spare_c5_tie`` and
``spare_c8_tie``, gave up their spacing rule, and its tightest place used
45% of what detailed routing can fill. The detailed route left no violation
on a tie net; 1,711 markers of held wires against keep-outs are counted
apart, as before (152 in spare-07). 3,962 spare pins have an access point,
and the wiring check found 24 rings on tie nets and no other fault.

Against spare-12 on the flow's extraction:

==================================================  ==========  ==========
1.1 nets                                            spare-12    spare-13
==================================================  ==========  ==========
Changed by more than 0.001 fF                       2,638       3,209
Changed by more than 0.02 fF                        396         251
Guarded nets changed by more than 0.02 fF           43          12
Largest change of a guarded net, fF                 0.172       0.051
Clock nets changed, count and sum, fF               80, 0.61    94, 0.79
==================================================  ==========  ==========

The largest change on a guarded net is the port wire of
``sample_in_data[139]`` on M2, with a tie wire three tracks away and M3 tie
wires crossing under it. Tie wires run on the next M2 or M3 track beside
398 of 1.1's nets for 61.1 um, none of them guarded or clock nets (a
one-off count on the final DEF).

The views of spare-13 against 1.1's (``make spare-handoff-check`` on the
working build): no value differs by more than 0.5 ps (largest +0.36 ps,
``s_axi_rdata[27]`` clock-to-output at SS). The comparison still fails on
the load index of 12 output arcs (``task_out_data[131]`` to ``[141]`` and
``s_axi_bresp[0]``), which is the port's own wire load and moved by 0.0001
to 0.012 fF (``task_out_data[138]``, an M4 port wire over M3 tie wires of
``spare_c55``); on one FF arc of ``task_out_data[70]`` and one of
``task_out_data[141]`` whose tables the view writer sampled at other load
points; and on 12 of the 24 clock insertion figures, 0.01 to 0.02 ps apart.
With 1.1's reference registers every one of the 58 slack comparisons is
within 0.5 ps (``make spare-check-paths``); at each layout's own registers
sample-in setup at SS reads +8.7 ps against 1.1's +9.9 ps, the listed
``tool:`` item, since the mean ``clk`` arrival moved again. A one-off
timing session at SS on each layout's sign-off parasitics, with the views'
constraints, read every register's clock arrival: those of 1.2 are within
0.078 ps of 1.1's, 1,080 of 8,278 registers differ by more than 0.01 ps (the
most, ``u_task_output.word_0``, on ``clknet_leaf_10__009092_``, which gained
0.040 fF on the flow's extraction), and the mean late arrival is 0.0046 ps
later.

Result
------

The final step of spare-13 timed both modes on the flow's parasitics
against 1.1's final database, in ps::

   mode   corner      setup      setup       hold       hold
                     before      after     before      after
   func   ss           6.85       6.85      24.90      24.90
   func   ff         146.34     146.34       9.21       9.21
   shift  ss        4573.97    4573.83      24.90      24.90
   shift  ff        4776.35    4776.30       9.21       9.21

The shift-mode setup at SS reads 0.14 ps less than 1.1's on the flow's
parasitics (spare-07: 0.25 ps less, spare-12: equal); on the sign-off's
parasitics the same path is 0.10 ps slower than 1.1's with 1.1's reference
registers (``make spare-check-paths``). The global route of the tie nets
ended without overflow, its tightest place at (191.2, 71.3) to (193.3,
73.4) um. The router's wiring check found 24 faults, all rings on tie nets.
The sign-off figures are in ``release_1.2.rst``.

Not done by the stage: hold repair and TT timing, which need none as no
functional net changes, and a check that the rings on tie nets are the only
wiring faults that the sign-off's routing check would accept.
