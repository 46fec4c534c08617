Layout: static drop of the power grid
=====================================

The grid was first sized by hand for 3% of 0.7 V at about 85 mW (60 mW of
logic at TT and 23 mW in the seven SRAMs): M1 and M2 rails, M5 straps of
0.12 um every 5.4 um for each net, M8 straps of 0.8 um every 10.8 um joined to
M5 by vias at most 3 cuts long, and 1.6 um M9 straps, which carry the pins,
every 21.6 um. The router's grid analysis on the routed layout, with an
input activity of 0.2 at SS, gave 164 mW and::

   Worstcase IR drop: 7.70e-02 V
   Percentage drop  : 12.23 %

The worst points were the two register files and the logic in the north band.
We rebuilt the grid on the routed layout in a scratch session, one change at a
time, and read the drop on VDD:

==================================  ===========  ===========
Grid on VDD, 164 mW at SS           Logic (mV)   Macros (mV)
==================================  ===========  ===========
As first sized                      48.1         77.0
M8 straps 1.6 um wide               46.5         70.1
M9 every 10.8 um                    45.7         69.9
M5 to M8 vias 7 cuts long           38.9         56.7
M5 straps 0.216 um wide             33.5         46.8
M5 straps every 2.7 um              26.9         34.7
==================================  ===========  ===========

M5 and its vias carry most of the drop, and M8 and M9 little. We took M5
every 2.7 um, which keeps the via stacks short for M6 routing. The current
at the plan's 85 mW and 0.7 V is 0.46 times that of this analysis, which puts
the worst drop near 16 mV (2.3%) at the register files and 13 mV (1.8%) in
the logic. Sign-off's drop check, which runs on the workload's power with the
kit's resistances, was not run.
