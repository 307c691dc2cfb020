.. ============================================================================
.. r24_test_work.rst
.. Partition testbench, BIST faults, read probe and scan capture
.. ============================================================================

======================================================================
R24 Partition Testbench, BIST Faults, Read Probe and Scan Capture
======================================================================

Four pieces of test work landed on the RTL of R22 (commit 4e046d4). None
changed the RTL, and the sign-off function groups were run before and after
each.

1 Partition testbench
=====================

The partition is handed off alone, so its sign-off now runs its own
testbench (``tb/mullion_dec_tb.sv``, merged at 782cf10) in place of the
strip's. It models the dispatcher, both SRAMs through their capture flops
and the merger's ``out_ready``, checks every word and tag against the
model's vectors, and holds the port rules of the interface document
(valid held until taken, no transfer in reset or in its first cycle after,
reads only of a loaded half, the ring rule, releases in order). Eight runs
drive ``out_ready`` low inside beats and for long stretches, and put
fifteen core resets into each reset run.

==========================  ======================  ======================
Figure                      strip's bench (R22)     own bench (R24)
==========================  ======================  ======================
bench items                 11 of 11                11 of 11
lines, branches             100%, 100%              100%, 100%
mutants                     30 of 30, 17 of 20      30 of 30, 18 of 20
                            (R21's RTL)             (control)
planted faults              --                      13 of 13 caught
CI time of the partition    82.6 s                  23.3 s
==========================  ======================  ======================

The refinement's word-10 mutant, which survived before, now fails five
runs. Mutants 93 and 108 survive and were traced: the first loads data
into an entry that has taken padding, the second reloads an offset with
the value that it already holds. The unpacker's ring gate never holds the
unpacker in any run, so a mutant there would survive.

2 BIST failing paths
====================

Before this work only SRAM 3 carried a planted fault. A pass flag held
high in the port 1 checker of u_coefmem1 (tried in a copy of the bench)
passed every stuck-cell run, because the other port's checker clears the
SRAM's flag too, and failed only a run with a fault on that port alone
(BIST_PASS 0xFF against 0xDF). The model now also gives coupling and
transition faults, and ``tests/cases/bist/fault.hex`` holds 28 records
(merged at 0488fa0):

============================================  =====  ==========================
Runs                                          Count  Where
============================================  =====  ==========================
fault on one port of each SRAM                16     extra bench, test-bist
stuck cell seen on both ports, each SRAM      8      test-bist (SRAM 3 in the
                                                     bench as well)
coupling (3) and transition (1) faults        4      extra bench, test-bist
============================================  =====  ==========================

All 28 pass: exactly the faulty SRAM fails, and every SIGNATURE0 and
SIGNATURE1 register equals the model's. With one expected signature
changed the campaign fails on that register. The strip's function group
is unchanged (bench 16 of 16, lines 99.63%, branches 99.50%, mutants 28
of 30 and 19 of 20), since the draw holds no mutant in the collars or
checkers.

3 Read round trip
=================

A probe at the partitions' SRAM ports (``tb/mullion_read_probe.sv``, run
by ``test-reads``) measured every read at 4 cycles from issue to input
register, on both memories: 9,449 segment and 22,631 coefficient reads in
the workload. With the bound set to 3 the workload fails at the first
coefficient read. The probe reaches inside the design, which the
sign-off's bench may not, so the sign-off's workload still prints the
stated bound, and the arbitration wait is a stated figure.

4 Scan capture
==============

``gate_sim.py capture`` shifts random patterns into all chains, gives one
capture edge in test mode, shifts out and compares with a zero-delay
evaluation of the synthesized netlists from the cells' Liberty functions
(merged at fbb6cbb).

=====================================  ========  ==========  ======
Netlists                               Patterns  Chain bits  Result
=====================================  ========  ==========  ======
partition, final (R23's ECO database)  8         34,624      pass
top at global route (R23) and          4         81,200      pass
partition final
partition, one expected bit flipped    1         --          fails, 1 bit
partition, one D net held              1         --          fails, 2 bits
=====================================  ========  ==========  ======

Fault (fault-dft 0.9.4) ran only as a random-vector fault simulator on the
partition: 55.0% of 197,856 stuck-at faults with eight vectors in 17
minutes. Its deterministic generator needs an external tool that the
package does not hold, so stuck-at coverage is not measured.

5 Not run
=========

No test ran on the final netlists of R24, and the capture run has not
been repeated on the partition's final database of R24.
