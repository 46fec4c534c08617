Synthesis: port budgets counted from the registers
==================================================

The first full build (synth-02) met 941 ps by 11 ps in its estimate, but a
build with the hierarchy kept missed by 117 ps on ``sample_in_valid``. The
estimate had counted the input delay of 612 ps from the clock source and then
credited the depth of the clock tree to the port, so the path started 217 ps
early::

   Path from sample_in_valid to u_intake.waiting_count[4]: starts at 395.118, arrives at 826.200, slack 60.501

Sign-off counts port budgets from the mean clock arrival at the registers, so
no such credit exists there. The synthesis script now sets a zero clock
latency after reading the constraints. Port paths then start where sign-off
starts them, and the intake paths became the tightest of the block::

   Path from sample_in_valid to u_intake.sample_in_ready: starts at 633.632, arrives at 883.158, slack 3.552

The intake was reworked afterwards to take the handshakes through shallower
logic (synth-04), which left the requantizer multiply as the worst path.

===========================  =========  =========  =========
Figure                       synth-02   synth-03   synth-04
===========================  =========  =========  =========
Cells                        48,948     48,324     45,979
Flops                        8,190      8,190      8,175
Standard-cell area (um2)     6,864      6,814      6,602
Estimate slack (ps)          +11        +4         0
Worst port-path slack (ps)   +60 (*)    +3.5       +34.6
SLVT share                   16.3%      15.4%      14.7%
===========================  =========  =========  =========

(*) with the tree credited to the port, so not comparable.

Synth-04 went through the layout flow to detailed placement with the
functional constraints: setup WNS +11.75 ps, TNS 0, hold -5.1 ps before the
clock tree, and 7,590 um2 of standard cells after repair (taps left out).
The placed netlist was proved equal to the RTL, and the early sign-off run
passed its sdc, constrained and exceptions checks.

The cell count is close to the planned 48,000. A build with the hierarchy
kept counts the units as follows (47,576 cells in all, 1,600 more than the
flat build):

=======================  =====  ============
Unit                     Count  Cells each
=======================  =====  ============
expert_group             8      3,072
gate_softmax             1      7,415
task_reducer             4      1,451
weight_store             1      3,086
control_regs             1      2,921
task_output              1      1,960
sample_intake            1      604
sequencer                1      592
axi_lite_slave           1      521
=======================  =====  ============

Of an expert group, the requantizer takes 1,511 cells and each lane about
345. The lane and softmax registers moved behind clock gates before synth-04,
which saved about 2,300 cells of load enables.
