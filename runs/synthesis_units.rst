Synthesis: datapath units alone
===============================

Run synth-01 synthesized ``expert_group`` (four lanes), ``gate_softmax`` and
``task_reducer`` each on its own at 941 ps, with the SS libraries of all three
threshold flavours, 28 ps of setup uncertainty and a 5% late derate. Inputs
arrived 150 ps after the clock and outputs were due 150 ps before it, as a
stand-in for the neighbouring flops.

Synthesis spends all spare time on area, so each unit ends a few ps inside
the clock by its layout estimate. To see the real margin we also built each
unit with the period left free::

   expert_group  3243 cells  439.5 um2  estimate +1 ps  free period 602 ps (speed)
   gate_softmax  8098 cells 1084.7 um2  estimate +4 ps  free period 796 ps (area-weighted)
   task_reducer  1346 cells  186.3 um2  estimate +9 ps  free period 749 ps (area-weighted)

=======================  ============  ============  ============
Figure                   expert_group  gate_softmax  task_reducer
=======================  ============  ============  ============
Estimate slack (ps)      +1            +4            +9
Plain timing slack (ps)  -64           -203          -129
Fastest period (ps)      602           796           749
SLVT share at 941 ps     16.7%         10.4%         3.0%
=======================  ============  ============  ============

The plain timing uses ideal clocks and leaves high-fanout nets unbuffered,
so its misses sit on nets of 75 to 161 loads (the softmax task decode) that
placement buffers. The deepest logic is the 24 by 16 requantizer multiply
behind the lane select and the 8 by 8 lane multiply. Every unit reaches well
below 941 ps, so no RTL change was asked for. The speed build of
``expert_group`` reached 53% SLVT, which shows that the Vt share has to be
watched whenever the clock is pushed.
