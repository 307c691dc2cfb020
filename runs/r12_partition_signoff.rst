.. ============================================================================
.. r12_partition_signoff.rst
.. Routed partition and its first whole sign-off run
.. ============================================================================

=============================================
R12 Routed Partition and Whole Sign-off Run
=============================================

The partition of commit ea350e9 went through every stage of the flow with
the scripts of R9, and through a whole ``signoff run`` of
``signoff/mullion_dec.toml``. The database that the run judged is the
detailed-routed partition with fill, before the ECO stage, kept in a
folder of its own (``-D dir=...``) while the ECO stage ran. Its outline is
548.32 x 897.60 um, from 50% of the synthesized cell area.

Flow
====

The stages gave the figures below, at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, on the flow's own parasitics: estimates up to global
routing, then the platform's extraction rules at the nominal corner.

=======================  =======  =======  =======  ========  ===========
Stage                    WNS ns   TNS ns   Hold ns  Overflow  Area um2
=======================  =======  =======  =======  ========  ===========
placement, ideal clocks  -0.22    -2.08    +0.05    --        266,340
clock tree               +0.01    0        +0.10    --        284,300
global route, repaired   -0.50    -7.15    +0.10    0         292,040
routed and filled        -0.02    -0.04    +0.09    --        292,118
=======================  =======  =======  =======  ========  ===========

Global routing on the new netlist came to -2.33 ns before repair, against
-4.11 ns in R9, and its repair, which now follows the diodes too, reached
-0.50 ns. The chains hold 2,160 and 2,159 flops.

Detailed routing with eight threads took 72 minutes. The violations after
each iteration were 21,448, 11,226, 10,980, 2,292, 376, 153, 49, 23, 19, 18,
2, 2 and 0. The check after routing found 24 nets over the antenna rules,
31 diodes went in, and a second pass went from 1,360 violations to 0. One
net stayed over the rule. The routed partition has 1,325,690 um of wire
and 272,511 vias, none on met5, and 60% of its core is cells.

The picture shows the routed partition with its fill, and its met4 wires
and straps.

.. image:: img/r12_mullion_dec_final.png

Sign-off
========

``signoff run signoff/mullion_dec.toml -D dir=... -j 8`` took 16 minutes
and ended ``SIGNOFF FAIL``, with 24 checks passed and these failed:
structure, antenna, slack and record. Frozen, macros, rebuilt, levels,
goals and faults had nothing to judge. Its main figures are below.

===============================  =====================================
Figure                           Value
===============================  =====================================
setup slack, func, ss / tt / ff  -0.325 / +3.966 / +4.956 ns
hold slack, func, ss / tt / ff   +0.433 / +0.184 / +0.090 ns
setup and hold slack, shift      +4.347 ns, +0.090 ns
clock latency, ss                2.62 ns (0.96 ns at ff)
clock skew                       0.665 ns
port skew                        0.263 ns
clock slew at typical            101 ps
DRC markers                      0 (density not checked)
LVS                              9 of 9 items
power, workload at tt            24.85 mW (clock 8.15 mW)
static IR drop                   0.008% (0.14 mV)
placed cells, logic cells        33,878 and 28,795
utilization of the core          60.3%
wire length, vias                1,325,690 um, 272,511
gate-level bench                 24 of 24 items
mutants, coverage, equivalence   pass
===============================  =====================================

On the routed database the floorplan check passed all ten items
(utilization 60.3%, pins, layers and both chains), and the scan shift
simulation (``scripts/gate_sim.py``) passed through both chains of the
routed netlist.

The IR drop feeds each rail over its 60 met4 strap pins along their
whole height, as the check does for a block's pins. At the top those
straps are fed where the top's met5 straps cross them every 54.4 um, so
the figure is an estimate of the partition's share, not of the strip.

The record check failed because ``runs/signoff.csv`` had no row for the
partition yet. The run was repeated with ``--record`` on the same database
after the structure entry below was added, and wrote that file. It ended
``SIGNOFF OPEN``: 25 checks passed, and slack and antenna failed as listed
in ``signoff/pending``.

The setup miss is the quad context loop:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.32476 ns (at least 0), u_vlc.bit_count[1]_reg/Q to
        u_context.g_ring[1].entry[10]_reg/D; 116 of 8702 endpoints miss, by 14.49 ns in all

The flow's extraction at the nominal corner read -0.02 ns on the same
database. The sign-off extracts the slow corner with the maximum RC of the
kit's rules, which adds about 0.3 ns along this loop's long nets.

The structure check found the partition's ``test_mode`` pin unread. The
top applies the test-mode bypass of the reset, so the partition has no use
for it, and the configuration now lists it with that reason.

What is open
============

- The setup miss above and the one antenna net go to the ECO stage,
  whose repair reads the flow's nominal extraction, so it may fall short
  of the sign-off's slow corner.
- The partition's views for the top were not written from this database
  in this run.
