Release 1.2 release run
=======================

Release run of commit ``e8e86b0``
---------------------------------

Commit ``e8e86b0`` guards the nets of the paths that the hand-off timing
views carry from spare pins and tie wires (``runs/spare_layout.rst``,
spare-13), and ``4c0d63d`` before it corrects the views report's minimum
period path. They change the spare stage, the goals of the 1.2 sign-off
and the hand-off views report only, so the 1.0, 1.1 and grade layouts and
their sign-offs are those of the run of ``eaeb3b3`` below; they were not
run again on this commit. Run signoff-spare-06 built and signed off 1.2 in
one clone of ``e8e86b0``, beside the locked files, with an empty ``build/``
and an empty ``HOME``, ``make spare-signoff`` first with nothing built
before it. Sign-off ran with 8 jobs (``SPARE_SIGNOFF_JOBS=8``).

#. signoff-spare-06: ``make -k spare-signoff SIGNOFF_OPTIONS=--release``
   synthesized and laid out 1.0, built the patched 1.1 copy, the 1.1 ECO
   layout and the spare stage, ran the sign-off of ``mmoe_tower_spare`` and
   then ``make spare-checks``. 95 min 40 s, exit 2 from two of the own
   checks (below)::

      SIGNOFF PASS mmoe_tower_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Lock, frozen (20 of 20), goals (8 of 8: 1,162 cells added of 2,324
   allowed, 0 removed, resized or moved, 66 nets routed again of 66) and
   record (16 of 16) passed among them. Figures: setup +8.731 ps at SS (the
   listed ``tool:`` item: the ``clk`` port budgets count from
   ``g_group[4].u_group.g_lane[3].u_lane.feature[5]``), hold +24.501 ps at
   SS and +8.169 ps at FF, 59.269 mW at TT, IR drop 2.57% (VSS), cell area
   8,174.3 um2. The 1.0, 1.1 and 1.2 final DEFs are byte-identical to those
   of the working build (spare-13 for 1.2).

   The own checks: scan shift simulation (16 chains, 8,270 flops, 66 spare
   flops off the chains by design) with its self-tests and the spare flop
   on a live clock refused, four-state reset check, target check and its
   self-test, SLVT 11.1%, and the spare check (``SPARE CHECK PASS``,
   coverage 24.9 and 14.9 um, reach 25, 25, 13 and 13) passed. The path
   comparison with 1.1's reference registers passed its self-test (7
   broken copies) and all 58 comparisons, none more than 0.1 ps apart::

      worst path            shift  setup SS        4577.3970  4577.2944     -0.1026  pass
      58 comparisons, 0 failed
      SLACK COMPARISON PASS

   Two failed. The spare check's self-test counted its coverage case as
   not caught: the check failed that broken copy on coverage (109 cells
   beyond 25 um) but listed five other cells before the one the test
   named. ``1d3ff59`` matches the case by the failure's count line. The
   paper plan of the counter fix (``make spare-fix-plan``) no longer matched
   ``runs/spare_fix_plan.rst``, which ``2e5f6ee`` writes again from this
   layout. Both were run again in the same clone and build at ``2e5f6ee``,
   which changes no layout input (below).

#. ``make -k spare-handoff-check spare-check-slack spare-picture`` then
   wrote and checked the 1.2 hand-off set. Every check of the set passed:
   the 678 LEF pins equal those of 1.0 in name, order, layer and shape,
   router access at every signal pin in four orientations, ports in
   netlist, LEF and views, the GDS against the LEF, the four plain SDC
   files within 0.01 ps of the constraints, the scan chain file (16 chains,
   8,270 flops) equal to 1.1's, and the spare table (1,162 cells). The
   comparison of the views with 1.1's passed its self-test (3 broken
   copies) and failed, the listed miss, with no value beyond 0.5 ps::

      2676 arcs compared in both views, with 7888 tables and 258608 values
      Largest table difference +0.360 ps at SS arc s_axi_rdata[27]: rising_edge from axi_clk cell_rise at input_net_transition 160, total_output_net_capacitance 11.52 (629.46 ps against 629.1 ps)
      VIEW COMPARISON FAIL

   Its 173 findings are the load index of 12 output arcs
   (``task_out_data[131]`` to ``[141]`` and ``s_axi_bresp[0]``, 0.0001 to
   0.012 fF), two FF arcs that the view writer sampled at other load
   points (``task_out_data[70]`` and ``[141]``), and 12 of the 24 clock
   insertion figures of the views report, 0.01 to 0.02 ps from 1.1's (this
   split was read from the comparison's own functions, run again on the two
   sets). The comparison of slack at each layout's own reference
   registers passed its self-test (6 broken copies) and failed, the listed
   ``tool:`` item::

      sample_in_data_valid  func   setup SS              9.9        8.7        -1.2  FAIL: beyond 0.5 ps
      clk_to_axi_clk        func   hold FF floor        14.9       14.6        -0.3  FAIL: below the reference
      58 comparisons, 7 failed
      SLACK COMPARISON FAIL

   The other five are ``sample_in_ready``, ``task_out``, ``task_out_ready``
   and ``clk_to_axi_clk`` setup at SS, 1.1 to 1.2 ps apart, and the worst
   path. The ``clk`` budgets count from
   ``g_group[4].u_group.g_lane[3].u_lane.feature[5]`` at SS and
   ``g_group[0].u_group.g_lane[2].u_lane.accumulator[5]`` at FF, where 1.1
   has ``u_task_output.half[0][8]`` and
   ``g_task[2].u_reducer.products[3][13]``.
   The picture, drawn from the new layout, is committed as
   ``doc/images/spare_1.2.png``. 35 min 1 s, exit 2 from the two listed
   misses.

