.. ============================================================================
.. r18_partition_skew_margin.rst
.. Partition ECO choosing registers near failure
.. ============================================================================

=======================================
R18 Partition ECO, Skew Step Margin
=======================================

In R17 the failing endpoints were row registers of the context unit that
passed by 0.00 to 0.03 ns before the ECO, so the skew step had not chosen
them. Read on the routed database of R17 with the flow's corner
extraction (``5_2_route``), they stood at:

.. code-block:: text

   u_context.bottom_row[9]_reg/D (sky130_fd_sc_hd__sdfxtp_1)    13.71   13.68    0.03 (MET)
   u_context.bottom_row[13]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   13.71   13.71    0.00 (MET)
   u_context.bottom_row[25]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   13.71   13.68    0.03 (MET)

The ECO stage now chooses every register whose setup slack is below
+0.25 ns, and routes with up to three antenna passes instead of one. These
two changes are part of commit be8e2ce, which also holds the changes that
R19 made after this run. The partition was run from its ECO on with the same
routed database.

ECO
===

The skew step delayed 167 registers on 33 leaf nets and kept 17 for their
outgoing slack, hold or a port path. The repair ended at +0.060 ns on the
flow's extraction, with 13 hold buffers, and 761 nets were routed again.
The first route ended at 0 violations with 4 nets over the antenna rule;
the antenna pass placed 7 diodes, and after the second route no net broke
the rule.

Result
======

The whole sign-off run (``signoff run signoff/mullion_dec.toml -j 8
--record``) ends SIGNOFF FAIL. The antenna check fails only because the
pending list still held the R17 row, which now matches nothing. Setup
misses by 31 ps on one endpoint:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 237 s
         fail setup/func/ss_100C_1v60: -0.031508 ns (at least 0), u_vlc.bit_count[1]_reg/Q to
              u_mel.run_a_zeros[0]_reg/D; 1 of 8702 endpoints miss, by 0.03151 ns in all
   FAIL  antenna      1 of 2 items passed, 262 s
         fail pending/*: nothing fails under the pending row mullion_dec:antenna: remove the row

The failing path starts at the VLC decoder's bit count, which has no
outgoing slack to give (-0.236 ns, kept), and ends in the MEL decoder. The
first round repaired it to +0.060 ns on its own extraction, and the routing
of the 761 changed nets took that away again.

====================  ============  ============
Figure                R17           R18
====================  ============  ============
setup, ss, func       -0.202 ns     -0.032 ns
endpoints failing     8             1
hold, ff              +0.070 ns     +0.077 ns
clock-pin slew, tt    112 ps        120.65 ps
port-register skew    0.251 ns      0.245 ns
clock skew            0.975 ns      0.987 ns
antenna nets          1             0
power, tt             24.99 mW      25.02 mW
utilization           --            60.5%
====================  ============  ============

Every other check passes as in R17: DRC 0, LVS, equivalence, the
gate-level bench (24 of 24), mutants, coverage, crossings and IR drop
(0.008%).

Two changes follow. The legalizer moved cells that the repair had not
touched, and every net on them was routed again, so the ECO now locks
unchanged cells while it legalizes. A second ECO round on the first
round's extracted routes repairs what those routes moved. Both run in R19.
