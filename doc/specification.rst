mmoe_tower specification
========================

The tower is one of 32 identical multi-gate mixture-of-experts units of the
HILLSIDE-MMOE recommendation inference accelerator. It takes a sample of 64
INT8 features from the shared-bottom block, runs eight 64x32 INT8 experts and
four 8-way gates over it, and sends four 32-byte task outputs to the task
heads. It is hardened as one flat ASAP7 block, ``mmoe_tower``, closed at
941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

Ports, registers and the outcome of every collision are given in the
interface specification (doc/interface.rst). This document gives the
function, the schedule, the arithmetic, the memories, the clocks and resets,
and the physical plan.

Data flow
---------

A sample is processed in nine phases of 64 cycles that follow each other with
no idle cycle. A new sample can start every 576 cycles while samples wait.

#. Gate phase. Feature ``f`` of the sample is broadcast to all 32 lanes in
   cycle ``f`` of the phase. Lane ``(e, j)`` (expert group ``e``, lane ``j``
   of the group) multiplies it by the gate weight ``Wg[j][e][f]``, byte
   ``4e + j`` of gate word ``f``. After 64 cycles the lanes hold the 32 gate
   logits, lane ``(e, j)`` holding task ``j``'s logit for expert ``e``.
#. Passes ``p = 0..7``. Lane ``(e, j)`` computes output ``o = 4p + j`` of
   expert ``e``, the sum over ``f`` of ``x[f] * We[e][o][f]``, reading
   weight word ``(p, f)``.
#. At the end of each phase every accumulator is copied to its lane's 24-bit
   result register, and the accumulator starts the next phase with no gap.
#. Requantize. Each expert group has one requantizer, which takes its four
   result registers in four cycles. It applies the expert's scale and shift
   (passes) or the task's scale and shift (gate phase, lane ``j`` is task
   ``j``), rounds half to even and saturates to INT8. Expert outputs then
   get ReLU. Gate logits are INT8 in sixteenths.
#. Softmax, after the gate phase only, per task over its eight logits. All
   32 gates are registered before the first requantized result of pass 0
   reaches the reducers.
#. Combine. In requantizer cycle ``k`` the eight groups deliver
   ``y[e][4p + k]``. Each of the four task reducers forms the sum over ``e``
   of ``g[t][e] * y[e][o]``, divides it by 256 with round half to even,
   saturates it and writes the byte into the output buffer.
#. Out. When a sample is complete its four beats leave in task order 0 to 3.

Size parameter
~~~~~~~~~~~~~~

``LANES_PER_GROUP`` (``L``) is 4 in the hardened block and may be set from 2
to 4. A sample then takes ``64 + 64 * ceil(32 / L)`` cycles: 576 at ``L = 4``,
768 at ``L = 3`` and 1088 at ``L = 2``. Pass ``q`` computes outputs ``L*q`` to
``L*q + L - 1`` of every expert, and a lane whose output would be 32 or more
is idle in that pass. The gate phase must still form 32 logits in 64 cycles,
so below ``L = 4`` each group has ``4 - L`` gate-only multiply-accumulate
units that compute the logits of tasks ``L`` to 3. They are fed from the gate
word and their clock is gated off outside the gate phase.

Arithmetic
----------

The reference model (model/mmoe_model.py) implements this section bit for
bit. All values are two's complement unless stated.

Inputs and weights
~~~~~~~~~~~~~~~~~~

* ``x[f]``, ``f = 0..63``: signed bytes. Beat 0 of a sample carries features
  0 to 31 and beat 1 features 32 to 63, feature ``k`` of a beat in bits
  ``[8k+7:8k]``.
* ``We[e][o][f]``: signed expert weights, expert ``e = 0..7``, output
  ``o = 0..31``, feature ``f``.
* ``Wg[t][e][f]``: signed gate weights, task ``t = 0..3``.
* ``ES[e]``, ``EN[e]``: the expert's scale (16 bits, unsigned) and shift
  (5 bits, 0 to 31). ``TS[t]``, ``TN[t]``: the task's.

Sums
~~~~

Every dot product is exact: ``acc = sum over f of x[f] * w[f]`` lies within
``-2^20 .. 2^20`` and is kept in a 24-bit accumulator, which can never
overflow.

Requantize
~~~~~~~~~~

``rq(acc, S, N)`` multiplies ``acc`` by the unsigned ``S`` (a 40-bit signed
product), divides by ``2^N`` with round half to even, and saturates the
quotient to ``-128..127``. For ``N = 0`` the product is taken as is. Round
half to even means: with ``q = floor(v / 2^N)`` and ``r = v - q * 2^N``,
the result is ``q + 1`` if ``r > 2^(N-1)``, ``q + (q mod 2)`` if
``r = 2^(N-1)``, and ``q`` otherwise. Floor rounds toward minus infinity.

* Expert output: ``y[e][o] = max(0, rq(acc, ES[e], EN[e]))``, so
  ``0 <= y <= 127``.
* Gate logit: ``l[t][e] = rq(acc, TS[t], TN[t])``, a signed byte read in
  sixteenths.

Softmax
~~~~~~~

For each task ``t``:

#. ``m = max over e of l[t][e]``.
#. ``d[e] = m - l[t][e]``, an integer from 0 to 255.
#. ``T[e] = EXP[d[e]]`` for ``d[e] < 128``, else 0. ``EXP`` is the table
   below, ``EXP[k] = floor(65535 * exp(-k / 16) + 0.5)``, 16 bits unsigned.
#. ``S = sum over e of T[e]``, from 65,535 to 524,280 (19 bits).
#. ``R = floor(2^39 / S)``, from 1,048,592 to 8,388,736 (24 bits).
#. ``g[t][e] = min(255, floor((T[e] * R + 2^30) / 2^31))``, an unsigned
   8-bit fraction in 256ths.

A logit that is alone at the maximum, with every other one 128 or more
sixteenths below it, gets gate 255 and the others 0. Equal logits get equal
gates: eight equal logits give ``S = 524,280``, ``R = 1,048,592`` and a
gate of 32 each.

``EXP[0..127]``::

   65535 61564 57834 54330 51039 47946 45042 42313 39749 37341 35078 32953 30957 29081 27319 25664
   24109 22648 21276 19987 18776 17639 16570 15566 14623 13737 12905 12123 11388 10698 10050  9441
    8869  8332  7827  7353  6907  6489  6096  5726  5379  5054  4747  4460  4190  3936  3697  3473
    3263  3065  2879  2705  2541  2387  2242  2107  1979  1859  1746  1641  1541  1448  1360  1278
    1200  1128  1059   995   935   878   825   775   728   684   642   604   567   533   500   470
     442   415   390   366   344   323   303   285   268   252   236   222   209   196   184   173
     162   153   143   135   127   119   112   105    99    93    87    82    77    72    68    64
      60    56    53    50    47    44    41    39    36    34    32    30    28    27    25    23

Combine
~~~~~~~

``out[t][o] = min(127, rhe(sum over e of g[t][e] * y[e][o], 8))``, where
``rhe(v, 8)`` is ``v / 256`` with round half to even as above. The sum is
never negative, so the output byte lies in ``0..127``.

Saturation counts
~~~~~~~~~~~~~~~~~

