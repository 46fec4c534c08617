Layout: clock tree skew and clock balance
=========================================

Run layout-03 built the trees with the stock settings. Inside one lane clock
gate the tree left 53 ps between the feature and product registers, and the
small ``axi_clk`` tree arrived 208 ps before ``clk``. Every path between the
domains then needed hold buffers, and the lane multiply lost its margin::

   clk      ss       8036    342.2    357.6    415.7     73.5
   axi_clk  ss        161    148.4    149.5    150.9      2.5
   mean latency clk - axi_clk at ss: 208.1 ps

We bounded the skew of the tree builder to 30 ps, the window that sign-off
allows for registers on port paths, and put buffers in series at the
``axi_clk`` root until the mean arrivals at the slow corner lay within 12 ps.
The SRAM clock pins are taken off before the tree and hung on a buffer of
their own beside the nearest leaf buffer afterwards.

==================================  =========  =========
Figure                              layout-03  layout-04
==================================  =========  =========
Setup WNS (ps)                      -84.0      -18.1
Setup TNS (ps)                      -1271.9    -70.9
clk skew, SS (ps)                   73.5       54.9
clk - axi_clk mean latency, SS      208.1      8.1
Hold buffers at the clock tree      3,276      3,212
==================================  =========  =========

The skew left at the slow corner comes from the clock-gated branches, which
the tree builder balances coarsely. Most hold buffers sit on the scan links,
which the flow times with ``scan_en`` left free. Whether every register on a
port path lies within 30 ps of the mean arrival was not checked in these runs.
