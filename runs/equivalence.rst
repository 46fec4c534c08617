Equivalence of the netlists to the RTL
======================================

The check compares the RTL with a netlist, both clocks listed, ``scan_en``
held at 0 and ``scan_out`` removed from both sides. The memories are
compared at their pins. The inner stages of synthesis are given as hints.

The first job named no reset. It ran for 13 minutes on 4 threads and ended
without an answer, with 258 registers of the reference unrelated::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be rst_n=0, s_axi_aresetn=0

With both resets named, the synthesized netlist was proved in 23 s and the
placed netlist, with scan flops and stitched chains, in 24 s. Pairing the
registers one to one was tried too and refused in 5.6 minutes, because the
clock-gated words have no single partner, so registers stay free.

A netlist with one AND2 turned into an OR2 did not pass: the search used its
whole budget (21 minutes at 1,800 s) and ended without an answer (exit 2),
which the Makefile treats as a failure. The budget was then cut to 900 s to
bound a failing CI run.

========================  ==========  ==========  ====================
Netlist                   Result      Time        Note
========================  ==========  ==========  ====================
synthesis, no reset       exit 2      13 min      no relation found
synthesis                 exit 0      23 s
placed, scan stitched     exit 0      24 s        5,265 taps dropped
synthesis, one gate off   exit 2      21 min      budget used up
========================  ==========  ==========  ====================