#. In the same clone and build, moved to ``2e5f6ee``: ``make
   spare-check-spares-test spare-fix-plan``, 2 min 43 s, exit 0: the spare
   check's self-test caught all 17 broken copies and the spare table's
   three cases (coverage: ``FAIL coverage: 109 standard cells beyond the
   coverage distance``), and ``runs/spare_fix_plan.rst`` is the plan of
   this layout (longest distance 37.80 um, the sum 1,510.60 um). The final
   DEFs were not built again, since no input of theirs changed.

Release run of commit ``6ae6e40``
---------------------------------

Commit ``6ae6e40`` keeps the spare pins and tie wires of cluster
``spare_c20`` off the tracks beside the two nets of the ``s_axi_aresetn``
input path (``runs/spare_layout.rst``, spare-12). It changes the files of the
spare stage only (``flow/spare.mk``, ``flow/spare/route.tcl``,
``flow/spare_keepout.py``, ``flow/spare_plan.py``), so the 1.0, 1.1 and grade
layouts and their sign-offs are those of the earlier run below; they were
not run again on this commit. Run signoff-spare-05 built and signed off 1.2
in one clone of ``6ae6e40``, beside the locked files, with an empty
``build/`` and an empty ``HOME``, ``make spare-signoff`` first with nothing
built before it. Sign-off ran with 8 jobs (``SPARE_SIGNOFF_JOBS=8``).

#. signoff-spare-05: ``make -k spare-signoff SIGNOFF_OPTIONS=--release``
   synthesized and laid out 1.0, built the patched 1.1 copy, the 1.1 ECO
   layout and the spare stage, ran the sign-off of ``mmoe_tower_spare`` and
   then ``make spare-checks``. 85 min 42 s, exit 0::

      SIGNOFF PASS mmoe_tower_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

   Lock, frozen (20 of 20), goals (8 of 8: 1,145 cells added, 0 removed,
   resized or moved, 65 nets routed again) and record (16 of 16) passed
   among them. Figures: setup +7.718 ps at SS (the listed ``tool:`` item:
   the ``clk`` port budgets count from
   ``g_group[1].u_group.g_lane[1].u_lane.accumulator[12]``, as in
   signoff-spare-03), hold +8.169 ps at FF, 59.269 mW at TT, cell area
   8,172.5 um2. The 1.0 and 1.1 final DEFs are byte-identical to those of
   the working build, and the 1.2 final DEF to that of spare-12.

   The own checks, each run and passed: scan shift simulation (16 chains,
   8,270 flops) with its self-tests and the spare flop on a live clock
   refused, four-state reset check, target check and its self-test, SLVT
   11.1%, the spare check (``SPARE CHECK PASS``, coverage 24.9 and 14.9 um,
   reach 25, 25, 13 and 13) and its 17 broken copies, the paper plan and its
   7 cases. The path comparison with 1.1's reference registers passed its
   self-test (7 broken copies) and all 58 comparisons; the
   ``s_axi_aresetn`` path, 0.53 ps slower in signoff-spare-03, is now
   0.025 ps slower::

      worst path            shift  setup SS        4577.3970  4577.3721     -0.0249  pass
      58 comparisons, 0 failed
      SLACK COMPARISON PASS

#. ``make -k spare-handoff-check spare-check-slack spare-picture`` then
   wrote and checked the 1.2 hand-off set. Every check of the set passed: the 678 LEF pins equal
   those of 1.0 in name, order, layer and shape, router access at every
   signal pin in four orientations, ports in netlist, LEF and views, the
   GDS against the LEF, the four plain SDC files within 0.01 ps of the
   constraints, the scan chain file (16 chains, 8,270 flops) equal to
   1.1's, and the spare table (1,145 cells). The comparison of the views
   with 1.1's passed its self-test (3 broken copies) and failed, the listed
   miss::

      2676 arcs compared in both views, with 7888 tables and 259205 values
      Largest table difference +1.325 ps at SS arc axi_clk: minimum_period from axi_clk fall_constraint scalar value (649.561 ps against 648.236 ps)
      VIEW COMPARISON FAIL

   Of its 630 findings, 492 are values beyond 0.5 ps (the ``axi_clk``
   minimum period, ``sample_in_data[53]`` setup and hold at SS up to +0.89
   ps, the clock-to-output of ``s_axi_rdata[20]``, ``[27]`` and ``[29]`` at
   SS up to +0.54 ps), 126 are load indexes of eight output arcs moved by
   0.002 to 0.005 fF, and 12 are clock insertion figures of the views
   report 0.01 to 0.02 ps from 1.1's (this split was read from the
   comparison's own functions, run again on the two sets). The comparison
   of slack at each layout's own reference registers passed its self-test
   (6 broken copies) and failed, the listed ``tool:`` item::

      sample_in_data_valid  func   setup SS              9.9        7.7        -2.2  FAIL: beyond 0.5 ps
      clk_to_axi_clk        func   hold FF floor        14.9       14.7        -0.2  FAIL: below the reference
      58 comparisons, 7 failed
      SLACK COMPARISON FAIL

   The other five are ``sample_in_ready``, ``task_out``, ``task_out_ready``
   and ``clk_to_axi_clk`` setup at SS, 2.1 to 2.2 ps apart, and the worst
   path. The picture, drawn from the new layout, is committed as
   ``doc/images/spare_1.2.png``. 37 min 16 s, exit 2 from the two listed
   misses.

Earlier release run of commit ``eaeb3b3``
-----------------------------------------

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
