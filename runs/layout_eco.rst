Layout: post-route ECO stage
============================

The last timing repair of the flow runs on global routes, so the detailed
route and its extracted wires can leave a few ends short of the margins. Stage
``7_eco`` loads ``6_route``, extracts the routed wires with the platform's
rules and reads the result for SS and FF. It times the functional and the
shift mode, each with its own constraints, and repairs slew, capacitance,
fanout, setup and hold by sizing and buffer insertion, with the flow's
margins (setup 0 ps, hold 10 ps). The repair itself sees both modes at once,
through the functional constraints with ``scan_en`` left free.

Only new and resized cells are legalized, with every other cell locked. The
wires of each net whose pins, cells or cell places changed are removed, and
these nets are routed again by an incremental global route and a detailed
route on M2 to M7. The stage stops without writing ``7_eco.odb`` if the
router reports a violation, a signal net is left without wire, the router's
wiring check finds a fault, the SLVT share passes 35% or the hold buffers
pass 2% of the instances. ``8_final`` now starts from ``7_eco``.

First run (layout-08)
---------------------

The first run was the whole chain to GDS in a results folder of its own, at
6 threads, from the current synthesized netlist with the balanced scan chains.
Its report begins::

   ECO on 6_route: 7 cells resized, 7 buffers and 0 other cells inserted, 0 removed, 0 moved
   Nets routed again: 28 released, 25 with a new wire
   SLVT share: 8.79% before, 8.78% after, limit 35.0% (5215 and 5215 of 59359 and 59366 cells)
   Router violations: 0
   Nets without wire: 0
   Wiring faults (router's check): 0

Hold repair found 13 ends under the 10 ps margin. It inserted seven
``BUFx2`` and made seven earlier hold buffers ``BUFx4``. No end missed setup
and no slew, capacitance or fanout limit was broken, so nothing else changed.
Each mode was timed with its constraints read after the parasitics, because
the port budgets count from the routed clock arrivals. Slack in ps (TNS was 0
in every row):

======  ======  ============  ===========  ===========  ==========
Mode    Corner  Setup before  Setup after  Hold before  Hold after
======  ======  ============  ===========  ===========  ==========
func    SS      4.57          4.57         24.21        24.99
func    FF      145.84        145.84       8.42         10.08
shift   SS      4574.69       4574.69      24.21        24.99
shift   FF      4776.61       4776.61      8.42         10.08
======  ======  ============  ===========  ===========  ==========

Hold is limited by ends that both modes time (sign-off names a scan input in
both), so the hold figures agree between the modes. The final stage's own
report, with the flow's constraints read before the parasitics, gave 4.37 ps
of setup slack and 10.12 ps of hold slack.

The stage took 13 s, of which the detailed route took 0.7 s. The whole chain
took 1 min 48 s. A second ``make`` did nothing. A changed stage setting
reran ``7_eco`` alone, since its database came out the same and the final
stage's inputs did not change. A rerun of the whole chain gave the same final
DEF and netlist. With a 5 ps hold margin, in a copy of the stage settings, the
stage changed nothing on the same ``6_route``. It skipped the route, wrote
the database and took 8 s.

Sign-off slack
--------------

We ran the sign-off's slack and electrical groups on this layout, and its
slack group on a copy of ``6_route`` finished without the ECO. The figures
are register checks in ps.

=====================  ===========  ========  =========
Check                  Without ECO  With ECO  Stage
=====================  ===========  ========  =========
Setup, func, SS        11.6         11.6      4.6
Hold, func, SS         24.6         24.6      25.0
Hold, func, FF         9.1          9.7       10.1
Hold, func, TT         15.5         15.5      not timed
Setup, shift, SS       4578.5       4578.2    4574.7
Hold, shift, FF        9.1          9.7       10.1
=====================  ===========  ========  =========

The slack group passed in both runs, and the electrical group passed 13 of 13
items on the ECO layout. After the ECO, hold agrees with sign-off within 0.4 ps, and before
it within 0.8 ps. Setup at SS is the same path in both (``u_lane.feature[2]``
to ``u_lane.product[14]`` in group 2), but the stage sees 7 ps less slack on
it, so its setup figures are on the safe side. Sign-off extracts with its own
via resistances, in another tool, and times one corner a session. Which of
these makes the difference was not looked into. The worst hold end after
the ECO is at 9.7 ps in sign-off, under the 10 ps margin that the stage met
in its own timing.

Hold repair and its padding
---------------------------

By default the router's hold repair also pads ends that already meet the
margin. On an earlier layout, before the scan chains were balanced, it
inserted 1,146 buffers and resized 397 cells for seven failing ends, and
routed them clean in 1.8 s. The stage's hook now keeps the repair to the
failing ends, and the same layout then took three buffers and four resized
cells.

Checks seen to fail
-------------------

Each check of the stage was run once on a bad input, on the earlier layout
and with a copy of the stage settings or the hooks outside the repository.
Every run stopped without a database:

* an SLVT limit of 5% against a share of 10%
* a buffer cap of 0.005% against seven buffers, which the repair had only
  warned about
* a wire removed after the route, which both the count of nets without wire
  and the router's wiring check found
* the router's violation report of a damaged layout put in place of the
  clean one (455 violations counted)
* a violation report with a line that is no violation entry, which the stage
  refuses to read

Not checked
-----------

* The TT corner, which sign-off times and the stage does not.
* DRC beyond the router's own check, LVS, antennas (the kit has no antenna
  rules) and the power grid after the ECO. The final stage still checks the
  grid and placement.
* Router run time on a large change. The largest change routed was the
  1,146 buffers above, in 1.8 s, and the stage sets no time limit on the
  router.
* A router stop on pins without access, which an ECO route can meet. The
  stage has no retry for it.
* The per-mode figures read each mode's constraints again in one session
  after the parasitics. On an earlier ``6_route``, a fresh session that read
  the constraints before the parasitics, as the other stages do, gave 1.7 ps
  more hold slack at FF. The port budgets count from a register that is
  chosen when the constraints are read.
