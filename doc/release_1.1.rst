mmoe_tower release 1.1
======================

Release 1.1 adds two read-only saturation counters, ``REQUANT_SATURATIONS``
(0x0024) and ``OUTPUT_SATURATIONS`` (0x0028), so that software can see how
often values are clipped while scales are calibrated in the field. The rest
of the tower is that of release 1.0: the same function, cadence, latency,
pins and outline.

The change was made as a functional ECO on the signed-off 1.0 database. The
1.0 RTL and constraints are unchanged, and ``make`` still rebuilds the 1.0
layout exactly. The RTL, model and bench changes are patches in ``eco/``
that make applies to a copy under ``build/eco``. The layout stage of
``flow/eco.mk`` takes the new logic from the synthesized copy into the 1.0
database with every 1.0 cell held in place, and ``signoff/mmoe_tower_eco.toml``
signs it off with the same locked limits and the 1.0 database frozen as its
start.

.. image:: images/eco_1.1.png
   :width: 400

The picture shows the 1.1 layout, with the 1,344 cells that 1.0 does not
have in white (``make eco-picture``).

Release 1.1 is the layout of commit ``73ae0b9``, built from a clean clone
in runs signoff-06 to signoff-eco-03 (``runs/release_1.1.rst``).

Signed-off figures
------------------

The sign-off command ended with ``SIGNOFF PASS mmoe_tower_eco: 30 passed`` under the
release bars, with lock, frozen, goals and record among them.

=============================================  ================  ==============  ==============
Target                                         Limit             Release 1.0     Release 1.1
=============================================  ================  ==============  ==============
Setup slack at SS (941 ps)                     0                 +11.6 ps        +9.9 ps
Hold slack at SS and FF                        0                 +9.7 ps (FF)    +8.2 ps (FF)
Cycles per sample, sustained                   576               576             576
Sample latency                                 600 cycles        592 cycles      592 cycles
Static IR drop per rail                        3%                2.57% (VSS)     2.57% (VSS)
SLVT share of logic cells                      35%               9.6%            11.3%
Die area (frozen outline)                      32,757.2 um2      32,757.2 um2    32,757.2 um2
Router and DRC violations                      0                 0 and 0         0 and 0
Workload power at TT (estimate)                none              59.1 mW         59.3 mW
Cells added by the ECO                         1,700             none            1,344
=============================================  ================  ==============  ==============

The ECO removed 480 cells of 1.0, all gates of the rebuilt read path of the
control registers, resized 30 and moved none, and routed 3,845 nets again.
The goal on cells added is twice the estimate of the patch: 294 cells of new
logic from synthesis and the 554 gates of the 33 read-path cones that the
stage rebuilds whole.

What was checked
----------------

* The bench of 1.1 has eight runs. The new run ``saturation`` covers the
  boundary cases of the counting rule, and every run reads both counters at
  its end and compares them with the model. Coverage is 100% of lines and
  branches, and mutants are caught 27 of 30 and 19 of 20 in control logic.
* ``make eco-bench-test`` shows the bench failing on 19 broken copies of
  the 1.1 sources.
* The clock gate rules and the reset values of every register, the 95 new
  flops among them, hold in the rule build of the 1.1 copy
  (``make eco-gate-rules``).
* Sign-off's equivalence of the final netlist with the synthesized 1.1
  netlist, and of the final netlist with the 1.1 RTL, passed.
* The project's own checks on the ECO layout: the scan shift simulation
  through all 16 chains and its self-test, the four-state reset check, the
  floorplan and scan target check, the SLVT count and the path reports
  (``make eco-checks``).
* The hand-off set of 1.1 passes ``make eco-handoff-check``, and its LEF
  has the same 678 pins as that of 1.0.
* DRC ran on the 68 windows of the release run's draw and, with four more
  seeds, on 68 windows each (``make eco-drc-seeds``), all without a
  violation. The four seeds together covered 162 of the die's 336 windows.

Known limits and open items
---------------------------

* A write issued to the core domain at the ``axi_clk`` edge that first
  samples ``s_axi_aresetn`` low can be performed twice, which counts a
  refused configuration write twice in ``CONFIG_ERRORS``, and this release
  keeps the fault (the 1.2.1 RTL mends it).
* The memories are typical-only abstract models, so memory paths, power and
  IR drop are estimates, and the chip must merge their layout.
* The ECO stage does not repair hold after its final detailed route and
  does not time the TT corner. Hold at FF is +8.2 ps, under the 10 ps margin
  of the flow's own repair.
* The stage copies whole cones, so the rebuilt read path of the control
  registers is most of the cells added. A smaller patch at the inputs of
  those 33 registers was not tried.
* The ``valid_1`` term of ``lanes_active`` in the sequencer is redundant
  (proved, see the specification's verification notes) and is to be removed
  at the next RTL change.
* ``make equiv-mutants``, the whole-tower proofs of the five surviving
  mutants of 1.0, still ends undecided. The mutants are settled by the rule
  build and by unit proofs instead.
