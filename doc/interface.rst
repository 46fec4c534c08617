mmoe_tower interface
====================

This is what is seen at the ports and registers of ``mmoe_tower``. It is
complete enough to verify from. The function behind it is in the
specification (doc/specification.rst).

Ports
-----

=====================  ===  =====  ===========  ============================================
Port                   Dir  Width  Clock        Use
=====================  ===  =====  ===========  ============================================
``clk``                in   1                   core clock, 941 ps
``rst_n``              in   1      ``clk``      core reset, synchronous, active low
``axi_clk``            in   1                   AXI4-Lite clock, ``clk`` divided by 2
``s_axi_aresetn``      in   1      ``axi_clk``  AXI reset, synchronous, active low
``sample_in_data``     in   256    ``clk``      one beat, 32 features
``sample_in_first``    in   1      ``clk``      high on beat 0 of a sample
``sample_in_valid``    in   1      ``clk``      beat offered
``sample_in_ready``    out  1      ``clk``      beat accepted when valid and ready are high
``task_out_data``      out  256    ``clk``      one task's 32 output bytes
``task_out_task``      out  2      ``clk``      task of the beat, 0 to 3
``task_out_valid``     out  1      ``clk``      beat offered
``task_out_ready``     in   1      ``clk``      beat taken when valid and ready are high
``s_axi_awaddr``       in   16     ``axi_clk``  write address
``s_axi_awprot``       in   3      ``axi_clk``  ignored
``s_axi_awvalid``      in   1      ``axi_clk``
``s_axi_awready``      out  1      ``axi_clk``
``s_axi_wdata``        in   32     ``axi_clk``
``s_axi_wstrb``        in   4      ``axi_clk``
``s_axi_wvalid``       in   1      ``axi_clk``
``s_axi_wready``       out  1      ``axi_clk``
``s_axi_bresp``        out  2      ``axi_clk``  OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out  1      ``axi_clk``
``s_axi_bready``       in   1      ``axi_clk``
``s_axi_araddr``       in   16     ``axi_clk``  read address
``s_axi_arprot``       in   3      ``axi_clk``  ignored
``s_axi_arvalid``      in   1      ``axi_clk``
``s_axi_arready``      out  1      ``axi_clk``
``s_axi_rdata``        out  32     ``axi_clk``
``s_axi_rresp``        out  2      ``axi_clk``  OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out  1      ``axi_clk``
``s_axi_rready``       in   1      ``axi_clk``
``scan_en``            in   1                   scan shift enable, 0 in functional mode
``scan_in``            in   16                  chain inputs
``scan_out``           out  16                  chain outputs, low in the RTL
=====================  ===  =====  ===========  ============================================

Every output except ``scan_out`` comes from a flop. In the RTL ``scan_in``
is unread and ``scan_out`` is tied low. The chains are stitched in the
layout.

Sample-in stream
----------------

A sample is two beats. Beat 0 carries features 0 to 31 and has
``sample_in_first`` high. Beat 1 carries features 32 to 63 and has it low.
Feature ``k`` of a beat is in bits ``[8k+7:8k]``. A beat is accepted in a
cycle in which ``sample_in_valid`` and ``sample_in_ready`` are both high.

=============================  ===============================  ==================================================
Intake expects                 Accepted beat                    Outcome
=============================  ===============================  ==================================================
beat 0                         ``sample_in_first`` high         taken as beat 0
beat 0                         ``sample_in_first`` low          discarded, ``FRAMING_ERRORS`` counts it
beat 1                         ``sample_in_first`` low          taken as beat 1, the sample is complete
beat 1                         ``sample_in_first`` high         the held beat 0 is discarded and counted, the new beat is taken as beat 0
=============================  ===============================  ==================================================

After a core reset the intake expects beat 0. ``sample_in_ready`` is low
while 16 complete samples hold sample buffer slots (a held beat 0 has a slot
of its own), for at most four cycles after an accepted beat while the input
register is written into the sample buffer, and from the second cycle of a
core reset until the edge after the registered reset rises. It is high at
all other times. The sender may lower ``sample_in_valid`` before a
handshake. Data and ``sample_in_first`` are taken only in the cycle of a
handshake. The intake never drops a complete sample.

Task-out stream
---------------

Each sample leaves as four beats in task order 0, 1, 2, 3, with
``task_out_task`` giving the task. Samples leave in arrival order. Once
``task_out_valid`` is high it stays high, with data and task unchanged, until
the beat is taken or a core reset is sampled. ``task_out_valid`` may stay
high across the beats of a sample and across samples. It is low from the
second cycle of a core reset until the edge after the registered reset
rises, and samples not fully sent when a core reset is sampled are dropped.

