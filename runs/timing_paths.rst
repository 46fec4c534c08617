Timing: worst paths and port slack of the signed-off layout
===========================================================

Run signoff-03 is the whole sign-off of the layout with balanced scan chains
and the post-route ECO stage. It ended with ``SIGNOFF PASS mmoe_tower: 29
passed``. The worst paths below are the sign-off's own slack items. The slack
of each interface comes from ``make paths``, which times the final netlist in
OpenROAD on the sign-off's SPEF files, one mode and corner a session. Its
worst setup and hold in ``func`` equal the sign-off's to 0.1 ps (11.6 and
9.7 ps).

Worst paths
-----------

=====  =====  ======  ========  ===========================================  =====
Check  Mode   Corner  Slack ps  Start and end                                Depth
=====  =====  ======  ========  ===========================================  =====
setup  func   SS      11.6      ``g_group[2]`` lane 2 ``feature[2]`` to      20
                                ``product[14]``
hold   func   SS      24.6      ``g_group[4]`` lane 0 ``feature[4]`` to      0
                                ``feature[1]/SI``
hold   func   FF      9.7       ``u_control.task_scale[55]`` to              0
                                ``task_scale[7]/SI``
setup  shift  SS      4578.2    ``s_axi_aresetn`` to                         6
                                ``u_axi.s_axi_rdata[13]``
hold   shift  SS      24.6      same as ``func`` at SS                       0
hold   shift  FF      9.7       same as ``func`` at FF                       0
=====  =====  ======  ========  ===========================================  =====

Depth counts the cells between the launching register or port and the
endpoint.

* The setup path is the lane's 8 by 8 product, a carry-save tree of nine
  ``FAx1`` full adders, three ``MAJx2`` and the partial-product gates, in
  RVT and LVT. The largest stages are the launching scan flop (81 ps, LVT
  ``SDFHx1``), an ``AO221x1`` (65 ps) and an ``OA222x2`` (62 ps). The
  capture flop's clock arrives 10 ps before the launch flop's once the common
  path is credited.
* Both hold paths are scan links, a flop's ``QN`` straight into the next
  flop's ``SI``, which ``func`` times too because the scan flop's Liberty
  keeps the ``SI`` arc under case analysis. Clock-to-output (51 ps at SS,
  31 ps at FF) is the whole data path.
* In ``shift`` both clocks run at 10 ns, so setup has 4.6 ns to spare. The
  worst path is the AXI reset into the read data register.

Slack of each interface
-----------------------

``func`` mode. Setup is at SS and hold at FF, where each is worst.

===============================================  ========  =======
Interface                                        Setup ps  Hold ps
===============================================  ========  =======
Sample-in data, first and valid (in, 612 ps)     12.4      12.7
``sample_in_ready`` (out, 612 ps)                139.6     63.5
Task-out data, task and valid (out, 425 ps)      260.3     54.7
``task_out_ready`` (in, 425 ps)                  212.9     28.2
AXI4-Lite inputs (940 ps)                        520.2     9.8
AXI4-Lite outputs (940 ps)                       681.8     59.1
Memory outputs to registers                      485.2     179.8
Registers to memory inputs                       187.9     11.7
``clk`` to ``axi_clk``                           238.5     13.2
``axi_clk`` to ``clk``                           79.6      35.7
===============================================  ========  =======

The sign-off's own output items agree: ``output_hold/func/FF`` is 54.7 ps
at ``task_out_data[224]``. Paths through the memories rest on their
typical-only views, derated by 10%, and are estimates.

What limits the margin
----------------------

* Setup is held by two paths of about 12 ps: the lane product and the
  sample-in input. The sample-in budget leaves 329 ps inside the block. Its
  worst path is ``sample_in_valid`` through two cells into the enable of the
  input registers' clock gate (``u_intake.u_input_gate``). The gate's clock
  pin sits near the root of the tree, with 219 ps of insertion at SS against
  385 ps at the port registers, and the gate needs 65 ps of setup, so the
  gate and not the registers sets the port's margin.
* Hold at FF is held by scan links and the AXI write data input, at 9.7 and
  9.8 ps. The ECO stage repairs to 10 ps in its own timing, which reads
  0.4 ps more optimistic than the sign-off here.

What would raise it:

* SLVT for the lane product cone and its launching flops. The SLVT share is
  9.6% of the logic cells against a limit of 35%.
* A hold margin of 15 ps in the ECO stage, which would add buffers on the
  scan links and the AXI inputs at no setup cost, since both have over 100 ps
  of setup slack at SS.
* At the sample-in port, a copy of the input clock gate placed lower in the
  tree, so that its clock arrives closer to the registers' mean. The budget
  itself is the specification's.

Not checked
-----------

* OpenROAD leaves registers behind clock gates untimed in ``shift``, where
  the gates' test enable is held at 1, so the interface table is given for
  ``func`` only. The sign-off times those registers, and its ``shift`` items
  are the ones in the first table.
* Scan ports are not in the interface table. The sign-off's worst is
  ``output_setup/func/SS`` at 134.6 ps to ``scan_out[6]``.
