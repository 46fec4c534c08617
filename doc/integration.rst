Integration notes
=================

The tower is delivered as a hard block, ``mmoe_tower``, and is placed 32
times on the accelerator. These notes give what the chip needs to place,
clock, power, test and program it. The ports and registers are in the
interface specification, and the function in the specification.

Clocks
------

* ``clk`` is 1.0625 GHz (941 ps). ``axi_clk`` must come from the same
  generator at half that rate, with every rising edge on a rising edge of
  ``clk``. Paths between the two are timed at one ``clk`` period inside the
  block, so the chip must deliver both edges to the block pins with the same
  latency. There is no synchronizer in the block.
* The block's own trees add about 400 ps of insertion delay at SS and about
  180 ps at FF on both clocks. The port budgets are counted from the mean
  clock arrival at the block's registers, as the block's constraints state
  them.
* In scan shift both clock ports are driven at 10 ns from the tester.

Resets
------

Both resets are synchronous and active low. ``rst_n`` belongs to ``clk``
and ``s_axi_aresetn`` to ``axi_clk``, and each must meet setup and hold to
its own clock at the pin. A single sampled low edge is a full reset of that
domain. After ``rst_n``:

* ``CONTROL.HOLD`` is set and the scales are cleared, so no sample starts
  until software has loaded the scales and cleared ``HOLD``,
* the weight macros keep their contents,
* the intake discards beats until one arrives with ``sample_in_first`` high.

The weight macros are undefined after power-up and must be loaded before
the first sample.

Streams
-------

* The shared-bottom block must mark beat 0 of every sample with
  ``sample_in_first``. This lets a tower that was reset in the middle of a
  sample find the next sample boundary without any help from the sender.
* ``sample_in_ready`` and every output of the task-out stream come from
  flops. The input budget of 612 ps at the sample-in port leaves about
  300 ps inside the block, so the chip's wires from the shared-bottom block
  must arrive within that budget.
* The task-out stream sends each sample as four beats, task 0 first.

Programming sequence
--------------------

#. Set ``CONTROL.HOLD`` (already set after reset) and wait for
   ``STATUS.IDLE``.
#. For each expert word and gate word, write the eight ``STAGE`` registers,
   then ``WINDOW`` with ``WRITE`` set. The write response comes after the
   macro write.
#. Write ``EXPERT_SCALE`` and ``TASK_SCALE``.
#. Clear ``CONTROL.HOLD``.

A full load is 576 window commands and 4,608 staging writes.

Physical
--------

* Signals use M1 to M7. M8 and M9 carry only the supply grid, and the
  block's ``VDD`` and ``VSS`` pins are its M9 straps, to be joined from the
  chip grid above.
* The block's static drop budget is 3% of the supply, measured with the
  supply applied at the block's M9 pins. The chip grid's own drop adds to
  it, so the chip budget must allow for both.
* Pins: sample-in on the west edge, task-out on the east edge, AXI, clocks,
  resets and scan on the north edge, none on the south edge.

Test
----

The block has 16 scan chains, from ``scan_in[n]`` to ``scan_out[n]``. In
run scan-01 they hold:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clocks
   * - 0
     - 510
     - ``clk``
   * - 1 to 5, 7 to 15
     - 511
     - ``clk``
   * - 6
     - 511
     - 161 on ``axi_clk``, then 350 on ``clk``

``scan_en`` is 1 in shift and 0 in functional mode, and it also opens every
clock gate in shift. In shift both clock ports must be driven at 10 ns and in
phase. Chain 6 passes from ``axi_clk`` to ``clk`` through a lockup latch that
is open while ``axi_clk`` is low, so skew between the two clocks at the block
pins is tolerated up to about half a shift period in either direction. The latch
adds no shift cycle. Every chain inverts at each flop, and the latch does not
invert, so a pattern emerges inverted after an odd chain length.

Hand-off views
--------------

``make`` builds the GDS, the LEF abstract, Liberty timing views at SS and FF,
the final netlist, the parasitics (SPEF) and the constraints of both modes
into ``build/handoff``. The views follow the last routed layout, and the
README states whether that layout is signed off.
