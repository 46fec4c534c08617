Release 1.1 run
===============

Runs signoff-06 to signoff-eco-03 built and signed off both releases in one
clone of the project beside the locked files, with an empty ``build/``, an
empty ``HOME`` and the thread counts of the make files (8 for the layout, 4
for the ECO's sign-off).

#. signoff-06, on commit ``f5f2fd6``: ``make signoff
   SIGNOFF_OPTIONS=--release`` synthesized and laid out release 1.0, ran
   the sign-off command under the release bars, and then the project's own
   checks. 18 min 44 s, exit 0. It ended with::

      SIGNOFF PASS mmoe_tower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   The record check compared every figure with that of 1.0 and passed, so
   the 1.0 layout and its figures are unchanged. The 1.0 DEF of this clone
   is byte-identical to that of the working build.
#. The same commit: ``make eco-signoff SIGNOFF_OPTIONS="--release
   --record"`` built the patched copy, its netlist and the ECO layout (4 min),
   and the sign-off command then refused the options together::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   ``make eco-handoff-check eco-lef-pins-test`` then passed, 4 min 31 s.
#. signoff-eco-02, same clone and layout: ``signoff run
   signoff/mmoe_tower_eco.toml -j 4 --record``, 27 min 24 s::

      SIGNOFF PASS mmoe_tower_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   Its 14 figures were committed in ``signoff.csv`` (``73ae0b9``).
#. signoff-eco-03: the clone was moved to ``73ae0b9``, which adds the
   record, the unit proofs of the mutants and documents. ``make eco-signoff
   SIGNOFF_OPTIONS=--release`` made the patched copy again, whose
   synthesis inputs were unchanged, ran no synthesis or layout step, and ran
   the sign-off and the project's own checks on the ECO layout. 30 min 53 s, exit 0. It ended with::

      SIGNOFF PASS mmoe_tower_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Lock, frozen (0 changes but the 480 excepted gates), goals
   (``cells_added 1344 (at most 1700)``) and record passed among them.
   Lines from the project's own checks::

      SCAN SIM PASS: 16 chains, 8270 flops
      SCAN SIM SELF-TEST PASS: fault 'lockup' failed chains [6] only
      XCHECK PASS
      PASS: floorplan and scan targets met
      PASS: SLVT share 11.3% is at most 35.0%

   The path reports equal those of the working build, which the README's
   port slack comes from. ``make eco-handoff-check eco-lef-pins-test``
   then passed again.

The 1.1 hand-off check ended with, among others::

   PASS: the 678 pins of build/eco/handoff/mmoe_tower.lef equal those of build/eco/handoff/release_1.0/mmoe_tower.lef in name, order, layer and shape
   PASS: 676 ports agree in netlist, LEF (676 signal pins, VDD VSS on M8 and M9) and both views; 10 unread inputs have no checks
   PASS: the router finds an access point at every signal pin of the abstract in R0, MY, MX and R180
   LEF PIN SELF-TEST PASS: 4 broken copies caught

Figures of 1.1 against 1.0
--------------------------

==========================  =================  =====================
Figure                      1.0, signoff-06    1.1, signoff-eco-03
==========================  =================  =====================
Setup slack, SS             11.585 ps          9.911 ps
Hold slack, FF              9.740 ps           8.169 ps
Power, workload, TT         59.06 mW           59.27 mW
IR drop, worst rail         2.567%             2.567%
Cell area                   7,937.9 um2        8,048.0 um2
Synthesized cells           45,972             46,266
Timed endpoints             35,498             35,878
==========================  =================  =====================

DRC with other seeds
--------------------

``make eco-drc-seeds`` ran the ``drc`` check of the 1.1 configuration on
the 1.1 GDS of the working build, which is byte-identical to that of the
clone, with seeds 1 to 4, each with its own output folder. Every run ended
``drc pass``: 0 wires, vias or pins of the database missing from the GDS, 0
cells differing, 258 rules run on 68 of the die's 336 windows. The four
draws together covered 162 windows. Of the 81 windows that hold cells added
or resized by the ECO, the release run's draw and the four seeds covered
69, and these 12 were in no draw: (1,13) (3,8) (5,4) (5,12) (5,13) (6,11)
(8,14) (9,2) (9,15) (11,12) (12,12) (18,10), by column and row of 9.8 by
10.0 um from the south-west corner. ``build/eco/checks/drc_seeds.txt``
lists each seed's windows.
