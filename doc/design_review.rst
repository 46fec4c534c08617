Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each worked concrete cases through it for
one kind of failure: ordinary operation, behaviour at limits, errors and mode
changes, and the area, timing and power budgets. A second review of the plan
and the requirements added cases C1 to C4. The plan of release 1.1, the
saturation counters made as an ECO, was reviewed in the same way against
the 1.0 documents and added cases E1 to E3, and the plan of speed grade
1125, release 1.1's function laid out at 888 ps, added cases S1 to S5.
Every case below held against the plan, and the plan was changed. The last column names the bench run,
assertion or layout run that shows each case. The review of release 1.2
follows in a part of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` is sampled low at edge E1, but a port's ready or valid comes
       from a flop on the registered reset and falls only at E2. A beat
       offered between E1 and E2 completes its handshake and is then lost.
       The same holds for AXI READY, BVALID and RVALID.
     - high
     - Port ready and valid flops are reset from the reset port as well as
       its registered copy. A handshake in the first reset cycle is dropped,
       and the interface says so.
     - runs ``core_reset`` and ``axi_reset``
   * - R2
     - A synchronous reset cannot reach flops behind a closed clock gate, so
       ``task_out_valid`` keeps a stale 1 through a core reset with the sink
       stalled, and stays unknown after power-up.
     - high
     - The registered reset is ORed into every clock gate enable whose flops
       have a reset. Port valid flops are never behind a clock gate.
     - four-state post-reset simulation, run ``core_reset`` with a stalled
       sink
   * - R3
     - With the output buffer full the host sets hold and loads gate words.
       The sink drains a sample, a slot frees, and a queued sample starts on
       a half-loaded gate matrix.
     - high
     - A clear hold bit is a start condition, evaluated in the same cycle as
       the others.
     - run ``config``, assertion on the start rule
   * - R4
     - An expert scale written between the drains of pass 3 and pass 4 gives
       a sample with half its bytes at the old scale.
     - medium
     - Scales and shifts are written only while held and idle, otherwise
       SLVERR with no effect.
     - run ``config``
   * - R5
     - At two lanes per group the gate phase forms only half the logits in
       64 cycles, and a second gate phase breaks the cycle formula.
     - high
     - Below four lanes each group has ``4 - L`` gate-only
       multiply-accumulate units used in the gate phase only.
     - lanes bench at ``L`` = 2 and 3
   * - R6
     - At three lanes a pass needs two slices from one single-port weight
       macro in the same cycle.
     - high
     - Slice ``s`` is stored in macro ``s mod 2`` of its half, so adjacent
       slices never share a macro.
     - lanes bench at ``L`` = 3
   * - R7
     - The latency table left out the four writes of the last beat, which
       cost three cycles if the start waits for them.
     - medium
     - A sample counts as complete once its last beat is in the input
       register. Its words are written long before they are read.
     - run ``workload`` (latency figure), assertion that no feature word is
       read before it is written
   * - R8
     - With both ports free the tower accepts a sample about every ten
       cycles, so a saturated workload misses the latency goal for every
       sample after the first.
     - high
     - Latency is defined for a sample with none queued ahead. The workload
       paces eight samples for latency, then streams 24 for the cadence.
     - run ``workload``
   * - R9
     - With all logic in the north band the middle column over the gate
       macro reaches 64 to 78% density where the wide buses meet, while much
       of the south band stays empty.
     - medium
     - Softmax and gate registers go above the gate macro, intake and sample
       buffer in the west strip, output buffer and task-out logic in the east
       strip, AXI and control registers beside the middle column.
     - placed density by region and global-route overflow in the layout
       runs
   * - C1
     - A core reset between the two beats of a sample drops beat 0. The
       sender saw a completed handshake and sends beat 1, which a beat
       counter takes as beat 0. Every later sample is built from halves of
       two samples.
     - high
     - The sample-in stream carries ``sample_in_first``. After a reset the
       intake discards beats until one is marked first, and counts them.
     - run ``core_reset`` (sender that does not restart at a sample
       boundary)
   * - C2
     - After a core reset the scales are cleared and the hold bit would reset
       to 0, so samples that keep arriving start with reset scales before
       software can reload them.
     - high
     - ``CONTROL.HOLD`` resets to 1. Software clears it after loading the
       configuration.
     - run ``core_reset`` (samples offered right after reset)
   * - C3
     - A one-edge ``rst_n`` pulse between two ``axi_clk`` edges drops a
       request in the core that the AXI side never learns about, and the bus
       hangs. After an AXI reset alone, the core's answer to an old read
       could be taken by a new read.
     - high
     - The core holds a reset indication for two ``clk`` cycles, and the AXI
       side ends every waiting or outstanding access with SLVERR while it is
       low. The core side of the crossing is also reset by the AXI domain's
       registered reset, so no old answer survives.
     - runs ``core_reset`` and ``axi_reset``
   * - C4
     - A valid flop cleared by the reset port reloads "beat available" from
       counts that clear only one edge later. A valid flop behind a closed
       clock gate misses the reset edge.
     - high
     - Port ready and valid flops are reset while the port or its
       registered copy is low, and are never behind a clock gate.
     - runs ``core_reset`` and ``axi_reset`` with single-edge pulses
   * - E1
     - The requantizer clamps a floor quotient of 127 whether or not it
       rounds up. With gate weight 1, feature 127, scale 1 and shift 0 the
       logit is 127 and in range, yet a flag taken from the clamp select
       counts it. A quotient of -129 that rounds to -128 is flagged the same
       way.
     - high
     - A value counts when its rounded quotient lies outside ``-128..127``,
       defined apart from the clamp select.
     - 1.1 bench run ``saturation`` (127 with and without round-up, -128,
       -129 rounding to -128, expert outputs far below -128), broken copy
       ``clamp_select`` of ``make eco-bench-test``
   * - E2
     - A one-cycle core reset clears the counters while a flag raised just
       before it is copied and added after it. A flag flop without reset
       behind a requantizer gate that closes after the reset keeps a 1, and
       the counter adds one in every cycle while the tower is held.
     - high
     - Every new flop is reset by the registered core reset at the same
       edge, and the flags are one-cycle pulses qualified by their stage's
       valid.
     - 1.1 bench run ``core_reset`` (one- and two-edge resets on saturating
       samples, both counters read in the first access after each reset),
       reset values of the new flops in ``make eco-gate-rules``
   * - E3
     - At ``L = 3`` the last pass sequences lane 2 (output 32), which the
       output filter drops, but its value can clip and a flag taken before
       the filter counts it.
     - medium
     - A requantizer flag is qualified by the filter that passes a value to
       the reducers or the softmax.
     - 1.1 lanes bench at ``L = 3`` with every expert weight at 127
       (``make eco-lanes``), broken copy ``no_filter`` of
       ``make eco-bench-test``
   * - S1
     - The scale and shift registers (252 flops) and their clock gate load
       straight from the AXI request registers, so their inputs are
       ``axi_clk`` to ``clk`` paths timed at one ``clk`` period. 1.0's worst
       crossing keeps 26.6 ps at 888 ps, and moving group 0's scales 33 to
       81 um west of the AXI front end adds wire and a gate enable with
       65 ps of setup to it.
     - high
     - The scale and shift registers and their gate stay beside the AXI
       front end. The scale products are closed inside the requantizers by
       threshold voltage and sizing.
     - ``axi_clk`` to ``clk`` setup at SS in ``make grade-check-paths``
       (+40.5 ps in run signoff-grade-03), and ``u_control`` in white in
       the grade's layout picture (``make grade-picture``)
   * - S2
     - Release 1.1 lets ``axi_clk`` arrive up to 27.8 ps late at SS. At
       888 ps its read path has 27.8 - 53 = -25.2 ps, so a slot that is
       legal for 1.1 fails setup with the grade, which is then no drop-in.
     - high
     - The crossing keeps at least 27.8 ps of setup slack at SS and 1.1's
       hold slack at FF in both directions, so the chip's skew rule is
       unchanged.
     - both directions of the crossing in ``make grade-check-paths``
       against 1.1's figures (run signoff-grade-03: ``axi_clk`` to ``clk``
       +40.5 ps setup and +69.8 ps hold, ``clk`` to ``axi_clk`` +30.7 ps
       hold), the skew margin in the flow's constraints of the grade,
       integration notes
   * - S3
     - The plan's reset row gave ``s_axi_aresetn`` half of ``clk``. The
       limits bind it to the ``s_axi_*`` budget of 888 ps, so constraints
       that follow a 444 ps row fail the sdc check, and a limit changed to
       match would halve its 1.0 share.
     - high
     - The 444 ps row covers ``rst_n``, ``scan_en``, ``scan_in`` and
       ``scan_out``. ``s_axi_aresetn`` stays in the AXI4-Lite group.
     - sdc check of the grade's sign-off (run signoff-grade-03) and of
       ``make grade-early`` in CI
   * - S4
     - The clock alone raises the VSS drop from 2.57% to about 2.72%. The
       plan's fallback densified the straps below M9, but the hand-off LEF
       carries M8 supply pins too, and denser M5 via stacks take M6 tracks
       over the macros, where 1.0 reached zero overflow only with
       three-cut arrays.
     - medium
     - M8 and M9 stay as in 1.0. If needed, the M5 straps are widened with
       three-cut arrays and the M6 overflow is checked again. The drop
       would reach 3% at about 69 mW of workload power at TT.
     - ir check of the grade's sign-off (run signoff-grade-03: 2.72% on
       VSS, so the grid stayed as in 1.0), global-route overflow of 0
       (``make grade-check-overflow``), the grade's 678 LEF pins equal to
       1.0's (``make grade-lef-pins``)
   * - S5
     - An endpoint falls short by 53 ps less its slack at 941 ps, so by at
       most 41 ps in 1.0 and 43 ps in 1.1, and about 480 endpoints lie
       under 53 ps, not 430.
     - low
     - The plan gives the shortfall as 53 ps less the slack and the count
       as about 480.
     - first placed timing of the grade (runs grade-01 and grade-04 in
       ``runs/grade_1125_layout.rst``: 7 and 11 failing endpoints after
       synthesis at 888 ps, before the placement repair)

Review of the release 1.2 plan (spare cells in the 1.1 layout)
--------------------------------------------------------------

The plan of release 1.2, spare cells placed in the fill space of the 1.1
layout for metal-only fixes, was reviewed in the same way against the 1.1
documents and the layout flow, and added cases P1 to P5. Each case held
against the plan, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The sizing case, ``FRAMING_ERRORS`` and ``CONFIG_ERRORS`` stopping at
       0xFFFFFFFF, assumed true flop outputs. Every flop is a scan flop
       with ``QN`` only, so the first level of the all-ones detect is an
       OR4 on ``QN``, or an AND4 where the netlist has true bits. A
       ``u_control`` cluster held one OR4, which put about 8 within 30 um
       of the counters against the 16 needed.
     - high
     - The detect is worked out on ``QN``: eight OR4, two OR4, an OR2 and
       an AND2 for each counter. Clusters in ``u_control`` carry two AND4x1
       and two OR4x1, at least 20 of each lie within 30 um of the counter
       flops, and release 1.2 carries a paper plan of the fix.
     - the record "Metal fix plan for saturating error counters" (nets
       cut, spares used, distances), checked against the layout by
       ``make spare-fix-plan``: 24 spares, 20 of them OR4x1, with a NOR2
       and an OR2 for ``CONFIG_ERRORS``, whose enable is active low; reach
       in ``make spare-check-spares``
   * - P2
     - The scan target check counts every cell with an ``SI`` pin as a scan
       flop and fails any flop on no chain, so about 65 spare SDFHx1 would
       fail it.
     - high
     - The check lists apart a ``spare_*`` flop with ``CLK``, ``D``,
       ``SE`` and ``SI`` on a tie net and ``QN`` open, and fails any other
       flop off a chain. Its self-test gains a spare with a live clock,
       which must fail.
     - scan target check on the 1.2 layout (``make spare-check-targets``)
       and on its broken copies (``make spare-check-targets-test``)
   * - P3
     - The router moves neighbouring wires and clock trunks whatever their
       wire type, and 1.1's ECO routed 3,845 nets again for 2,843 released.
       About 65 tie nets with about 2,600 pins under 1.1's M2 wiring could
       shift crossing and port slack while the worst slack stays put, and
       the frozen clock tree check does not compare wires.
     - high
     - The tie nets are routed on M1 to M3 with every 1.1 net held as
       fixed special wiring. The sign-off's frozen table keeps the wiring
       on M4 to M9, and a goal holds the nets routed again to the number of
       tie nets. Interface slack stays within 0.5 ps of 1.1's and the
       crossing at or above 1.1's. The global route reports its overflow.
     - frozen layers and goals of the 1.2 sign-off (release run
       signoff-spare-06: wiring on M4 to M9 and V3 to V8 unchanged, 66 nets
       routed again), port and crossing slack against 1.1's with 1.1's
       reference registers (``make spare-check-paths``: all 58 comparisons
       within 0.5 ps, 0.1 ps at most) and at
       each layout's own registers (``make spare-check-slack``: a listed
       miss, the budgets' register moved), overflow of the route step
       (``make spare-flow``)
   * - P4
     - The plan swapped only the GDS, DEF, LEF and netlist of the hand-off
       set, but the hand-off check reads the netlist with the SPEF and
       expects no unmatched object, and 1.1's SPEF has no tie nets.
     - medium
     - The whole set is written from the 1.2 database, and its arcs and
       insertion delays are compared with 1.1's.
     - hand-off check on the 1.2 set (``make spare-handoff-check``, release
       run signoff-spare-06): every check of the set passes but the
       comparison with 1.1's views, a listed miss: no view value differs
       by more than 0.5 ps (largest +0.36 ps; 1.33 ps in signoff-spare-05,
       before the nets of the views' paths were guarded from tie wires),
       but the load index of 12 output arcs moves by up to 0.012 fF and
       insertion delays differ by 0.01 to 0.02 ps
   * - P5
     - The flow's don't-use list bars every xp cell, which was 9 of the 16
       planned spare types, the 4-input gates among them. The block has
       never placed, accessed or timed them, they are slow at SS
       (NOR4xp25 about 25 ps per fF), and with outputs open a pin without
       access would be found only in the metal fix.
     - medium
     - Spares are drawn from the cells the flow may use, and the router's
       pin access is checked for every spare pin, outputs included.
     - pin access report of the 1.2 layout stage (``make spare-flow``)

Review of the release 1.2.1 plan (saturating error counters in metal)
---------------------------------------------------------------------

The plan of release 1.2.1, ``FRAMING_ERRORS`` and ``CONFIG_ERRORS``
stopping at 0xFFFFFFFF as a metal-only fix on the 1.2 base, was reviewed in
the same way against the 1.2 documents, the layout flow and the sign-off's
notes, and added cases F1 to F4. Each case held against the plan, and the
plan was changed. None of the cases covered the timing of the
``FRAMING_ERRORS`` fix, whose enable is the carry-in of the counter's
increment; the plan was changed again for it, and its route is open
(specification, section Saturating error counters). The runs below are
those of the first plan's layout (runs metal-09 and signoff-metal-probe-01)
unless they name the second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan preset each counter near 0xFFFFFFFF by a hierarchical
       write in the sign-off bench, which the sign-off's design check
       refuses and whose gate-level runs cannot follow (the counter is 32
       scan flops with other names there); 2^32 errors through the ports
       do not fit in a run.
     - high
     - The sign-off bench checks counting and the clear at reset through
       the ports. The top of the count is the project's own test: a unit
       test of the 1.2.1 ``control_regs`` with a preset, covered by the
       project's mutant run, and a gate-level case that loads both counters
       near the top through the scan chains, makes errors at the ports and
       unloads them.
     - ``make metal-unit`` and ``make metal-unit-mutants`` (10 of 10
       mutants fail the test); ``make metal-counter-case-base`` (the case
       fails on the 1.2 netlist, where both counters wrap); the case on the
       routed netlist of run metal-09 and on the 1.2 netlist with the
       current patch connected (``make metal-counter-case-plan``), both
       stopping at 0xFFFFFFFF; the case also failed on a variant patch
       whose fault the plan's simulation had missed (run metal-14);
       sign-off groups design, bench, coverage and mutants on the 1.2.1
       RTL
   * - F2
     - 1.2's tie nets run through the spare pins, so taking out a used
       pin's stub cuts off the tie pins behind it, and a cut net with 19
       loads that branches at its old driver's pin splits or keeps two
       drivers.
     - high
     - Each used cluster's tie net is routed again whole with 1.2's
       spacing rule and keep-outs; a cut net loses every M1 to M3 shape
       and via on its old driver's pin, and the enable gate is routed to
       each piece left; the stage stops on an open or a short before the
       splice.
     - route and splice of run metal-09 (0 violations; no open or short
       among 10,767 new shapes); sign-off of the same layout (run
       signoff-metal-probe-01): lvs passed, and routing found one V2 cut
       of a branch too close to a cut of its own held wiring, which the
       route step now counts; the later plans' routes are open (runs
       metal-10 to metal-17)
   * - F3
     - 1.2's ``axi_clk`` to ``clk`` setup at SS is +27.8 ps, at the chip's
       bar, the guard list skipped paths between clocks, and the
       ``CONFIG_ERRORS`` enable carries the AXI request, so its new gate
       lies on a crossing path.
     - medium
     - The crossing stays at or above 27.8 ps with no allowance; the nets
       of the 20 worst crossing paths each way join the guard list, with
       keep-outs along their whole length; the enable path is timed against
       the crossing bar before the splice.
     - final step of run metal-09 (``CONFIG_ERRORS`` enable +59.0 ps at SS
       on the flow's parasitics; worst ``axi_clk`` to ``clk`` +16.92 ps
       against 1.2's +16.96 ps there, and hold at FF +34.43 against
       +34.44 ps); not yet measured on a layout that signs off
   * - F4
     - The scratch session routes whole nets and the splice replaced a
       net's whole DEF statement, so a counter bit's net would get no
       branch or be routed again whole on M1 to M3, losing its wiring on
       M4 and above.
     - medium
     - Each branch is routed as a temporary two-pin net while the
       parent's 1.2 wiring is held, then appended to the parent's wiring,
       whose 1.2 segments stay byte for byte.
     - splice of run metal-09; frozen layers M4 to M9 and V3 to V8 (0
       changes) and the nets-rerouted goal (101 of 101) of run
       signoff-metal-probe-01
