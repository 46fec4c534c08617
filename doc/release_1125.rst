mmoe_tower speed grade 1125
===========================

Speed grade 1125 is the tower of release 1.1 for the faster part of the
accelerator, which runs its towers at 1.125 GHz (888 ps) and AXI4-Lite at
562.5 MHz. The function, registers, cadence and latency are those of release
1.1. The layout is new, from synthesis at 888 ps, and keeps the outline, the
pins and the M8 and M9 supply pins of release 1.0, so the chip can place it
in the same slot. Releases 1.0 and 1.1 are unchanged, and ``make`` still
rebuilds both.

.. image:: images/grade_1125.png
   :width: 400

The picture shows the grade's layout, with the control registers of
``u_control`` in white (``make grade-picture``). The scale and shift
registers stay in the middle column below the AXI front end, where 1.1 has
them too.

The grade is signed off as the level ``mmoe_tower_1125``
(``signoff/mmoe_tower_1125.toml``) with its own locked limits and
constraints. Its layout settings are in ``flow/mmoe_tower_1125``, which
reads those of release 1.0 and changes three of them (specification,
section Speed grade 1125).

Signed-off figures
------------------

The figures are those of the grade's whole sign-off in the run named in the
README, and port and crossing slack is from ``make grade-check-paths`` on
that run's parasitics.

=============================================  ================  ==============  ==============
Target                                         Limit             Release 1.1     Grade 1125
=============================================  ================  ==============  ==============
Clock period                                   as specified      941 ps          888 ps
Setup slack at SS                              0                 +9.9 ps         +11.5 ps
Hold slack at SS and FF                        0                 +8.2 ps (FF)    +8.2 ps (FF)
``axi_clk`` to ``clk`` setup at SS             27.8 ps           +27.8 ps        +40.5 ps
``axi_clk`` to ``clk`` hold at FF              34.4 ps           +34.4 ps        +69.8 ps
``clk`` to ``axi_clk`` hold at FF              14.9 ps           +14.9 ps        +30.7 ps
Cycles per sample, sustained                   576               576             576
Sample latency                                 600 cycles        592 cycles      592 cycles
Static IR drop per rail                        3%                2.57% (VSS)     2.72% (VSS)
SLVT share of logic cells                      35%               11.3%           12.2%
Die area (1.0 outline)                         32,757.2 um2      32,757.2 um2    32,757.2 um2
Global-route overflow                          0                 see 1.1 notes   0
Router and DRC violations                      0                 0 and 0         0 and 0
Workload power at TT (estimate)                none              59.3 mW         62.9 mW
=============================================  ================  ==============  ==============

The crossing limits are release 1.1's own crossing slack, which sets the
clock skew that the chip may allow between the two clock pins. The grade
keeps it, so the chip's skew rule does not change.

Power rises by 3.7 mW. The shorter period alone scales 1.1's 59.3 mW to
62.8 mW, because the memories' power in the limits scales with the clock
and the logic switches as often per cycle. The remaining 0.1 mW is the
grade's own netlist: 8,145.5 um2 of cells against 8,048.0 um2, and more
LVT and SLVT cells.

What was checked
----------------

* The sign-off command under the release bars, with lock, frozen (ports,
  pins, pin order and outline of the 1.0 database), goals and record among
  its checks. The bench is release 1.1's: eight runs, 100% of lines and
  branches, and mutants caught 27 of 30 and 19 of 20 in control logic.
* The project's own checks on the grade's layout (``make grade-checks``):
  the scan shift simulation through all 16 chains and its self-test, the
  four-state reset check of the 1.1 RTL, the floorplan and scan target
  check and its self-test, the SLVT count, the global-route overflow and
  the path reports.
* The hand-off set passes ``make grade-handoff-check``, and its LEF has the
  same 678 pins as that of 1.0 (``make grade-lef-pins``), a check that
  ``make grade-lef-pins-test`` shows failing on four broken copies.
* CI runs the grade's design description check, its lock and design
  groups, its layout flow through placement with the log and target checks,
  and the early sign-off on the placed DEF.

Known limits and open items
---------------------------

* A write issued to the core domain at the ``axi_clk`` edge that first
  samples ``s_axi_aresetn`` low can be performed twice, which counts a
  refused configuration write twice in ``CONFIG_ERRORS``, and this release
  keeps the fault (the 1.2.1 RTL mends it).
* Hold at FF is +8.2 ps at sign-off, under the 10 ps margin that the
  flow's repair meets on its own parasitics (+10.2 ps there).
* The memories are typical-only abstract models, so memory paths, power and
  IR drop are estimates, as in 1.0 and 1.1.
* The scan chains are stitched by the grade's own placement, so the test
  patterns of 1.1 do not fit the grade.
* The mean ``clk`` insertion is about 9 ps longer than in 1.0 at SS, which
  the chip's tree must allow for when it takes the grade into a slot
  balanced for 1.0.
* DRC ran on the 68 windows of the release run's draw only.
