Release 1.2 release run
=======================

Runs signoff-grade-04, signoff-spare-03, signoff-eco-05 and signoff-08
built and signed off all four layouts in one clone of commit ``eaeb3b3``,
beside the locked files, with an empty ``build/`` and an empty ``HOME``.
The targets ran one after the other in the order below, so that each had to
build what it reads; the grade ran first, with nothing built before it.
Sign-off ran with 8 jobs (``GRADE_SIGNOFF_JOBS``, ``SPARE_SIGNOFF_JOBS``
and ``ECO_SIGNOFF_JOBS`` set to 8 on the command line); the layout steps
ran with the thread counts of the make files. ``make spare-signoff`` ran
with ``-k``, so that every own check ran after the first listed miss.

#. signoff-grade-04: ``make grade-signoff SIGNOFF_OPTIONS=--release``
   synthesized and laid out release 1.0 (whose final DEF the grade's
   ``[frozen]`` table starts from) and then the grade, ran the grade's
   sign-off and ``make grade-checks``. 54 min 46 s, exit 0::

      SIGNOFF PASS mmoe_tower_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Frozen (4 of 4), goals and record (16 of 16) passed among them, with
   setup +11.451 ps, hold +8.184 ps, 62.924 mW and 47,201 synthesized cells,
   the figures of the README. The own checks passed (scan shift simulation
   over 16 chains and 8,270 flops with its self-tests, four-state reset
   check, target check, SLVT 12.2%, no overflow). The 1.0 DEF that it built
   is byte-identical to that of the working build.

#. signoff-spare-03: ``make -k spare-signoff SIGNOFF_OPTIONS=--release``
   built the patched 1.1 copy, the 1.1 ECO layout and the spare stage, ran
   the sign-off of ``mmoe_tower_spare`` and then ``make spare-checks``.
   77 min 35 s, exit 2 from one listed miss::

      SIGNOFF PASS mmoe_tower_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Lock, frozen (20 of 20 items: ports, pins, pin order, outline,
   placement, clock tree, logic but the spares, wiring on M4 to M9 and V3
   to V8), goals (8 of 8: 1,145 cells added, 0 removed, resized or moved,
   65 nets routed again) and record (16 of 16) passed among them. Figures:
   setup +7.718 ps at SS, hold +24.501 ps at SS and +8.169 ps at FF,
   59.269 mW at TT, IR drop 2.567%, cell area 8,172.48 um2, DRC 0. The 1.1
   and 1.2 final DEFs are byte-identical to those of the working build.

   The own checks, each run: scan shift simulation (16 chains, 8,270
   flops) with its self-tests and the spare flop on a live clock refused,
   four-state reset check, target check and its self-test (the tied spare
   flop listed, the live clock, functional D and QN load caught), SLVT
   11.1%, the spare check (``SPARE CHECK PASS``) and its 17 broken copies,
   the paper plan (equal to ``runs/spare_fix_plan.rst``) and its 7 cases.
   The path comparison with 1.1's reference registers passed its self-test
   (7 broken copies) and failed one of 58 comparisons, the listed miss::

      worst path            shift  setup SS        4577.3970  4576.8623     -0.5347  FAIL: beyond 0.5 ps
      58 comparisons, 1 failed

   To make these reports the target first ran 1.1's sign-off parasitics
   (``--only parasitics``), since 1.1's sign-off had not yet run in the
   clone.

#. signoff-eco-05: ``make eco-signoff SIGNOFF_OPTIONS=--release`` ran the
   sign-off of release 1.1 on the ECO layout already built and then
   ``make eco-checks``. 39 min 41 s, exit 0::

      SIGNOFF PASS mmoe_tower_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Lock, frozen (6 of 6), goals (4 of 4: 1,344 cells added) and record (16
   of 16) passed among them, with setup +9.911 ps, hold +8.169 ps, 59.268 mW
   and IR drop 2.567%, the figures of release 1.1. The own checks passed.

#. signoff-08: ``make signoff SIGNOFF_OPTIONS=--release`` ran the sign-off
   of release 1.0 on the layout already built and then its own checks.
   29 min 24 s, exit 0::

      SIGNOFF PASS mmoe_tower: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Record (16 of 16) passed, with setup +11.585 ps, hold +9.740 ps,
   59.065 mW and 7,937.9 um2 of cells, the figures of release 1.0.

#. ``make -k spare-handoff-check spare-check-slack spare-picture`` then
   wrote and checked the 1.2 hand-off set (with the 1.1 set and the 1.0
   abstract it compares with). Every check of the set passed: the 678 LEF
   pins equal those of 1.0 in name, order, layer and shape, router access
   at every signal pin, ports in netlist, LEF and views, the GDS against
   the LEF, the four plain SDC files within 0.01 ps of the constraints, the
   scan chain file (16 chains, 8,270 flops) equal to 1.1's, and the spare
   table (1,145 cells). The comparison of the views with 1.1's passed its
   self-test (3 broken copies) and failed, the listed miss::

      FAIL: SS: arc axi_clk: minimum_period from axi_clk fall_constraint scalar value is 649.63 ps, the reference 648.236 ps (+1.394 ps)
      FAIL: 718 more differences
      VIEW COMPARISON FAIL

   The clock insertion rows of the views report matched 1.1's to 0.01 ps.
   The comparison of slack at each layout's own reference registers
   passed its self-test (6 broken copies) and failed, the listed
   ``tool:`` item (sample-in setup +7.7 against +9.9 ps, four more ``clk``
   interfaces 2.1 to 2.2 ps apart, ``clk`` to ``axi_clk`` hold at FF
   +14.7 against +14.9 ps, the ``s_axi_aresetn`` path)::

      58 comparisons, 8 failed
      SLACK COMPARISON FAIL

   The picture differed from the committed ``doc/images/spare_1.2.png``,
   which came from an earlier spare layout; the release run's picture is
   now committed in its place.
   27 min 2 s, exit 2 from the two listed misses.