Release 1.1 counts clipped values in two registers (see the interface
specification, section Saturation counters). A requantizer value counts when
its rounded quotient ``q + c`` lies outside ``-128..127``, where ``q`` is
the floor quotient and ``c`` the round-half-to-even increment of Requantize.
This differs from the clamp of the 1.0 requantizer in two cases, both in
range and not counted: a floor quotient of 127 that does not round up, which
the clamp selects anyway, and a floor quotient of -129 that rounds to -128.
Only values that reach the softmax or the reducers count: every gate logit,
and every expert output ``o < 32``. An expert output below -128 counts,
although ReLU then gives 0.

An output byte counts when ``rhe(sum over e of g[t][e] * y[e][o], 8)``
exceeds 127. The sum is never negative, so no output byte is clipped below.

Output beat
~~~~~~~~~~~

Beat ``t`` of a sample carries ``out[t][0..31]``, output ``o`` in bits
``[8o+7:8o]``, with ``task_out_task = t``.

Schedule and flow control
-------------------------

Flow control is by whole samples, so the array never stalls inside a sample.
A sample starts only in a cycle in which all of these hold:

* its last beat has been captured in the input register,
* a slot of the output buffer is free for it,
* the intake hold bit (``CONTROL.HOLD``) is clear,
* the array can accept a start, which is at most once every
  ``64 + 64 * ceil(32 / L)`` cycles.

The last beat's four words are written into the sample buffer in the four
cycles after capture, long before the gate phase first reads the word that
holds them (word 4, near cycle 29 of the gate phase).

``sample_in_ready`` comes from a flop, and the interface specification
(section Sample-in stream) gives the cycles in which it is low.
``task_out_valid``, ``task_out_task`` and ``task_out_data`` come from flops,
and ``task_out_ready`` feeds only flop enables.

Samples leave in the order in which they arrived. The sample buffer holds 16
samples and the output buffer 8.

Latency
~~~~~~~

Latency is the number of cycles from the cycle in which the last input beat
of a sample is accepted (valid and ready both high) to the first cycle in
which the first output beat of that sample is valid,
with ``task_out_ready`` high and no other sample queued ahead. A queued
sample also waits up to 576 cycles for each sample ahead of it, and that
wait is not latency. The limit is the cycles per sample plus 24: 600 at
``L = 4``, 792 at ``L = 3`` and 1112 at ``L = 2``.

========================================================  ======
Step                                                      Cycles
========================================================  ======
Input register and start decision                         2
Sample buffer read, feature and broadcast registers       3
Gate phase and eight passes                               576
Last multiply and accumulate                              2
Requantizer, four lanes in series, and its pipeline       6
Reducer pipeline                                          2
Output assembly to the first beat                         1
Total                                                     592
========================================================  ======

The first beat can be assembled from the output buffer and a bypass of the
last pass's results, since it needs bytes 28 to 31 of task 0.

Configuration
-------------

Expert and gate weights live in the weight macros and are loaded over
AXI4-Lite through a 256-bit staging register. Every configuration write
(weight windows, scales and shifts) and every read-back of a macro window is
accepted only while ``CONTROL.HOLD`` is set and the array is idle. The array
is idle when no sample has started whose last output byte is not yet written
into the output buffer. Finished samples that wait in the output buffer, and
samples that wait in the sample buffer, do not make it busy. An access
refused for this reason ends with SLVERR and has no effect.

Because the hold bit also stops sample starts, a queued sample never starts
during a load, and no sample sees a mix of old and new scales. ``HOLD`` is
set by reset, so after a core reset no sample starts until software has
loaded the configuration and cleared it. Weights in the macros survive both
resets and are undefined after power-up.

Weight layout
~~~~~~~~~~~~~

An expert weight word is indexed by slice ``s = 0..7`` (outputs ``4s`` to
``4s + 3``) and feature ``f``. Byte ``4e + j`` of word ``(s, f)`` is
``We[e][4s + j][f]``. Half 0 of the word (bytes 0 to 15, groups 0 to 3) is
stored in weight macro ``s mod 2``, half 1 (bytes 16 to 31, groups 4 to 7) in
weight macro ``2 + s mod 2``, both at address ``(s div 2) * 64 + f``. Adjacent
slices therefore never share a macro, and at ``L = 3`` a pass that spans two
slices reads both macros of a half in one cycle.

Gate word ``f`` holds ``Wg[j][e][f]`` in byte ``4e + j``.

Memories
--------

=====================  ======================  ============  ==============================================
Instance               Macro                   Organization  Use
=====================  ======================  ============  ==============================================
``u_weight_0..3``      ``fakeram_256x128``     256 x 128     expert weights, one port
``u_gate_mem``         ``fakeram7_64x256``     64 x 256      gate weights, one port
``u_sample_buffer``    ``fakeregfile_128x64``  128 x 64      16 samples of 8 words, 1R1W
``u_output_buffer``    ``fakeregfile_128x64``  128 x 64      8 samples x 4 tasks x 4 words, 1R1W
=====================  ======================  ============  ==============================================

Sample buffer word ``8 * slot + w`` holds features ``8w`` to ``8w + 7`` of the
sample in that slot. Output buffer word ``16 * slot + 4t + w`` holds outputs
``8w`` to ``8w + 7`` of task ``t``, and is written in 32-bit halves with the
write mask.

The macros have a typical timing view only, and are derated by 10% in every
corner. The behavioural models of the kit do not match these macros' pins,
so the project has its own (rtl/models/).

Clocks, resets and modes
------------------------

===========  ========  ===================================================
Clock        Period    Use
===========  ========  ===================================================
``clk``      941 ps    everything except the AXI4-Lite front end
``axi_clk``  1882 ps   the AXI4-Lite front end
===========  ========  ===================================================

Both clocks come from one generator outside the tower. Every rising edge of
``axi_clk`` coincides with a rising edge of ``clk``, every second one. Paths
between them are timed at one ``clk`` period. None is false or multicycle,
and there are no synchronizers.

Resets
~~~~~~

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both
are synchronous and active low. Each is registered once at the boundary and
then distributed as a timed synchronous reset. The flops that drive a port's
ready or valid output are reset while either the reset port or the registered
reset is low, and never sit behind a clock gate. They fall at the first edge
at which the reset is sampled low and stay low until the edge after the
registered reset rises. The interface specification (section Resets at the
ports) gives what becomes of a handshake completed in the first reset cycle.

The registered reset of a domain is ORed into the enable of every clock gate
whose flops have a reset, because a synchronous reset cannot reach flops
behind a closed gate.

A reset of one domain alone has these effects:

* ``rst_n`` alone drops every sample in the tower, clears the counters,
  scales, shifts and staging register, sets ``HOLD``, and ends with SLVERR
  every AXI access that meets the core reset indication (interface
  specification, section Resets at the ports). Weights survive. The intake
  then waits for a beat marked first.
* ``s_axi_aresetn`` alone drops the AXI transactions in flight. An access
  that had already reached the core domain may or may not take effect, and
  if it does, before any later access. The core domain is unaffected
  otherwise, and the response of an access that was in flight is discarded,
  never given to a later access.

Modes
~~~~~

``func`` holds ``scan_en`` at 0 and runs both clocks. ``shift`` holds
``scan_en`` at 1, with both clock ports at 10 ns and in phase from the
tester. The block has full scan in 16 chains of nearly equal length. A chain
may pass from one clock to the other once, through a lockup latch. Clock gates
(``clock_gate``, an integrated clock gate with its test enable on
``scan_en``) sit on each expert group's lanes, each requantizer, the
reducers, the softmax, the input and output registers and the configuration
registers.

Physical plan
-------------

Size
~~~~

