Release 1.0 run
===============

Run signoff-05 is the release run of commit ``6be91a7``. It started from a
clean clone with an empty ``build/`` and ran, in this order:

* ``make signoff SIGNOFF_OPTIONS=--release``: synthesis, the layout flow to
  GDS with the post-route ECO stage, the sign-off command under the release
  bars, then the scan shift simulation and its self-test, the four-state
  reset check, the target check and its self-test, the SLVT count and the
  path reports. 15 min 14 s, exit 0.
* ``make handoff handoff-check``: the hand-off set and its check, 4 min
  46 s, exit 0.
* ``make handoff-check-test``: the check on 15 broken copies, 55 s, exit 0.

The sign-off command ended with::

   SIGNOFF PASS mmoe_tower: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked copy of the limits beside it, so ``lock`` had nothing
to compare there. It passed in runs signoff-03 and signoff-04 of the same
limits file in the working tree. The record check passed against the figures
of signoff-04, and every figure of the release run equals them:

=====================  ==============  ============
Figure                 signoff-04      signoff-05
=====================  ==============  ============
Setup slack            11.585 ps       11.585 ps
Hold slack             9.740 ps        9.740 ps
Power, workload, TT    59.06 mW        59.06 mW
IR drop, worst rail    2.567%          2.567%
Cell area              7,937.9 um2     7,937.9 um2
Synthesized cells      45,972          45,972
=====================  ==============  ============

Lines from the project's own checks::

   SCAN SIM PASS: 16 chains, 8175 flops
   SCAN SIM SELF-TEST PASS: fault 'lockup' failed chains [6] only
   PASS: floorplan and scan targets met
   PASS: SLVT share 9.6% is at most 35.0%

``make xcheck`` ended with ``XCHECK PASS``. The path reports gave the same
figures as those of signoff-03 in ``timing_paths.rst``.

The hand-off check ended with these lines, among others::

   PASS: the router finds an access point at every signal pin of the abstract in R0, MY, MX and R180
   PASS: 676 ports agree in netlist, LEF (676 signal pins, VDD VSS on M8 and M9) and both views
   PASS: empty cells for the chip to merge: fakeram7_64x256 (1 placed), fakeram_256x128 (4 placed), fakeregfile_128x64 (2 placed)
   PASS: func_ss: read without error or warning but for 22 physical-only masters as black boxes

Each of the 15 broken copies was caught, the last with::

   FAIL: func_ss: port sample_in_ready max: 139.515350 ps with the project's constraints, 134.515732 with the hand-off file

The insertion delays of ``views.txt`` equal those of signoff-03, which the
integration notes give.

Not run here: ``make equiv-mutants``, which fails on all five surviving
mutants (mutant proof record in ``tools/``), and ``make ci``, which was run
from a clean clone of the final commit.
