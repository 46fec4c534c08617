Layout: stream registers along their pins
=========================================

The sample-in stream leaves about 300 ps inside the block, so its input
register should sit within about 20 um of the west pins, and the task-out
register as close to the east pins. In layout-06 the timing-driven placer
pulled many of them towards the logic::

   sample_in_data 256 max 55.8 median 12.8 >20: 92
   task_out_data 256 max 38.5 median 3.7 >20: 32

(distance from each pin to its register in um, and the count beyond 20 um)

We put each stream's registers into a region 10 um wide along its edge, found
by connectivity from the ports, and kept them in their group through the scan
swap. With the pins spread over the whole edge the registers then gathered in
the lower half of the strip, 48 um from the top pins. The pins of both streams
now span 40 to 100 um, just above the sample and output buffers.

===============================  =========  =========
Figure                           layout-06  layout-07
===============================  =========  =========
Input registers beyond 20 um     92         3
Input register, farthest (um)    55.8       24.4
Output registers beyond 20 um    32         25
Output register, farthest (um)   38.5       29.8
Final setup WNS (ps)             3.7        9.5
Final hold WNS (ps)              9.8        8.9
===============================  =========  =========

The output registers fed by the last rows of the output buffer still lie up to
30 um from their pins. The distance is not part of the target check.

A sign-off run of slack, clocks, electrical, placement, grid, macros, routing
and DRC passed on layout-07, with setup slack +7.2 ps and hold slack +8.6 ps.
Its DRC deck ran on 72 of the die's 357 windows. Power, drop, LVS and antenna
were not run.