The first full synthesis at ``L = 4`` gave 45,979 cells (8,175 flops, 45
clock gates) and 6,602 um2 of standard cells, against the plan's estimate
of about 48,000. The eight expert groups take about 3,070 cells each, the
softmax 7,400, each reducer 1,450, and the weight store, configuration
registers and task output about 3,100, 2,900 and 2,000. Layout adds about
25% of cell area, most of it hold buffers on the scan links. The seven
macros take 7,736 um2.

Outline
~~~~~~~

The outline is fixed at RTL freeze from the frozen netlist:

* core area = (standard-cell area + macro area) / 0.46,
* core width / core height = 1.3.

With 6,602 um2 of cells this gives about 201 x 155 um. The frozen figures
are set in the flow's block setup and given in the README. The die adds a
2.16 um margin, a multiple of the row height and of the M4 pitch, on each
side. Utilization is measured the same way on the placed design by the
flow's target check.

Floorplan
~~~~~~~~~

The macros are 84 um tall at most, about 55% of the core height, so they
stand in one south band, flush on the south core edge, and the logic that
reads them sits above. Every macro has its pins on its west edge (M4), and
only orientations N and MY are used, so the pins can face their logic.

From west to east the band holds:

* the sample buffer, mirrored so its pins face east, at the west core edge,
* a 20 um strip for the intake logic,
* weight pair 0: ``u_weight_0`` mirrored, a 14 um channel, ``u_weight_1``
  in N, so both face the channel that holds their read select and channel
  register,
* a 22 um channel in front of the gate memory's 520 pins, then the gate
  memory in N,
* weight pair 1 in the same form as pair 0,
* the output buffer in N at the east core edge, its pins facing the task-out
  logic.

Each weight half runs up from its own channel, the gate word from the middle,
and the feature broadcast is 8 bits along the north band. The lanes of groups
0 to 3 sit over pair 0 and those of groups 4 to 7 over pair 1, with the
reducers and the softmax above the gate memory. The placer finds this
arrangement from the connectivity, so no region constraint is used for it.
Measured at placement, the north band is at about 30% density and the middle
column at 45%.

Macros keep a halo of 2.16 um, and no row runs under a macro.

Pins and port registers
~~~~~~~~~~~~~~~~~~~~~~~

* West edge: ``sample_in_*``, in bit order, above the sample buffer.
* East edge: ``task_out_*``, in bit order, above the output buffer.
* North edge: ``clk``, ``axi_clk`` and the resets in the middle, the AXI
  write channels to their west and the read channels to their east, scan
  ports towards the corners.
* South edge: nothing.

The sample-in input delay of 612 ps leaves 941 - 612 - 28 = 301 ps for the
wire, the input logic and the setup time of the input register. The input
and output stream registers are therefore kept in 10 um strips along their
edges, so every such register sits within about 20 to 30 um of its pin. The
task-out budget of 425 ps leaves 488 ps for clock-to-output and the wire.
The AXI ports have 940 ps of their 1882 ps clock on each side.

Power grid
~~~~~~~~~~

The budget is 3% of 0.7 V, 21 mV, on each rail. The load is about 60 mW of
logic at TT plus 23 mW in the macros (4 mW for each weight macro, 3 mW for
the gate memory, 2 mW for each register file), about 83 mW or 119 mA.

* M1 and M2 carry the follow-pin rails.
* M5 straps 0.12 um wide every 2.7 um for each net. They cross the macros'
  M4 supply pins and carry most of the drop.
* M8 straps 0.8 um wide every 10.8 um, joined to M5 by via arrays at most
  three cuts long, which keeps M6 tracks free for routing over the macros.
* M9 straps 1.6 um wide every 10.8 um, VDD first, carry the block's supply
  pins, so a VDD strap lies over each register file. M8 and M9 carry no
  signal.
* Via arrays above M6 use a cut pitch of 0.114 um, because the default arrays
  break the via spacing rules.

The router's grid analysis of run layout-06 (M9 straps every 21.6 um), at an
activity of 0.2 (164 mW at SS), gave 35 mV at the register files and 28 mV in
the logic, which scales to about 16 mV (2.3%) and 13 mV (1.8%) at 119 mA.
Sign-off's drop on the workload's power was 3.68% at the register files with
that pitch (run signoff-01) and 2.57% with the M9 pitch halved to 10.8 um
(run signoff-02). The final figure is given in the README.

Clock trees
~~~~~~~~~~~

``clk`` enters at the middle of the north edge. The macros' clock pins are
taken off the net before the tree is built and hung on the register tree
afterwards, so the macros are clocked at register depth. The tree builder's
skew is bounded at 30 ps. ``axi_clk`` is a small tree near the north edge,
and buffers in series at its root bring its insertion delay to that of
``clk``, because paths between the two clocks are timed at one ``clk``
period. The balance is adjusted again after global routing and measured on
the final layout at both corners.

Scan
~~~~

Flops are swapped for scan flops after the floorplan, and 16 chains are
stitched by location after the first global placement. The ASAP7 scan flop
has only an inverted output, so every chain inverts at each flop.
``scan_en`` gets a buffer tree.

The chains are balanced over both clocks, because the longest chain sets the
shift time. With 8,175 flops the chains hold 510 or 511 flops, and the target
check allows the lengths to differ by at most 4 flops. The ``clk`` flops are
cut into stripes by x, one for each chain, and each chain runs down the west
half of its stripe and back up the east half. The 161 ``axi_clk`` flops open
the chain whose stripe lies under their median x. They are taken in
nearest-neighbor order ending next to the first ``clk`` flop of that chain.
Run scan-01 gave:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clocks
     - Flops
     - Lockup latch
   * - 0
     - ``clk``
     - 510
     -
   * - 1 to 5, 7 to 15
     - ``clk``
     - 511
     -
   * - 6
     - ``axi_clk`` (161), then ``clk`` (350)
     - 511
     - ``scan_lockup_6``

Each change of clock along a chain goes through a lockup latch
(``DLLx1_ASAP7_75t_R``, transparent while its clock is low). A chain
changes clock at most once. The stitch inserts the latch between the last
flop of the launching clock and the first flop of the next one. The latch
is clocked from the net of the launching flop's clock pin and is placed
midway between the two flops, to be legalized with the other cells. The
latch closes at the rising edge of ``axi_clk`` and opens half a period
later. The first ``clk`` flop therefore receives each bit half a shift
period after it was launched, and the crossing holds with the two trees
skewed by nearly half a period in either direction. The latch does not
invert and adds no shift cycle.

In shift both clocks are 10 ns and in phase, so the path through the latch
is timed as a synchronous path. In the sign-off timing of run scan-01 the
latch to the first ``clk`` flop has 4.64 ns of setup slack at SS and
5.05 ns of hold slack at FF. The last ``axi_clk`` flop to the latch has
35 ps of hold slack at FF, as an ordinary path within one clock. The latch is
the only one in the netlist, and the sign-off configuration lists it as an
allowed latch.

Every chain is flushed in four-state simulation of the routed netlist,
once with both clocks in phase and once with each clock in turn 1.5 ns late.
In run scan-01 all 16 chains passed all three flushes.

Spare cells (release 1.2)
-------------------------

Release 1.2 is release 1.1 with spare cells in its base layers, so that a
fix found after the base masks are made can be made in metal only. The
function, RTL, constraints, clock trees and scan chains are those of 1.1,
and every 1.1 cell keeps its place and its wiring. The chip can therefore
take 1.2 into the slot of 1.1 with the same clock skew rule and the same
test patterns. The layout is signed off as the level ``mmoe_tower_spare``
(``signoff/mmoe_tower_spare.toml``), which includes the limits of releases
1.0 and 1.1 unchanged, and the bench is that of release 1.1.

