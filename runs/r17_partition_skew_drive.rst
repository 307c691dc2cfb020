.. ============================================================================
.. r17_partition_skew_drive.rst
.. Partition ECO with a stronger last skew buffer
.. ============================================================================

=====================================
R17 Partition ECO, Skew Buffer Drive
=====================================

R15 failed the sign-off's clock check on 32 clock pins at 196.55 ps, against
150 ps at tt_025C_1v80, all behind the last ``clkbuf_2`` of a skew group
that drives up to eight registers. The ECO stage now builds each group
from a ``clkbuf_2`` and a ``clkbuf_4``, the stronger one driving the
registers, and ran again from the same routed database.

ECO
===

The step chose the same registers as in R15 and kept the same two. The
repair read:

.. code-block:: text

      0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -0.064 | -0.1 | -0.1 | 39 | u_mel.run_a_zeros\[0\]_reg/D
   final |  0 | 24 | 0 | 2 | 0 | +0.1% |  0.003 |  0.0 |  0.0 |  1 | u_mel.run_a_zeros\[0\]_reg/D
   [INFO RSZ-0032] Inserted 17 hold buffers.
   eco: 746 nets routed again

Detailed routing of the changed nets went from 2,991 violations to 0. The
antenna pass placed 7 diodes on 4 nets, and the second route ended at 0
violations, with one net still over the antenna rule in the flow's own
check.

Result
======

The flow's extraction of the final database reads WNS -0.20 ns (TNS
-1.11 ns) and hold +0.07 ns, against -0.09 ns in R15:

.. code-block:: text

   u_context.bottom_row[9]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   13.51   13.72   -0.20 (VIOLATED)
   u_context.bottom_row[25]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   13.52   13.67   -0.15 (VIOLATED)
   u_context.bottom_row[13]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   13.72   13.87   -0.15 (VIOLATED)

Every failing endpoint is a row register that the skew step did not
choose, because it passed before the ECO. Between R15 and R17 only the
last skew buffer changed, and these paths moved by 0.11 ns through the
routing of the changed nets. The step should choose registers that come
within a margin of failing, not only those that fail; that was not
tried.

The whole sign-off run (``signoff run signoff/mullion_dec.toml -j 8
--record``, 18 minutes) ends SIGNOFF FAIL: 25 checks pass, the clock check
among them (clock-pin slew 112 ps at the typical corner, port-register
skew 0.251 ns), and DRC (0), LVS, equivalence, the gate-level bench (24 of
24), mutants, power (24.99 mW) and IR drop (0.008%) still pass. The net
that the flow's antenna check reported fails the sign-off's:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 203 s
         fail nets: 1 nets break an antenna rule: net6844 on met3 at place4675/A
              (ratio 884.18, at most 400.00)
   OPEN  slack        35 of 36 items passed, 318 s
         fail setup/func/ss_100C_1v60: -0.20197 ns (at least 0), u_vlc.bit_count[1]_reg/Q to
              u_context.bottom_row[9]_reg/D; 8 of 8702 endpoints miss, by 1.115 ns in all

====================  ============  ============  ============
Figure                R14           R15           R17
====================  ============  ============  ============
setup, ss, func       -0.190 ns     -0.090 ns     -0.202 ns
endpoints failing     7             7             8
hold, ff              +0.050 ns     +0.008 ns     +0.070 ns
clock-pin slew, tt    196 ps        196.55 ps     112 ps
port-register skew    0.427 ns      0.228 ns      0.251 ns
clock skew            --            0.984 ns      0.975 ns
antenna nets          0             0             1
====================  ============  ============  ============

The picture shows the final partition with its fill, met4 wires in
orange.

.. image:: img/r17_mullion_dec_final.png

The scan shift simulation passes through both chains of this final
netlist. The antenna net and the slack stand in the pending list. The
flow keeps this version, whose clock check passes.
