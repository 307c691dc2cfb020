.. ============================================================================
.. r15_partition_skew_eco2.rst
.. Partition ECO with clock-buffer skew, port registers left alone
.. ============================================================================

======================================
R15 Partition ECO, Second Skew Step
======================================

The sign-off run of R14 failed its clock check on two faults of the first
skew step: the delay cell's edge at the registers' clock pins (196 ps
against 150 ps at tt_025C_1v80) and one delayed register on a port path
(0.427 ns from the port registers' mean arrival, against 0.3 ns). The ECO
stage of commit e2807b0 delays each group with two ``clkbuf_2`` in a row
and leaves any register on a path from an input or to an output port, and
ran again from the same routed database.

Its first netlist held a buffer and a net of one name
(``useful_skew_06877``), because the stage gave the command one name for
both and the numbers that it appends met. The sign-off's netlist readers
stopped on it (rtl, structure, equivalence and crossings ended in ERROR).
Buffers and nets now take different names (commit 38a3eb1), and the stage
ran a third time with the same result otherwise. The clock trunk's script of the top had
the same pattern and was changed alike; the top's clock tree of R16 was
built before that change.

ECO
===

The step delayed 114 registers on 27 leaf nets and kept two:
``u_vlc.bit_count[5]_reg``, whose outputs fail, and
``u_mel.run_a_zeros[0]_reg``, which starts a port path. The repair read:

.. code-block:: text

      0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.064 | -0.1 | -0.2 | 46 | u_mel.run_a_zeros\[0\]_reg/D
   final |  0 | 25 | 0 | 2 | 0 | +0.1% |  0.003 |  0.0 |  0.0 |  1 | u_mel.run_a_zeros\[0\]_reg/D
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 739 nets routed again

The port register could not be brought within the 0.1 ns margin. Detailed
routing of the changed nets went from 3,020 violations to 0, the antenna
pass placed 12 diodes on 6 nets, and the second route ended at 0 with no
antenna violation left.

Result
======

The flow's extraction of the final database reads WNS -0.09 ns (TNS
-0.32 ns) and hold +0.01 ns:

.. code-block:: text

   u_context.bottom_row[9]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   13.59   13.68   -0.09 (VIOLATED)
   u_mel.run_a_zeros[0]_reg/D (sky130_fd_sc_hd__sdfrtp_2)   13.67   13.73   -0.06 (VIOLATED)

The first is the register of R14 that was not failing when the step chose
its registers. A third round, choosing again on the new extraction, was
not run.

The whole sign-off run (``signoff run signoff/mullion_dec.toml -j 4
--record``, 25 minutes) agreed with that extraction and passed 25 checks,
among them DRC, LVS, equivalence, antennas, the gate-level bench (24 of
24), mutants, power (24.99 mW) and IR drop (0.008%). The port registers'
skew passes now (0.228 ns). It ends SIGNOFF FAIL on the clock check:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 696 s
         fail setup/func/ss_100C_1v60: -0.089696 ns (at least 0), u_vlc.bit_count[1]_reg/Q to
              u_context.bottom_row[9]_reg/D; 7 of 8702 endpoints miss, by 0.317 ns in all
   FAIL  clocks       8 of 10 items passed, 903 s
         fail slew/func/tt_025C_1v80: 196.55 ps (at most 150), u_context.g_ring[0].entry[24]_reg/CLK;
              32 of 4319 pins over

The slew is not the delay cell's, as R14 concluded: the last ``clkbuf_2``
of a group drives up to eight registers, and those 32 pins hang on such
groups (``useful_skew_net6903`` drives eight ``g_ring[0]`` registers). The
last stage is now a ``clkbuf_4`` (R17). Hold at ff_n40C_1v95 is +0.008 ns,
and the clock skew that the sign-off reports rose from 0.665 ns (R12) to
0.984 ns, most of it the skew that the step adds on purpose.

The scan shift simulation (``scripts/gate_sim.py shift mullion_dec --stage
final``) passes through both chains of the final netlist.

