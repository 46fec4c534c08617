Speed grade 1125 release run
============================

Runs signoff-07, signoff-eco-04 and signoff-grade-03 built and signed off
all three layouts in one clone of commit ``39ea556``, beside the locked
files, with an empty ``build/``, an empty ``HOME`` and the thread counts of
the make files. They ran one after the other.

#. signoff-07: ``make signoff SIGNOFF_OPTIONS=--release`` synthesized and
   laid out release 1.0, ran the sign-off command under the release bars and
   then the project's own checks. 14 min 37 s, exit 0::

      SIGNOFF PASS mmoe_tower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   The record check passed, and the 1.0 DEF is byte-identical to that of
   the working build.
#. signoff-eco-04: ``make eco-signoff SIGNOFF_OPTIONS=--release`` built the
   patched copy and the 1.1 ECO layout, ran the sign-off and the own checks
   on it. 33 min 4 s, exit 0::

      SIGNOFF PASS mmoe_tower_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   The record passed, and the 1.1 DEF is byte-identical to that of the
   working build.
#. signoff-grade-03: ``make grade-signoff SIGNOFF_OPTIONS=--release``
   synthesized the 1.1 sources at 888 ps, laid out the grade, ran its
   sign-off and then ``make grade-checks``. 33 min 49 s, exit 0::

      SIGNOFF PASS mmoe_tower_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Lock, frozen (0 changes to ports, pins, pin order and outline), goals
   and record (16 of 16 figures) passed among them. The grade's DEF is
   byte-identical to that of the working build. Lines from the own checks::

      SCAN SIM PASS: 16 chains, 8270 flops
      XCHECK PASS
      PASS: floorplan and scan targets met
      PASS: SLVT share 12.2% is at most 35.0%
      PASS: global route ends with no overflow

#. ``make handoff-check eco-handoff-check eco-lef-pins-test
   grade-handoff-check grade-lef-pins-test grade-picture`` then built and
   checked all three hand-off sets. 15 min 50 s, exit 0. Every check of
   the three sets passed, the 1.1 and grade abstracts each have the same
   678 pins as the 1.0 abstract, both pin self-tests caught their four
   broken copies, and the grade's picture is byte-identical to the committed
   one::

      PASS: the 678 pins of build/grade/handoff/mmoe_tower_1125.lef equal those of build/grade/handoff/release_1.0/mmoe_tower.lef in name, order, layer and shape
      PASS: 676 ports agree in netlist, LEF (676 signal pins, VDD VSS on M8 and M9) and both views; 10 unread inputs have no checks

The grade's run passed only because signoff-07 had run before it in the same
clone. The grade's ``[frozen]`` table starts from release 1.0's final DEF,
which ``make grade-signoff`` did not build at ``39ea556``. Run alone in a
clean clone of ``f2e6559``, the target built and timed the grade with every
figure above and then ended::

   SIGNOFF FAIL mmoe_tower_1125 ... failed: frozen
   error run: frozen.start: there is no file build/flow/8_final.def

Since ``6ca975b`` the target builds the 1.0 layout too, and the release run
of 1.2 (``release_1.2.rst``) runs the grade's sign-off first in its clone.

Figures of the three layouts
----------------------------

==========================  =================  ===================  =====================
Figure                      1.0, signoff-07    1.1, signoff-eco-04  Grade, signoff-grade-03
==========================  =================  ===================  =====================
Clock period                941 ps             941 ps               888 ps
Setup slack, SS             11.585 ps          9.911 ps             11.451 ps
Hold slack, FF              9.740 ps           8.169 ps             8.184 ps
Power, workload, TT         59.06 mW           59.27 mW             62.92 mW
IR drop, worst rail         2.567%             2.567%               2.720%
Cell area                   7,937.9 um2        8,048.0 um2          8,145.5 um2
Synthesized cells           45,972             46,266               47,201
Timed endpoints             35,498             35,878               35,878
==========================  =================  ===================  =====================

Interface slack of the grade, ``func`` mode, from ``make grade-check-paths``
on the run's parasitics (setup at SS, hold at FF)::

   sample_in_data_valid   setup           11.5  hold           13.1
   sample_in_ready        setup          135.9  hold           58.8
   task_out               setup          256.8  hold           57.5
   task_out_ready         setup          176.2  hold           35.7
   axi_in                 setup          376.9  hold           10.4
   axi_out                setup          599.9  hold           57.1
   clk_to_axi_clk         setup          170.5  hold           30.7
   axi_clk_to_clk         setup           40.5  hold           69.8
   internal               setup           32.6  hold            8.2

The sign-off's drop was 2.37% on VDD (16.6 mV, at the sample buffer) and
2.72% on VSS (19.0 mV, at the output buffer). Port-register skew was 11.3 ps
on ``clk`` and 2.5 ps on ``axi_clk`` at SS, against 44.4 ps.

Not run
-------

* DRC on windows other than the 68 that the release run's seed draws.
* No TT timing in the ECO stage of the flow. Sign-off timed TT and passed.