Cluster mix
~~~~~~~~~~~

The spares stand in clusters, and each cluster has a tie cell (``tielo``)
of its own. Every cell is the RVT variant (``_ASAP7_75t_R``) of a cell that
the flow itself may use. The flow's don't-use list bars the xp and x1p
cells, and the block has never placed, accessed or timed them.

==========  ============  ===========  =========================
Type        Cell          Per cluster  Added in ``u_control``
==========  ============  ===========  =========================
``inv``     ``INVx1``     2
``buf``     ``BUFx2``     1
``nand2``   ``NAND2x1``   2
``nor2``    ``NOR2x1``    2
``and2``    ``AND2x2``    1
``or2``     ``OR2x2``     1
``aoi22``   ``AOI22x1``   1
``oai22``   ``OAI22x1``   1
``ao21``    ``AO21x1``    1
``xor2``    ``XOR2x1``    1
``and4``    ``AND4x1``    1            1
``or4``     ``OR4x1``     1            1
``sdfh``    ``SDFHx1``    1
``tielo``   ``TIELOx1``   1
==========  ============  ===========  =========================

A cluster takes about 1.85 um2 with its tie cell, and 2.06 um2 in the
``u_control`` tiles, where the second AND4x1 and OR4x1 serve the sizing
case below. Clusters are numbered ``c0``, ``c1`` and so on. A spare is
named ``spare_<cluster>_<type>_<n>`` (``spare_c17_or4_0``), the tie cell
``spare_<cluster>_tielo`` and its net ``spare_<cluster>_tie``. The checks,
the sign-off's exception and the spare table of the hand-off set find the
spares by these names.

Placement and coverage
~~~~~~~~~~~~~~~~~~~~~~

Cluster sites start on a grid of 20 um over the standard-cell area, and of
10 um over the tiles of ``u_control`` and ``u_axi``. A unit's area is the
set of 10 um tiles, counted from the core's lower-left corner, that hold the
placed origin of one of its registers. Combinational gates carry no unit
name in the flat netlist, so only the registers mark the area.

Each cell of a cluster is placed as close to its site as it fits, within
3 um, or 4.5 or 6 um where the room is short. A spare goes only where:

* the 1.1 rows hold fill, so never on a tap cell, and never in a macro
  halo, because the rows stop 2.16 um short of every macro,
* its own M1 and M2 shapes keep clear of the 1.1 wiring,
* each of its pins has a free M2 access point with a free M3 track above it,
  and a clock wire counts a track wider on each side for both rules.

Every 1.1 standard cell must lie within 25 um of a spare of each
combinational type, measured as x plus y between cell centres, and within
15 um in the ``u_control`` and ``u_axi`` tiles. A cell that no cluster
reaches gets a cluster centred on it. Clusters that no cell needs for its
coverage are then dropped, those outside ``u_control`` first, as long as the
sizing case keeps its reach. The reach is at least 20 OR4x1, 20 AND4x1,
4 OR2x2 and 4 AND2x2 within 30 um of the nearest flop of the two error
counters. When it drops clusters the plan keeps at least 24, 24, 6 and 6
of them, for a margin.

The 1.2 layout has these figures (``make spare-check-spares`` and the
reports of the layout stage, release run signoff-spare-06):

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Clusters                              66 (20 in ``u_control`` tiles, 6 in
                                      ``u_axi`` tiles)
Cells                                 1,096 spares and 66 tie cells
Area                                  126.3 um2, 1.57% of the 8,048 um2 of 1.1's
                                      standard cells
Worst distance to a spare of a type   24.9 um, and 14.9 um in the unit tiles
Within 30 um of the error counters    25 OR4x1, 25 AND4x1, 13 OR2x2, 13 AND2x2
Spare pins with an access point       3,962 of 3,962
====================================  ==========================================

Ties and open outputs
~~~~~~~~~~~~~~~~~~~~~

Every spare input, the flop's ``CLK``, ``D``, ``SE`` and ``SI`` among them,
is tied low through the TIELOx1 of its cluster, and every output is open.
The spare flop joins no clock tree and no scan chain. The scan target check
lists a flop named ``spare_*`` apart when every input is on a tie net and
its output is open, and fails any other flop that is on no chain, so a spare
flop that a fix has connected only in part is caught. The tie nets are wired
on M1 to M3 only.

Layout
~~~~~~

The layout stage (``flow/spare.mk``, ``make spare-flow``) starts from the
final 1.1 database. Each step saves a database and runs again only when the
content of its inputs changes.

#. Plan. ``flow/spare_plan.py`` picks the sites and cells from the 1.1 final
   DEF.
#. Place. Fill is removed only where a spare goes, the spares are placed and
   fixed, the tie nets are made, and the rows are filled again.
#. Route. The router moves neighbouring wires and clock trunks whatever
   their wire type, so the tie nets are routed in a scratch session, read
   from DEF, in which every 1.1 net is held as fixed special wiring. The tie
   nets are routed globally, with a congestion report and no overflow
   allowed, and in detail on M1 to M3. They keep one free track to each
   other where the global route can hold that rule (it gave it up for two
   tie nets of 1.2, ``spare_c5_tie`` and ``spare_c8_tie``), and keep-outs block the free tracks beside the held clock wires
   near the clusters (``flow/spare_keepout.py``), because a tie wire beside a
   clock wire adds to its load and moves the insertion delays of 1.1. The
   same holds for the nets whose delay the hand-off timing views carry,
   which a first step lists from the 1.1 database (``flow/spare/guard.tcl``):
   every net on a path from an input port to a register or from a register
   to an output port, and the nets of the 20 worst register paths of each
   clock, which set the views' minimum period, 3,798 nets in all; and for
   the two nets of the ``s_axi_aresetn`` input path named in
   ``flow/spare.mk``. The plan keeps the spare pins away from all of them,
   since a tie wire on the next track had slowed a view's arc by up to
   1.3 ps. Only their wiring goes back into the placed layout
   (``flow/spare_splice.py``).
#. Final. Database, DEF, netlist and parasitics, and timing against 1.1's
   figures.
#. Pin access. The router's access points for every spare pin, outputs
   included, because an output that cannot be reached would otherwise be
   found only in the metal fix.

The router's wiring check counts a ring where it reached a pin twice. A ring
on a tie net carries no signal, so the stage counts those apart and fails on
any other wiring fault.

The sign-off compares the layout with the 1.1 final DEF. Ports, pins, pin
order, outline, placement, clock tree and logic must be unchanged apart from
the cells and nets named ``spare_*``, and so must the wiring on M4 to M9 and
V3 to V8. Its goals allow at most 2,324 cells added (twice the plan's
1,162), none removed, resized or moved, and at most 66 nets routed again,
one tie net for each cluster. ``make spare-check-paths`` holds the worst
and interface slack of 1.2 within 0.5 ps of 1.1's. The setup slack of each
crossing at SS must stay at 27.8 ps or more, the skew that release 1.1
allows, and its hold slack at FF at 1.1's or more.

Metal fix
~~~~~~~~~

A gate is taken into use by cutting the tie wire at each input pin that the
fix needs, on M2 or M3, and wiring the pin to its new source. The output,
open in 1.2, is wired to its loads. Inputs that the fix does not use stay
tied.

