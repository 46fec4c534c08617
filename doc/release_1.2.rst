mmoe_tower release 1.2
======================

Release 1.2 is release 1.1 with spare cells in its base layers, so that a
fault found after the chip's base masks are made can be mended by a change
of metal and vias alone. The function, RTL, constraints, clock trees, scan
chains and test patterns are those of release 1.1, and every 1.1 cell keeps
its place and its wiring. The block takes 1.1's slot on the chip with 1.1's
clock skew rule (integration notes, section Release 1.2).

.. image:: images/spare_1.2.png
   :width: 400

The picture shows the 1.2 layout with the spare cells in white
(``make spare-picture``).

What is added
-------------

* 66 clusters of spare cells in the fill space of the standard-cell area,
  on a grid of about 20 um, and about 10 um over ``u_control`` and
  ``u_axi``: 1,096 spares and 66 tie cells, 126.3 um2, 1.57% of 1.1's
  8,048 um2 of standard cells. Each cluster holds two INVx1, one BUFx2, two
  NAND2x1, two NOR2x1, one AND2x2, one OR2x2, one AOI22x1, one OAI22x1,
  one AO21x1, one XOR2x1, one AND4x1, one OR4x1, one SDFHx1 and its
  TIELOx1; clusters in ``u_control`` carry a second AND4x1 and OR4x1. All
  are RVT.
* Every spare input is on its cluster's tie net and every output is open.
  The spare flop is on no clock tree and no scan chain.
* 66 tie nets, wired on M1 to M3. No other net of 1.1 is wired again.
  Near the clusters the tracks beside the clock wires and beside the nets
  of the paths that the timing views carry stay free of tie wires.
* The hand-off set gains ``mmoe_tower.spares.csv``, one row for each spare
  and tie cell: instance, cell, x and y in um, orientation and cluster.

The specification's section Spare cells gives the mix, the placement rules,
the coverage and how a metal fix uses a gate or the flop, its clock and its
chain. ``runs/spare_fix_plan.rst`` is the paper plan of the first such fix,
the saturating error counters, which is a later release.

Signed-off figures
------------------

The figures are those of the release run named in the README, and port and
crossing slack is from ``make spare-check-paths`` and ``make
spare-check-slack`` on that run's parasitics.

=============================================  ================  ==============  ==============
Target                                         Limit             Release 1.1     Release 1.2
=============================================  ================  ==============  ==============
Setup slack at SS                              within 0.5 ps     +9.9 ps         +8.7 ps (miss,
                                               of 1.1's                          see below)
Hold slack at FF                               within 0.5 ps     +8.2 ps         +8.2 ps
                                               of 1.1's
``axi_clk`` to ``clk`` setup at SS             27.8 ps           +27.8 ps        +27.8 ps
``axi_clk`` to ``clk`` hold at FF              34.4 ps           +34.4 ps        +34.5 ps
``clk`` to ``axi_clk`` hold at FF              14.9 ps           +14.9 ps        +14.6 ps (miss,
                                                                                 see below)
Static IR drop per rail                        3%                2.57%           2.57%
Workload power at TT (estimate)                within 0.1 mW     59.27 mW        59.27 mW
Cell area                                      none              8,048.0 um2     8,174.3 um2
Scan chains                                    1.1's             16              16, file equal
LEF pins                                       1.0's 678         678             678, equal
=============================================  ================  ==============  ==============

Known misses
------------

* A write issued to the core domain at the ``axi_clk`` edge that first
  samples ``s_axi_aresetn`` low can be performed twice, which counts a
  refused configuration write twice in ``CONFIG_ERRORS``, and this release
  keeps the fault (the 1.2.1 RTL mends it).
* Port budgets. The constraints count each port budget from the register
  whose clock arrival lies nearest the mean. The tie wires move the mean
  ``clk`` arrival at SS by a few thousandths of a ps, which takes another
  register, no farther from the mean but 1.2 ps later at its late edge.
  Setup on the sample-in port therefore reads +8.7 ps against 1.1's
  +9.9 ps, four more ``clk`` interfaces move by 1.1 to 1.2 ps, and ``clk``
  to ``axi_clk`` hold at FF reads 0.3 ps under 1.1's. Timed with 1.1's
  registers, every one of these is within 0.5 ps of 1.1's. The register
  clock arrivals are 1.1's to within 0.08 ps at SS.
* The timing views. No table value differs from 1.1's by more than
  0.5 ps (largest +0.36 ps, a clock-to-output arc of ``s_axi_rdata[27]``
  at SS). The load index of 12 output arcs, which is the port's own wire
  load, moves by up to 0.012 fF, the view writer samples two FF arcs at
  other load points, and 12 of the 24 clock insertion figures differ from
  1.1's by 0.01 to 0.02 ps. The views come from the flow's own
  extraction, in which the tie wires still couple to 1.1's nets two or
  more tracks away and across layers.

Compatibility
-------------

Pins, outline, supply pins and scan chains are those of release 1.1, and
the clock insertion delays are 1.1's to within 0.02 ps, so the chip needs no
change to take 1.2 in place of 1.1.
Release 1.1's test patterns apply unchanged, since the scan chain file is
byte for byte 1.1's. The spare flops add no clock sink.