AXI4-Lite
---------

The slave has 16-bit byte addresses and 32-bit data. Address bits 1 and 0
are ignored. ``AWPROT`` and ``ARPROT`` are ignored. One write and one read
can be outstanding, and they are performed in the core domain one at a
time. If a read and a write both wait when the core side is free, the write
is performed first. Responses are OKAY (``2'b00``) or SLVERR (``2'b10``).
A write is performed once both its address and data have been accepted, in
either order.

Register map
~~~~~~~~~~~~

=======  =========================  ====  ===========  ===============================================
Offset   Name                       Kind  Reset        Fields
=======  =========================  ====  ===========  ===============================================
0x0000   ``ID``                     RO    0x4D4D4F45   constant
0x0004   ``CONTROL``                RW    0x00000001   [0] ``HOLD``: stops sample starts
0x0008   ``STATUS``                 RO    see fields   [0] ``IDLE``, [1] ``HOLD``, [12:8] samples
                                                       holding a sample buffer slot (0 to 16),
                                                       [19:16] samples holding an output buffer
                                                       slot (0 to 8)
0x000C   ``LANES``                  RO    ``L``        lanes per expert group
0x0010   ``SAMPLES_IN``             RO    0            complete samples taken by the intake, wraps
0x0014   ``SAMPLES_OUT``            RO    0            samples whose beat 3 was taken, wraps
0x0018   ``FRAMING_ERRORS``         RO    0            beats discarded by the framing rule, stops at
                                                       0xFFFFFFFF (release 1.2.1)
0x001C   ``CONFIG_ERRORS``          RO    0            configuration accesses refused because the
                                                       tower was not held and idle, stops at
                                                       0xFFFFFFFF (release 1.2.1)
0x0020   ``WINDOW``                 RW    0            [8:0] ``INDEX``, [12] ``GATE``, [31] ``WRITE``;
                                                       a write runs a window command
0x0024   ``REQUANT_SATURATIONS``    RO    0            requantizer values whose rounded quotient lay
                                                       outside -128..127, wraps (release 1.1)
0x0028   ``OUTPUT_SATURATIONS``     RO    0            task output bytes whose rounded sum lay
                                                       outside -128..127, wraps (release 1.1)
0x0040   ``EXPERT_SCALE[e]``        RW    0            [15:0] ``SCALE``, [20:16] ``SHIFT``; expert
                                                       ``e = 0..7`` at 0x0040 + 4e
0x0060   ``TASK_SCALE[t]``          RW    0            [15:0] ``SCALE``, [20:16] ``SHIFT``; task
                                                       ``t = 0..3`` at 0x0060 + 4t
0x0080   ``STAGE[i]``               RW    0            bits ``[32i+31:32i]`` of the 256-bit staging
                                                       register, ``i = 0..7`` at 0x0080 + 4i
=======  =========================  ====  ===========  ===============================================

A complete sample holds its sample buffer slot until its last feature word
has been read by the array, and a held beat 0 is not counted. A sample holds
its output buffer slot from its start until its beat 3 is taken, so both
counts include a sample that is computing.

Bits not named read as 0 and are ignored on write. ``WSTRB`` selects the
bytes written in ``CONTROL``, ``EXPERT_SCALE``, ``TASK_SCALE`` and ``STAGE``.
A write to ``WINDOW`` takes all of ``WDATA`` whatever its strobes. Every
counter is 32 bits. ``FRAMING_ERRORS`` and ``CONFIG_ERRORS`` stop at
0xFFFFFFFF (release 1.2.1) and hold that value until a core reset. The
other counters wrap, as the two error counters did up to release 1.2.

Saturation counters
~~~~~~~~~~~~~~~~~~~

Release 1.1 adds two counters so that software can see how often values
are clipped while scales are calibrated in the field. Release 1.0 has
neither, and an access to 0x0024 or 0x0028 there ends with SLVERR.

``REQUANT_SATURATIONS`` counts the values of the eight group requantizers,
expert outputs and gate logits alike, whose rounded quotient lies outside
``-128..127``. The rounded quotient is the quotient after round half to even
and before saturation (see Requantize in the specification). A quotient of
127 that does not round up and a quotient of -129 that rounds to -128 are in
range and are not counted. An expert output below -128 is counted, although
ReLU then gives 0. Only values that reach the softmax or the reducers are
counted, so at ``L = 3`` the unused lane of the last pass is never counted.
A sample adds at most 288 at ``L = 4`` (32 logits and 256 expert outputs).