The spare flop needs more:

* ``CLK`` is wired to the nearest leaf net of the right clock tree (``clk``
  or ``axi_clk``), ``SE`` to the ``scan_en`` net and ``D`` to the new logic.
* The flop is stitched into a chain in metal. Its ``SI`` is taken from a
  neighbouring flop's ``QN``, and its own ``QN`` drives the ``SI`` that the
  neighbour drove before. The scan target check then requires it on a chain.
* The scan chain file and the test patterns change. The chain is one flop
  longer, and since every flop inverts, its polarity turns too. The balance
  of the 16 chains (lengths within 4 flops) must be checked again.

The timing of every new path is checked on the patched layout.

Sizing case
~~~~~~~~~~~

Software asked that ``FRAMING_ERRORS`` and ``CONFIG_ERRORS`` stop at
0xFFFFFFFF instead of wrapping. The change is left to a later release and is
not made in 1.2, but it sized the mix. Each counter needs a 32-bit all-ones
detect on its own flops and a gate that takes "not full" into its enable.
Every flop is a scan flop with ``QN`` only, so the first level of the detect
is an OR4 of four ``QN`` nets, low when its four bits are all ones, or an
AND4 where the netlist has a true-bit net for each of the four. Eight such
gates, two OR4 above them and two two-input gates make one counter's fix.

The paper plan was worked out from the 1.1 netlist on the 1.2 spares and is
kept in the record "Metal fix plan for saturating error counters". No group
has true-bit nets for all four bits, so every first level is an OR4. For
``FRAMING_ERRORS`` the enable net ``_017346_`` is cut at its driver, and an
OR2x2 and an AND2x2 follow the ten OR4x1. The enable of ``CONFIG_ERRORS``
is active low at its cut point ``_034957_``, so a NOR2x1 gives "full" and an
OR2x2 takes it into the enable. The fix uses 24 spares, 20 of them OR4x1,
none twice, and the longest distance from a spare to a source or load is
37.8 um. The plan's logic was simulated on 16,384 patterns for each
counter, and no timing analysis, routing or formal check was run on it.
``make spare-fix-plan`` checks that the record is what the plan gives on the
1.2 layout.

Saturating error counters (release 1.2.1)
-----------------------------------------

Release 1.2.1 makes ``FRAMING_ERRORS`` and ``CONFIG_ERRORS`` stop at
0xFFFFFFFF instead of wrapping: while a counter holds all ones an error
leaves it there, below that it counts as before, and reset clears it. The
change is to be made in metal and vias only, from the spare cells of 1.2,
with no cell added, removed, moved or resized. The RTL, bench and interface
changes are patches in ``metal/``, applied after those of release 1.1 to a
copy under ``build/metal/src``; the model has no such counters. The level is
``mmoe_tower_metal`` (``signoff/mmoe_tower_metal.toml``), whose ``files.synth``
is the 1.2.1 RTL synthesized (``make metal-synth``).

Status: the function passes its tests, but no 1.2.1 layout meets both
setup and the router's rules yet, so 1.2.1 is not signed off (Timing and
Route, below, and the record "Release 1.2.1: metal fix stage on the 1.2
layout"). The current patch routes to about 20 violations among the counter
flops on M1 to M3, none of them on the mend of the AXI request (below).

Patch
~~~~~

The paper plan of 1.2 (section Sizing case) is made again from the 1.2
final netlist and DEF by ``scripts/spare_fix_plan.py``, which also writes it
as a machine-readable patch, ``metal/counter_fix.json``: cells with their
pins, and nets as new (named ``mfix_*``), branched (an existing net that
gains an input), cut (a net whose driver now drives only a gate of the fix,
which drives the old net), detached (a net that an input leaves, with only
the wiring on that pin removed) or tie (a used cluster's tie net, which
loses the pins that the fix takes). ``make metal-plan`` fails if the
committed patch is not what the generator gives on the 1.2 layout. The
generator simulates each counter's logic with the planned gates on 16,384
patterns.

Detect trees: for each counter, four OR4x1 take the ``QN`` nets of four of
bits 31:16 each and are low when their four bits are all ones, and an
OR4x1 joins them. Neither counter has a tree for bits 15:0. In
``CONFIG_ERRORS``'s increment the net ``_027503_`` (driven by the OR3x1
``_068365_``) depends on the ``QN`` nets of bits 15:0 alone and is low
exactly while they are all ones; the generator checks that on every
pattern (``--low-detect``, ``METAL_LOW_DETECT``) and takes it as that
half's detect. ``FRAMING_ERRORS``'s increment has no such net; it uses its
carry into bit 16 instead (below).

``CONFIG_ERRORS`` is held at its enable. The net ``_034957_`` (active low,
19 loads, driven by the OR4x2 ``_075118_``) is cut at its driver; a NOR2x1
gives "full" from the two halves, and an OR2x2 (``spare_c10_or2_0``) ORs it
into the enable.

``FRAMING_ERRORS`` is held by two cuts of its increment and at the D pins
of the other bits (``METAL_HOLD_AT_D`` and ``METAL_CUTS`` in
``flow/metal.mk``). Its enable ``_017346_`` is the carry-in of the
increment (Timing), so it stays as it is.

* "Not hold", an OR4x1, is low only to hold. It takes the net of the carry
  into bit 16, ``_026067_``, on its driver's side of the cut (low while the
  enable is active and bits 15:0 are all ones), the detect of bits 31:16,
  and the reset ``_007885_``; its fourth input takes the carry again. A
  carry into bit 16 is active only while the enable is and every bit below
  it is one, so bits 15:0 need no detect tree and their ``QN`` nets no
  branch.
