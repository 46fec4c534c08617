mmoe_tower release 1.0
======================

``mmoe_tower`` is one multi-gate mixture-of-experts tower of the
HILLSIDE-MMOE recommendation inference accelerator, a flat ASAP7 hard block
that the chip places 32 times. It takes a 64-feature INT8 sample in two
256-bit beats, runs eight 64x32 INT8 experts and four 8-way softmax gates over
it, and sends four 32-byte task outputs, one sample every 576 cycles at
1.0625 GHz. Scales and weights are loaded over AXI4-Lite.

Release 1.0 is the layout of commit ``6be91a7``, built from a clean
checkout by ``make signoff`` and ``make handoff handoff-check`` in run
signoff-05. The RTL is that of the RTL freeze (``0c80d22``) but for its assertion
sections, whose change leaves the synthesized netlist unchanged.

Signed-off figures
------------------

The sign-off command ended with ``SIGNOFF PASS mmoe_tower: 28 passed`` under the release bars.

=============================================  ================  ==============
Target                                         Limit             Release 1.0
=============================================  ================  ==============
Setup slack at SS (941 ps)                     0                 +11.6 ps
Hold slack at SS and FF                        0                 +9.7 ps (FF)
Cycles per sample, sustained                   576               576
Sample latency                                 600 cycles        592 cycles
Static IR drop per rail                        3%                2.57% (VSS)
SLVT share of logic cells                      35%               9.6%
Die area (frozen outline)                      32,757.2 um2      32,757.2 um2
Router and DRC violations                      0                 0 and 0
Workload power at TT (estimate)                none              59.1 mW
=============================================  ================  ==============

The slack of each port is in the README's table. LVS, equivalence with the
synthesized netlist, clock crossings, the gate-level runs from random and
all-ones starts, coverage (100% of lines and branches) and mutants (27 of 30,
and 18 of 20 in control logic) passed in the same run.

Hand-off set
------------

GDS, LEF abstract, Liberty at SS and FF, the final netlist, SPEF and plain
SDC for ``func`` and ``shift`` at each corner, all from the post-route ECO
database, in ``build/handoff``. The integration notes describe each file and
the checks that ``make handoff-check`` makes on them.

Known limits and estimates
--------------------------

* The memories are the kit's abstract models with typical-only timing, so
  every memory path, the memory power, the total power and the IR drop are
  estimates. Their layout must be merged by the chip.
* OpenSTA leaves the gated registers untimed in ``shift``. The sign-off
  times them.
* DRC ran on the windows that the sign-off command chooses for a die this
  size, and markers in rules that stock blocks also break were not judged.

Open items
----------

* A write issued to the core domain at the ``axi_clk`` edge that first
  samples ``s_axi_aresetn`` low can be performed twice, which counts a
  refused configuration write twice in ``CONFIG_ERRORS``, and this release
  keeps the fault (the 1.2.1 RTL mends it).
* Five surviving mutants (1, 6, 28, 102 and 112) are neither killed nor
  proved. No port test can see them, and each proof ran out of its budget
  undecided, so ``make equiv-mutants`` fails. They stand in
  ``signoff/pending`` and in the specification's verification notes.
* The memories are typical-only abstract models, so memory paths, power and
  IR drop are estimates, and the chip must merge their layout.
* The sign-off's comparison of the netlist with the RTL rests on random
  simulation for 1,420 of 26,023 compare points (lane products). The
  project's own equivalence check of the placed netlist (``make equiv``) is a
  full proof.
* DRC ran on the 68 of 336 windows that the sign-off command draws for this
  die, and 39,236 markers in rules that stock blocks also break were not
  judged.
* The scan shift simulation runs without delays.
* The ECO stage does not time the TT corner, and has no retry if the router
  finds a pin without access.
