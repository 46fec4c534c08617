Layout: global-route overflow over the macros
=============================================

The first complete route (layout-05) ended with an overflow of 11, all on M6,
while the router still closed with no violation::

   M6              588879        115588           19.63%             1 /  0 / 11

The overflow lay over ``u_weight_1`` and at the gate memory's pin edge. Over
the macros M6 is the only horizontal signal layer, and the stacked vias from
the M5 straps to M8 take M6 tracks at every crossing. We tried these changes
in turn, each with the full flow:

==========================================================  ========
Change                                                      Overflow
==========================================================  ========
layout-05 as it was                                         11
M8 straps 0.8 um instead of 1.6 um                          13
M6 keeps more of its tracks (adjustment 0.15)                9
M5 to M8 vias at most 3 cuts long                            3
Gate memory channel 22 um instead of 17.5 um                 1
M6 adjustment 0.05, M4 0.15 (layout-06)                      0
==========================================================  ========

Narrower M8 straps did not help, so the blockage is the via stacks, not the
straps. The flow now routes afresh after the repairs at global route and stops
before detailed routing unless the last congestion table shows no overflow.
Run layout-06 also carries the denser M5 grid of the power-grid note, and
routed with no violation.