* The carry into bit 16, ``_026067_`` (active low, driven by the OR3x1
  ``_067001_``), is cut at its driver, and an OR2x2 ORs "bits 31:16 full"
  (an INVx1 on that half's detect) into it: bits 16 to 31 hold.
* The carry into bit 3, ``_017618_`` (active low, driven by the OR2x2
  ``_059016_``), is cut at its driver, and an OR2x2 ORs "hold" into it:
  bits 3 to 8 hold.
* Bits 0 to 2 and 9 to 15 take a hold gate on their D net, which is cut at
  its driver: an OR2x2, an AO21x1 with "hold" on both inputs of its AND, an
  OR4x1 with two inputs left tied low, or an XOR2x1, which serves because
  while "hold" is high the old D of such a bit is 0 (the increment wraps
  from all ones), unless a cut stops its carry, in which case the bit takes
  no XOR2x1. Two INVx1 give "hold" to these bits.

While the counter holds all ones every D is then 1, the value that it
holds, and reset still clears it. The gates of the cuts take the spare
nearest to their net first, the detect trees and ``CONFIG_ERRORS``'s gates
follow, and the hold gates take the nearest unused spare of their types
from bit 15 down. The generator's simulation gives each hold gate the old
D as the cuts leave it; a plan in which a cut stopped the carry of bits 10
and 13 under XOR2x1 hold gates had passed an earlier form of it and failed
the gate-level case (run metal-14).

Release 1.2.1 also mends a fault at an AXI reset. The AXI front end
cleared its request flop ``req_valid`` only by the registered AXI reset, so
at the ``axi_clk`` edge that first samples ``s_axi_aresetn`` low it could
still raise a request, which the core domain then performed at the next two
``clk`` edges, once at each (a refused configuration write counted twice in
``CONFIG_ERRORS``). In the 1.2.1 RTL the flop is cleared by the port or its
registered copy, as the response flops are. In the netlist its D pin is
driven by the AND3x1 ``_079165_``, whose input B takes the registered reset
(``net643``). The patch moves that input onto ``_017524_``, the AND2x2
``_058922_`` of the port and its registered copy that already clears the
responses (``--move-pin``, ``METAL_MOVE_PIN``), so no cell is used. The
generator checks that both gates are ANDs in the Liberty and that
``_017524_`` is an AND of the pin's own net. ``net643`` loses only its via
onto the pin (a detached net) and is not routed again.

The patch takes 29 spares in 7 clusters: 12 OR4x1, 4 OR2x2, 4 AO21x1,
4 INVx1, 4 XOR2x1 and 1 NOR2x1, and names 85 nets: 29 new, 35 branched
(the ``QN`` nets of bits 31:16 of both counters, ``_027503_``,
``_007885_`` and ``_017524_``), 13 cut (the D nets of 10 ``FRAMING_ERRORS``
bits, ``_017618_``, ``_026067_`` and ``_034957_``), 1 detached
(``net643``) and 7 tie nets. The spare table of the hand-off set is to mark
each used cell with its gate.

Timing
~~~~~~

The fix paths inside ``clk`` are to have at least +100 ps of setup at SS,
and the ``axi_clk`` to ``clk`` paths through the ``CONFIG_ERRORS`` enable at
least 27.8 ps.

The first plan held ``FRAMING_ERRORS`` at its enable too, with an AND2x2
on ``_017346_``. That enable is the carry-in of the counter's increment:
in 1.2 it arrives 157 ps after the clock edge at its flop and passes
through a ripple of 18 gates, 577 ps, into bit 31, with +109.9 ps of
setup. The detect tree starts at the flops' ``QN``, about 145 ps after the
same edge, and needs three levels and the enable gate, so even with no
wire it adds about 130 ps to that path. On the routed layout of that plan
(run metal-09, flow's parasitics):

===============================================  ===========  ========
Path, setup at SS                                1.2.1        Bar
===============================================  ===========  ========
Through the ``FRAMING_ERRORS`` enable fix        -218.8 ps    +100 ps
The same with the fix's wires at zero length     -18.6 ps     +100 ps
Through the ``CONFIG_ERRORS`` fix, inside clk    +92.7 ps     +100 ps
``CONFIG_ERRORS`` enable, ``axi_clk`` to clk     +59.0 ps     +27.8 ps
Worst ``axi_clk`` to ``clk`` (1.2: +16.96 ps)    +16.92 ps    1.2's
===============================================  ===========  ========

A detect tree of no delay at all would still leave that path at about
+65 ps. The generator's only other cut in that enable, ``_007907_``, is
one gate earlier on the same path. Holding the bits at their D pins keeps
the tree off the carry chain: with 1.2's parasitics, in which the fix's
wires have no length, the worst fix path is then +72.5 ps into bit 31,
where 1.2 has +101.3 ps, since the hold gate sits on bit 31's own path.

A one-off timing session on the 1.2 final database gave the arrival of
each carry of the increment at SS: from 591 ps into bit 9 to 1,093 ps into
bit 31, with +101.3 ps along the chain, while "hold" arrives at about 750
to 850 ps with no wire. A cut whose carry arrives after "hold" costs the
chain only its gate. With 1.2's parasitics and the fix's wires at zero
length, the current patch gives +59.8 ps into bit 31 (the OR2x2 on the
carry into bit 16 and the branch loads on the flops' ``QN``), +94.6 ps
through the cut into bit 3 and +144.1 ps through the ``CONFIG_ERRORS`` fix
inside ``clk``, where "full" now arrives at 807 ps, before the enable. No fix in metal can leave bit 31's path at +100 ps, so the
+100 ps bar is listed as open (``signoff/pending``).

Route
~~~~~

``make metal-flow`` (``flow/metal.mk``) starts from the 1.2 final database
and saves a result per step:

#. Plan: the patch, checked against the committed one.
#. Guard: the nets of the paths that the hand-off views carry and of the 20
   worst register paths of each clock, as in 1.2, and the nets of the 20
   worst ``axi_clk`` to ``clk`` and ``clk`` to ``axi_clk`` paths for setup
   and for hold (3,798 nets, 187 of them on crossing paths).
#. Route, in a scratch session read from the 1.2 final DEF
   (``flow/metal_prepare.py``, ``flow/metal_keepout.py``,
   ``flow/metal/route.tcl``). Every net that the patch does not name is
   held as fixed special wiring. A cut net loses every M1 to M3 shape and
   via on its old driver's pin, and the new driver is routed to each piece
   that remains. A detached net loses only the shapes and vias on the pin
   that leaves it, must still join its other pins as one piece, and is held
   with the rest. A branched net's 1.2 wiring is held on a net of its own,
   and its branch is a temporary two-pin net from a piece of that wiring
   (or, for seven nets, from the net's pin nearest the spare) to the added
   input. New nets and the used clusters' tie nets are routed whole, the
   tie nets with 1.2's spacing rule. Keep-outs block the tracks beside held
   clock wires and guarded nets near the fix, and beside the crossing nets
   along their whole length. Routing is on M1 to M3 only; the global route
   must end with 0 overflow and the detailed route with 0 violations, after
   at most 8 rounds in which the fix nets left with a violation are routed
   again alone. Metal of a branch against its own held wiring is one shape
   after the splice; any other violation counts.
#. Splice (``flow/metal_splice.py``): the routed wiring goes into the 1.2
   DEF, a branch is appended to its net's 1.2 wiring, which stays byte for
   byte, and the step stops on an open or a short, or where a cut or
   detached net still touches the pin that left it.
#. Final (``flow/metal/final.tcl``): extraction and timing of the spliced
   layout against the bars above, before the final database is written.

The enable plan of ``FRAMING_ERRORS`` routed with 0 violations as the
route step then counted them (run metal-08); its sign-off, run on a copy made by hand, passed the frozen
layers, LVS, equivalence and DRC, and found one V2 cut too close to a cut
of the same net, which the route step now counts. The hold plan does not
route yet: its 64 wires between the flop columns and the hold gates crowd
M2 and M3 among the counter flops; even with no keep-out the global route
overflows and the detailed route ends with about 100 violations (runs
metal-10 and metal-11). The cuts of the increment and the carry into bit
16 as the low half's detect took 24 of those wires and 16 branches away,
and the route then ended between 50 and 70 violations (runs metal-13 to
metal-17). ``CONFIG_ERRORS``'s own detect of bits 15:0 takes 16 more
branches away, and the route of the current patch ends at 21 violations
(run metal-18), most of them on the D nets of ``FRAMING_ERRORS`` bits 9
and 10 and their new wires, whose old drivers and flops lie among the
densest cells of the column, between x = 88 and 92 um and y = 79 and
86 um.

Speed grade 1125
----------------

A faster part of the accelerator runs its towers at 1.125 GHz. Speed grade
1125 is a second layout of release 1.1's function for it, signed off as the
level ``mmoe_tower_1125``. It has the same top module, outline, pins and M8
and M9 supply pins as release 1.0, so the chip can place either layout in the
same slot. The RTL is release 1.1's (``rtl/`` with the patch set of
``eco/``), and the bench is release 1.1's.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

===========  ========  ==============================================
Clock        Period    Relation
===========  ========  ==============================================
``clk``      888 ps    1.125 GHz rounded down to the picosecond
``axi_clk``  1776 ps   rising with every second rising edge of ``clk``
===========  ========  ==============================================

Corner, derates and uncertainty are those of release 1.0, because clock
jitter and margin do not shrink with the period. Each port budget keeps its
share of the clock, since the blocks on the other side run at the faster
clock too:

====================================================  =======  =========
Ports                                                 Share    At 888 ps
====================================================  =======  =========
``sample_in_*``, both directions                      65%      578 ps
``task_out_*``, both directions                       45.2%    402 ps
``s_axi_*``, ``s_axi_aresetn`` among them             50% of   888 ps
                                                      axi_clk
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``     50%      444 ps
====================================================  =======  =========

The sample-in input delay leaves 888 - 578 - 28 = 282 ps inside the block,
19 ps less than at 941 ps. The constraints are
``constraints/mmoe_tower_1125.func.sdc`` and ``.shift.sdc``. Shift mode is
that of release 1.0.

Clock crossing
~~~~~~~~~~~~~~

Paths between ``clk`` and ``axi_clk`` are timed at one ``clk`` period, which
is 53 ps shorter. Release 1.1 allows the chip to skew the two clock pins by
up to 27.8 ps with ``axi_clk`` late at SS, 14.9 ps with ``axi_clk`` late at
FF and 34.4 ps with ``clk`` late at FF. The grade keeps that rule, so every
crossing path must keep at least that much slack in the matching direction.
The layout flow adds these skews to the crossings as inter-clock uncertainty
on top of the clocks' own (``flow/mmoe_tower_1125/flow.sdc``), so that every
repair holds them. The sign-off constraints carry no such margin, and the
margin shows there as slack.

The scale and shift registers of ``u_control`` load straight from the AXI
request registers, so they stay beside the AXI front end, where the placer
puts them, and the scale products are closed inside the requantizers.

Layout
~~~~~~

The grade is synthesized from the 1.1 sources at 888 ps and laid out in
full with the settings of release 1.0 (``flow/mmoe_tower_1125``, which reads
``flow/mmoe_tower``), with three differences:

* The clock gate of the input registers, whose enable comes from
  ``sample_in_valid`` through one gate, is an SLVT cell. Its clock pin sits
  about 167 ps ahead of its registers, and the RVT gate's setup of 65 ps
  missed the budget by 9 ps.
* The flow gives ``scan_en`` the whole clock period for setup. It is
  constant in both sign-off modes, and the flow leaves it free only so that
  hold repair sees the scan paths.
* M6, the only horizontal signal layer over the macros, keeps no reserve in
  the global route.

Power and IR drop
~~~~~~~~~~~~~~~~~

The memories' power scales with the clock: 4.24 mW for each weight macro,
3.18 mW for the gate memory and 2.12 mW for each register file. The
workload power at TT, these memory figures included, was 59.3 mW in release
1.1, and the clock alone scales it to about 62.8 mW. The budget is 3% of
0.7 V, 21 mV, on each rail, and the grid is that of release 1.0. At 941 ps
the VSS drop was 2.57%, so it would reach 3% at about 69 mW. M8 and M9 stay
as they are, because the abstract's supply pins must equal 1.0's. Should the
drop need it, the M5 straps are widened with the via arrays kept at three
cuts, and the M6 overflow over the macros is checked again. The measured
figures are in the README.

Verification
------------

The bench is self-checking against the reference model and runs seven tests
(``design.json``), and eight in release 1.1, which adds the run
``saturation``. Its port checker holds the handshakes, the reset behavior,
the sample schedule, ``CONTROL.HOLD`` and the buffer occupancy at the ports,
armed after the first reset of each domain, so the sign-off's netlist runs
from random and all-ones starts carry these checks too. The RTL assertions
on the sample buffer, the gates and the sequencer wait until the registered
reset has been low once.

Clock gate rules
~~~~~~~~~~~~~~~~

Every ``clock_gate`` instance has a rule for its enable. The enable must be
high in every cycle in which a register behind the gate loads a new value,
and, where any flop behind the gate has a reset, in every cycle in which the
registered core reset ``rst_q_n`` is low. It must be low in every cycle in
which its unit is idle, so that a gate held open is caught. In the cycles
that neither list names the enable is free. At ``L = 4`` the block has 45
gates and below ``L = 4`` another 8 for the gate-only units.

The rules are checked in the RTL simulation only, by checkers that are bound
to the module holding each gate (``tb/clock_gate_rules.sv``). Each checker
reads the gate's ``enable`` pin and the signals of the module that holds it.
The enable is sampled at the rising edge of ``clk``, which is the value the
gate's latch holds for that edge. The checks are armed once ``rst_q_n`` has
been low, because every register may start at 1. A checker bound to
``clock_gate`` itself fails the run if a gate has no rule.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - Gate (bound to)
     - Clocked registers
     - Must be high
     - Must be low
     - Reason
   * - ``g_group[e].u_group.u_lane_gate`` (``expert_group``)
     - ``valid_1``, ``valid_2`` (reset), ``first``, ``last`` and ``gate``
       strobes, and each lane's weight, feature, product and accumulator
     - ``mac_valid``, ``valid_1`` or ``valid_2``, or ``rst_q_n`` low
     - out of reset with ``lanes_active``, ``mac_valid``, ``valid_1`` and
       ``valid_2`` low
     - Operands load at ``mac_valid``, the product at ``valid_1`` and the
       sum at ``valid_2``. ``lanes_active`` may open the gate one cycle
       before ``mac_valid``.
   * - ``g_group[e].u_group.u_result_gate`` (``expert_group``)
     - result register of every lane and gate-only unit (no reset)
     - ``valid_2 & last_2``, the last sum of a phase
     - every other cycle
     - The requantizer reads the results in the four cycles after the phase
       end, so they must hold until the next one.
   * - ``g_group[e].u_group.u_requant_gate`` (``expert_group``)
     - ``sequencing``, ``index``, ``phase_gate`` and the requantizer's three
       valid flops (reset), its tags, products, quotient and output
     - a phase end, ``sequencing`` or a requantizer valid, or ``rst_q_n``
       low
     - out of reset with none of these
     - Four values enter after each phase end and take three stages to
       leave.
   * - ``g_group[e].u_group.g_gate_units.u_unit_gate``, ``L < 4``
       (``expert_group``)
     - weight, feature, product and accumulator of the gate-only units (no
       reset)
     - ``mac_valid & mac_gate``, ``valid_1 & gate_1`` or
       ``valid_2 & gate_2``
     - every other cycle
     - The units work only in the gate phase.
   * - ``u_softmax.u_softmax_gate`` (``gate_softmax``)
     - ``finished``, ``gates_done`` and each task's ``state``, ``valid_1``
       and ``valid_2`` (reset), its count, sum, remainder, reciprocal and
       scale pipeline
     - ``logit_valid``, a task not idle or with a valid in its scale
       pipeline, ``gates_done``, or ``rst_q_n`` low
     - out of reset with none of these and ``finished`` zero
     - The softmax works for about 40 cycles after the gate logits of a
       sample. A partial completion mask may keep the gate open.
   * - ``u_softmax.g_task[t].u_task.u_capture_gate`` (``gate_softmax``)
     - ``logits``, ``maximum`` (no reset)
     - ``logit_valid`` with ``logit_task`` equal to ``t``
     - every other cycle
     - The sum reads the captured logits for nine cycles. The gate is fed
       by the softmax gate's clock.
   * - ``u_softmax.g_task[t].u_task.u_gates_gate`` (``gate_softmax``)
     - ``gates`` (no reset)
     - the task's ``valid_2``, a gate byte is ready
     - every other cycle
     - The reducers read the gates through the whole sample.
   * - ``g_task[t].u_reducer.u_reducer_gate`` (``task_reducer``)
     - ``valid_1``, ``out_valid`` (reset), products and ``out_data``
     - ``in_valid``, ``valid_1`` or ``out_valid``, or ``rst_q_n`` low
     - out of reset with none of these
     - Two stages follow each pass result.
   * - ``u_intake.u_input_gate`` (``sample_intake``)
     - ``input_beat`` (no reset)
     - an accepted beat that is marked first or completes a sample
     - no accepted beat
     - The register is read by the four buffer writes after the beat. A
       beat dropped for framing may load it.
   * - ``u_task_output.g_section[k].u_output_gate`` (``task_output``)
     - ``word_0`` and ``task_out_task``, ``word_1``, ``word_2``,
       ``word_3_low``, ``word_3_high`` (no reset)
     - read data of word ``k`` arrives (``load`` with ``load_word = k``),
       for ``k = 4`` word 3 or ``bypass_load``
     - no such word arrives, or ``task_out_valid`` is high
     - A beat on offer must not change.
   * - ``u_control.u_config_gate`` (``control_regs``)
     - expert and task scales and shifts (reset)
     - an accepted write to a scale register with a strobe in bytes 0 to 2,
       or ``rst_q_n`` low
     - out of reset with no accepted write to a scale register
     - Scales must hold while samples compute. A write without strobes may
       open the gate.
   * - ``u_control.u_stage_gate`` (``control_regs``)
     - ``stage`` (reset)
     - ``stage_load`` (window read data), an accepted staging write with a
       strobe, or ``rst_q_n`` low
     - out of reset with neither
     - The staging register drives the macro write data and is read back.

Besides the gate rules, the expert group's checker requires ``index`` and
``phase_gate`` to hold in every cycle out of reset with no phase end and no
sequence running, because a sequence must start from its captured state.

Reset values
~~~~~~~~~~~~

Every register that has a reset value in the RTL must hold it in the first
cycle after its reset ends. The checker (``tb/reset_values.sv``) is
generated from the RTL by ``scripts/reset_values.py``, which elaborates the
RTL with Yosys and ``read_slang``, takes every flop with a synchronous reset
whose condition is forced by a reset level, and groups the flops by clock and
reset condition:

======  ===========  =============================================  =========
Domain  Clock        Reset while                                    Flop bits
======  ===========  =============================================  =========
0       ``axi_clk``  ``axi_rst_q_n`` low                            4
1       ``axi_clk``  ``axi_rst_q_n`` or ``s_axi_aresetn`` low       41
2       ``clk``      ``rst_q_n`` low                                884
3       ``clk``      ``axi_rst_q_n`` or ``rst_q_n`` low             35
4       ``clk``      ``rst_n`` or ``rst_q_n`` low                   3
======  ===========  =============================================  =========

The checker compares each register with its reset value at the first rising
edge of its clock after the condition has been true and is false again, so a
flop behind a gate that stayed closed through the reset is caught.

The 33 flops with a constant load under a data condition (saturations, the
ReLU and count restarts) are left out. The assertion flags ``reset_seen`` of
the top and the sequencer have no load other than the assertions and are not
in the list. ``make reset-values`` writes the checker again, and
``make gate-rules`` fails if it no longer matches the RTL. With
``GATE_RTL_LISTS`` and ``GATE_RESET_VALUES`` both targets run on a patched
copy of the RTL.

Rule build
~~~~~~~~~~

The clock gate rules and reset values are checked in a second build of the
bench (``make gate-rules``, part of ``make ci``), which adds the bound
checkers to the files of the bench. Sign-off's bench must not reach inside
the design, so its own build stays free of them. The second build runs the
seven bench runs and the lane runs at ``L = 2`` and ``L = 3``, each from a
start state of all zeros, all ones and random values, and the four-state
reset check from X with a core reset in mid-sample and an AXI reset in
mid-access. In the run of ``make gate-rules`` on the release RTL all 27 runs
passed, every rule saw both its high and its low condition (and its reset
condition where it has one), and every reset domain was checked after at
least 87 resets. ``make eco-gate-rules`` runs the same build on the release
1.1 copy, whose generated checker holds the 95 new flop bits, and all 30
runs passed. The netlist runs of sign-off cannot carry these checks, because
the signals they read are renamed or merged by synthesis and the bench may
not reach inside the design there either. Equivalence of the placed netlist
with the RTL (``make equiv``) carries them to the netlist.

``make gate-rules-test`` shows each check failing once, on nine broken
copies of the RTL: a reducer gate stuck open, the lane gate without
``valid_2``, the configuration gate without its reset term, a gate-only
unit's gate stuck open at ``L = 2``, a clock gate with no rule, the index
moving outside a sequence, ``HOLD`` reset to 0, the fill slot left out of
the intake's reset branch (seen from an all-ones start, and as X in the
four-state run) and an AXI read response reset to SLVERR.

Surviving mutants of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant draw on the 1.0 RTL leaves five mutants that no run
of the sign-off's bench catches. Each is kept as a patch in
``tests/cases/mutants``. Four are caught by the rule build and one is
proved redundant:

======  ===============================================  =============================================
Mutant  Change                                           Outcome
======  ===============================================  =============================================
1       Group 5's lane clock enable loses ``valid_1``    proved redundant (``make mutant-proofs``,
                                                         proofs ``sequencer_001`` and ``mutant_001``)
6       The softmax clock gate is held open              killed by the softmax gate's low rule, in 7
                                                         of 7 runs (``make mutant-kills``)
28      Group 1's index counts on after a sequence       killed by the hold rule of the index, in 7 of
                                                         7 runs, and proved invisible at what the
                                                         tower reads (proof ``mutant_028``)
102     Group 3 captures without ``valid_2``             killed by group 3's result gate low rule
                                                         after a short core reset, in run
                                                         ``core_reset``, and proved invisible at what
                                                         the tower reads (proof ``mutant_102``)
112     Group 5's requantizer gate loses its reset term  killed by the gate's reset rule in 7 of 7
                                                         runs, and by the reset value of
                                                         ``phase_gate`` in the four-state run
======  ===============================================  =============================================

The proofs compare the released unit with a copy that carries the mutant's
patch, in a miter from reset, with SymbiYosys (``tests/proofs``). Mutant 1
needs one rule on the group's inputs: the first beat with ``mac_valid``
after a cycle without it carries ``mac_first``. Mutant 102 needs another:
for three cycles after a last beat, a beat with ``mac_last`` also carries
``mac_valid``. A proof of the released sequencer shows that it holds both
rules at every group, and ``tb/mutant_assumptions.sv`` checks them at every
group instance in the bench runs. The ``valid_1`` term of ``lanes_active``
in the sequencer is therefore redundant in the 1.0 RTL. It only opens a
group's lane gate one cycle before a burst, and it is to be removed at the
next RTL change. The terms of mutants 28 and 102 stay, because they keep a
group's own outputs clean although the tower does not read them.

The whole-tower proofs of the five mutants with the equivalence checker
(``make equiv-mutants``) still end undecided after their budget, so that
target fails. It is kept as the record of that attempt, and the outcomes
above rest on ``make mutant-kills`` and ``make mutant-proofs``.
