.. ============================================================================
.. r14_partition_skew_eco.rst
.. Partition ECO on the kit's corner extraction, with useful skew
.. ============================================================================

==========================================
R14 Partition ECO with Corner Extraction
==========================================

R13 repaired the routed partition on the sign-off's parasitics, which the
flow had to be given by hand (``ECO_SPEF_DIR``), and left setup at
ss_100C_1v60 0.222 ns short on the quad context loop. The repair could only
resize cells there, because the loop's logic is one cycle by the
specification and buffering failed on the annotated nets (RSZ-0075).

Changes
=======

* ``flow/extract.tcl`` now extracts each corner as the sign-off does: the
  kit's maximum interconnect rules for the slow corner, the minimum ones
  for the fast corner, and the kit's resistance for each cut, which the
  technology LEF leaves out. It writes ``STAGE_slow.spef`` and
  ``STAGE_fast.spef`` and reports the stage on them. The ECO stage reads
  these, so ``ECO_SPEF_DIR`` is now only an option, and the final stage
  extracts the same pair for the partition's timing views.
* ``flow/eco.tcl`` adds useful skew ahead of the repair. Every register
  whose setup fails at the slow corner, whose own outputs have at least
  1.0 ns to spare and whose data input has at least 0.2 ns of hold, is
  moved behind a ``clkdlybuf4s15_2`` on its leaf clock net, one buffer for
  the registers of one leaf net. The repair then runs with margins of
  0.1 ns for setup and hold. This first version of the step was not
  committed; commit e2807b0 holds the version that R15 ran, made after the
  sign-off run below.

The route itself was made again from the clock-tree database with the
routing scripts of commit 4a41376, whose commands for the partition are
those of later commits. Its detailed router counts matched R12 step by
step (21,448 violations after the first iteration, 0 at the end).

Extraction
==========

On the routed database before the ECO, the flow's own extraction gives
exactly the figures that the sign-off gave in R12 on the same layout:

.. code-block:: text

   worst slack max -0.32
   tns max -14.49
   worst slack min 0.09

A trial of the skew step on the R13 database, on the sign-off's
parasitics and without routing the new nets, moved the worst endpoint by
0.16 ns with ``clkbuf_2`` or ``clkbuf_1`` and by at least 0.22 ns with
``clkdlybuf4s15_1``, after which other endpoints were the worst. A first
ECO trial on a copy of the R12 routed database asked for hold slack at
every input of a register and kept almost all of them, because their scan
inputs had only 0.15 to 0.19 ns of hold at ff_n40C_1v95. The rule now asks
it of the data input alone, and the scan inputs are repaired after. That
trial, with margins of 0.05 ns, ended at +0.01 ns of setup and +0.00 ns of
hold on the flow's extraction, so the margins were raised to 0.1 ns.

ECO
===

The stage delayed 115 registers on 27 leaf nets. One was kept, since its
own outputs fail: ``u_vlc.bit_count[5]_reg`` (outgoing -0.178 ns). The
repair then read:

.. code-block:: text

      0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.046 | -0.0 | -0.1 | 38 | u_vlc.bit_count\[5\]_reg/D
   final |  0 | 23 | 0 | 2 | 0 | +0.1% |  0.102 |  0.0 |  0.0 |  0 | u_context.g_ring\[1\].entry\[3\]_reg/D
   [INFO RSZ-0032] Inserted 18 hold buffers.
   eco: 727 nets routed again

Detailed routing of the changed nets went from 2,858 violations to 0. The
antenna pass found 7 nets, placed 11 diodes, and a second route went from
423 violations to 0 with no antenna violation left. The stage took 26
minutes.

Result
======

The flow's extraction of the final database and the whole sign-off run
agree to the picosecond:

==================  ============  ============  ============
Figure              R12           R13           R14
==================  ============  ============  ============
setup, ss, func     -0.325 ns     -0.222 ns     -0.190 ns
endpoints failing   116           20            7
TNS                 -14.49 ns     -2.06 ns      -1.10 ns
hold, ff            +0.090 ns     +0.089 ns     +0.05 ns
cell area           292,118 um2   292,543 um2   292,792 um2
==================  ============  ============  ============

The repair's estimate of +0.102 ns did not hold after routing. The worst
path now ends at ``u_context.bottom_row[9]_reg``, which was not delayed.
Its clock and its data arrival are within 0.02 ns of the routed database
before the ECO, but the data now arrives on a falling edge, whose setup
time is 0.46 ns against 0.27 ns, so its slack went from +0.03 to
-0.19 ns:

.. code-block:: text

   13.70   data arrival time
   14.34 ^ u_context.bottom_row[9]_reg/CLK (sky130_fd_sc_hd__sdfxtp_1)
   -0.36   clock uncertainty
   -0.46   library setup time
   -0.19   slack (VIOLATED)

Which change turned the edge was not traced.

The whole sign-off run (``signoff run signoff/mullion_dec.toml -j 4
--record``, 23 minutes) passed 25 checks, among them DRC, LVS, equivalence,
antennas, power (24.95 mW), IR drop, the gate-level bench (24 of 24) and
mutants. Besides the slack above it failed the clock check, on two faults
of the skew step:

.. code-block:: text

   FAIL  clocks       7 of 10 items passed, 801 s
         fail port_skew/func/ss_100C_1v60/clk_core: 0.42719 ns (at most 0.3),
              u_mel.run_a_zeros[0]_reg/CLK at 3.063, mean 2.636; 1 of 287 port registers over
         fail slew/func/tt_025C_1v80: 196 ps (at most 150), u_context.g_ring[0].entry[24]_reg/CLK;
              32 of 4319 pins over

The slew was taken for the delay cell's edge (R15 found the cause in the
group's fan-out), and one delayed register starts a port path, whose
budget counts from the mean clock arrival. The step now uses two ``clkbuf_2`` in a row and leaves
registers on port paths alone (R15).