``OUTPUT_SATURATIONS`` counts the task output bytes whose rounded sum lies
outside ``-128..127`` (see Combine in the specification). The sum is never
negative, so only sums above 127 are counted, at most 128 for each sample.

Both count in the core domain and are cleared by the core reset. A core
reset in mid-sample clears them, and no value of the interrupted sample is
counted after the reset ends. A read while a sample computes returns a count
that includes some of that sample's values, and which of them is not
specified. A read made after ``STATUS`` has been read with ``IDLE`` set and
no sample waiting returns the complete count of every finished sample.

Window commands
~~~~~~~~~~~~~~~

A write to ``WINDOW`` moves one 256-bit word between the staging register
and the weight macros. ``WRITE = 1`` copies the staging register into the
macros, ``WRITE = 0`` reads the macros into the staging register. The write
response is given after the copy is done.

* ``GATE = 0``: expert weight word ``(s, f)`` with ``INDEX = 64s + f``,
  ``s = 0..7``. Staging byte ``b`` is byte ``b`` of the word (see Weight
  layout in the specification).
* ``GATE = 1``: gate word ``f = INDEX``, which must be below 64.

Access rules
~~~~~~~~~~~~

The rules are applied in this order, and the first that matches decides.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Access
     - Response
     - Effect
   * - any access that meets the core reset indication (Resets at the ports)
     - SLVERR
     - given in Resets at the ports
   * - address not in the map
     - SLVERR
     - none; reads return 0
   * - write to an RO register
     - SLVERR
     - none
   * - write to ``WINDOW`` with ``GATE = 1`` and ``INDEX >= 64``
     - SLVERR
     - none
   * - write to ``WINDOW``, ``EXPERT_SCALE`` or ``TASK_SCALE`` while ``HOLD``
       is clear or the array is not idle
     - SLVERR
     - none; ``CONFIG_ERRORS`` counts it
   * - any other read
     - OKAY
     - returns the register
   * - any other write
     - OKAY
     - the register is written, or the window command is run

Reads of the scale registers and the staging register, and writes of
``CONTROL`` and ``STAGE``, are accepted at any time. Setting ``HOLD`` while
a sample computes lets it finish, and ``STATUS.IDLE`` rises once its last
output byte is in the output buffer, at most five cycles after beat 0 of that
sample is first valid.

Collisions
----------

===================================================  ===============================================
Requests that meet                                   Outcome
===================================================  ===============================================
sample complete, ``HOLD`` set                        the sample waits in the sample buffer
``HOLD`` cleared while samples wait                  the oldest starts in the next free start slot
scale or window write while a sample computes        SLVERR, no effect
scale or window write while ``HOLD`` is clear        SLVERR, no effect, even when idle
window command and a queued sample                   cannot meet: ``HOLD`` blocks the start
read and write on the same register, both waiting    the write is performed first
16 complete samples in the sample buffer             ``sample_in_ready`` stays low
output buffer full                                   no sample starts; the sample buffer fills
output sink stalled with samples in the array        the array finishes them into the free slots
``rst_n`` low during an AXI access                   SLVERR if the access meets the core reset indication
``s_axi_aresetn`` low during an AXI access           the access is dropped with no response
``rst_n`` low in mid-sample                          every sample in the tower is dropped
``s_axi_aresetn`` low in mid-sample                  no effect on samples
===================================================  ===============================================

Resets at the ports
-------------------

A reset of either domain is sampled at the clock edge of its domain. In the
first reset cycle a handshake on that domain's ports can still complete. A
request or sample beat taken then is dropped with the domain's state, and a
response or output beat taken then is the one offered. From the second reset
cycle until the edge after the registered reset rises, the ready and valid
outputs of that domain are low.

The core domain gives the AXI front end a reset indication. It falls at the
first ``clk`` edge at which ``rst_n`` is sampled low and rises two ``clk``
edges after the first edge at which ``rst_n`` is sampled high again, so an
``axi_clk`` edge sees it even when ``rst_n`` was low for a single ``clk``
edge. An ``axi_clk`` edge sees the indication as it was in the ``clk`` cycle
before that edge. An access ends with SLVERR, and a read returns 0, when an
``axi_clk`` edge after the one that accepts its last channel (AW and W, or
AR), up to and including the one that raises its response, sees the
indication low. Such an access has no lasting effect, except that a window
write already running may or may not have written its macro word.
