Sign-off: first whole runs
==========================

The first whole run, on the layout of the RTL-freeze netlist with M9 straps
every 21.6 um, failed three checks::

   FAIL  structure    fail unread_input: 10 unread inputs not listed
   FAIL  ir           fail drop/VDD: 3.6846 % (at most 3), 25.8 mV at u_sample_buffer.u_ram
   FAIL  rtl          fail registers: 264 of 8255 registers' next states differ from the RTL

* The unread inputs are address bits 1 and 0 and both protection fields of
  the AXI port, which the interface ignores. They are listed under
  ``[[allow]]``.
* Synthesis merged the eight groups' copies of the weight store's lane byte
  position, which are equal from reset on. They are listed under
  ``[[retimed]]``, and their fan-out rests on sign-off's random runs.
* The worst drop was at the register files in the south corners. M9 straps
  now come every 10.8 um, VDD first, so a VDD strap lies over each.

==================  =============  =============
Figure              First run      Second run
==================  =============  =============
Verdict             FAIL           PASS
Setup slack, SS     +9.5 ps        +11.4 ps
Hold slack, FF      +7.9 ps        +7.3 ps
IR drop, VDD        3.68%          2.57%
Power (workload)    59.3 mW        59.3 mW
==================  =============  =============

The second run ended with ``SIGNOFF PASS mmoe_tower: 28 passed``. DRC ran
on 68 of the die's 336 windows, as the command does for a die this size,
and 38,895 markers in rules that stock blocks also break were not judged.
Antenna rules do not exist for ASAP7.
