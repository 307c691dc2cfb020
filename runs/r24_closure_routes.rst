.. ============================================================================
.. r24_closure_routes.rst
.. ECO routes, partition sign-off and the routed top
.. ============================================================================

==================================================
R24 ECO Routes, Partition Sign-off and Routed Top
==================================================

R24 continued from the layouts of R23 on the same RTL (commit 4e046d4). The
partition's ECO rounds now route clean, and the whole sign-off run of the
partition passes every check but the clock-pin slew at the typical corner.
The top's global routes were brought from 77 overflowing edges in gap 0 to
12, and the top was routed in detail with no violation. Flow commits
3965a41, d584820 and fbb6cbb; the partition's sign-off ran on fbb6cbb.

1 Partition ECO route
=====================

R23's first ECO round repaired the partition to +0.11 ns on estimated
wires, but its route kept 297 shorts between signal nets. The routed
database holds a guide for each net (32,919 of 32,922 nets), and the ECO
made fresh guides for every net before the repair and again after it. The
kept wires then lay off their own guides. Three ways of routing the round
were tried on the same database and repair:

====  =============================================  ===========================================
Try   Route after the repair                         Outcome
====  =============================================  ===========================================
a     every wire removed, fresh guides for all       0 violations; extracted -0.50 ns, TNS
                                                     -8.72 (before the round -0.61 ns), and the
                                                     second round's global route stopped with
                                                     GRT-0116
b     kept guides for unchanged nets, fresh for the  332 violations (311 shorts, 21 spacing)
      87 changed ones, only the changed nets'        through 64 iterations; stopped during
      wires removed                                  the second route of the 234 nets they name
c     guides as in b, every wire removed             0 violations (20,754 after the first
                                                     iteration); extracted +0.01 ns, TNS 0
====  =============================================  ===========================================

Try c is now the flow for the ECO rounds, the mode hold stage and the
abutment stage (``reroute_on_guides`` in ``flow/routing.tcl``). A full
route of the partition takes about 25 minutes on 8 threads. The first
round's setup repair still stops with RSZ-0074 and falls back to sizing
and cloning, and the router still meets DRT-1231 once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2676/X' and net 'net2675'
   eco: setup repair stopped (RSZ-0074)
   route: u_refine.refine_patch\[0\]_reg/RESET_B has no access point, 6 nets of u_refine.refine_patch\[0\]_reg routed again

==========================  =========  =========  =========  ==========
Stage                       WNS ns     TNS ns     hold ns    area um2
==========================  =========  =========  =========  ==========
detailed route, extracted   -0.61      -4.10      +0.10      280,418
ECO round 1, extracted      +0.01      0          +0.10      280,557
ECO round 2, extracted      +0.12      0          +0.10      280,582
sign-off                    +0.116     0          +0.103     272,530
==========================  =========  =========  =========  ==========

The shift mode needed no hold repair (+0.110 ns), and no abutting pair
broke the NPC rule. The worst setup path at sign-off is inside the VLC
decoder (``u_vlc.window[2]_reg`` to ``u_vlc.window[5]_reg``).

2 Partition sign-off
====================

The whole run (``signoff run signoff/mullion_dec.toml``) gave SIGNOFF OPEN:
28 checks pass and one is open. It ran with the partition's own testbench,
which replaced the strip's bench in this run and kills the refinement's
word-10 mutant that survived before (mutants 30 of 30, 18 of 20 in
control logic, survivors 93 and 108 traced). DRC (236 rules of the kit's
deck), LVS (81,772 instances, no open, no short), antennas, IR drop (VDD
0.0093%, VSS 0.0079%, against 1%), port skew (0.098 ns at ss) and power
(27.38 mW on the workload at tt) pass.

.. code-block:: text

   OPEN  clocks       8 of 10 items passed
         fail slew/func/tt_025C_1v80: 315.88 ps (at most 150), u_fetch.g_previous[3].previous_word[10]_reg/CLK; 1425 of 4328 pins over
   SIGNOFF OPEN mullion_dec (not signed off): 28 passed; open: clocks

Every pin over the bar hangs on an sdlclkp_4 gate, which the designed tree
of R23 puts in place of a leaf buffer. Measured at tt on the final
database, such a gate gives 51 to 111 ps with two registers, up to 221 ps
with eight and 306 to 315 ps with 24, so no grouping of the registers
meets 150 ps. Two trees with a leaf buffer behind every gate were built at
the clock-tree stage and set aside:

=============================================  ==================  ============
Tree                                           register arrival    delay cells
                                               at ss, after match
=============================================  ==================  ============
gates in place of leaf buffers (routed)        2.34 to 2.57 ns     561
buffer behind each gate, gate one stage up     2.48 to 3.05 ns     514
buffer behind each gate, gate two stages up    2.66 to 2.99 ns     532
=============================================  ==================  ============

Both trials exceed the plan's 2.4 ns budget by 0.6 ns, the first leaves
0.58 ns unmatched, and the second gathers all 208 gates on four nets. The
clock-pin slew stays open in ``signoff/pending``.

.. image:: img/r24_mullion_dec_final.png

3 Top global route
==================

R23 left 305 edges over before repair and 409 after, every listed one in
gap 0. The guides showed 181 nets crossing the middle of gap 0 against
166 to 168 in gaps 1 and 2, and 40 of them ran to the west region, among
them the scan nets of the partitions (``scan_in[6]``, ``scan_in[7]``,
``scan_out[0]`` to ``scan_out[2]``), whose repair buffers stood in that
gap. The test pins had stood level with coefmem0 and gap 0, and the
partitions' test pins are at the height of the gap. The test pins now
stand level with the south margin, so those nets run east below the SRAMs
and up the channels.

The router's report lists only edges of its two-dimensional grid. The
layer usage that the global router stores in the database showed where
the rest lay: of 216 gcells over on met3, 170 lie in the south margin
between x 3.4 and 5.0 mm, where the merger stands, and of 88 on met4, 55
lie in the channel at the middle of the strip, where the trunk branches.

The merger's registers stand beside their output pins, so the 32 registers
behind one word gate spread over 2.2 to 2.8 mm of the south margin. The
tree builder stopped at 15 sinks a leaf, so its leaf nets took 7 to 15
registers over 1.1 mm, and global routing sent one of them 6.7 mm round
the crowded margin:

.. code-block:: text

   clknet_2_0__leaf_u_merge.g_lane\[0\].g_slot\[0\].g_word\[1\].u_word_gate.gated_clk sinks 7 guide_len_um 6727
   u_merge.g_lane[0].g_slot[1].g_word[3].word_data[17]_reg/CLK    0.50    4.83   -4.33 (VIOLATED)

Sink clustering held to 200 um changed nothing, since the builder's stop
at 15 sinks came first, and was taken out. A gate whose registers spread
over more than 1 mm is now cloned once per group of at most 24 of them
within 600 um (145 clones), and each copy stands among its registers.

=====================================  ===========  ==============  ==============  ==============
Figure                                 R23          R24, test pins  R24, clustering R24, clones
=====================================  ===========  ==============  ==============  ==============
2D edges over before repair            52 listed    7               7               7
3D overflow before repair              305          308             264             203
2D edges over after repair             52 listed    13              --              12
3D overflow after repair               409          366             --              236
hold before repair ns                  -0.91        -2.80           -1.74           -0.24
after repair: WNS / TNS / hold ns      -0.31 /      -0.42 /         --              -1.16 /
                                       -0.87 /      -3.31 /                         -4.33 /
                                       -0.23        -1.03                           -0.15
=====================================  ===========  ==============  ==============  ==============

The 12 remaining edges are one track over each, at the east mouth of gap 0
and beside the port 1 checker of segmem0. This was the third attempt on
the overflow (R23's met5 rule, the test pins, the gate clones), and the
top went on to detailed routing with it.

4 Top detailed route and first ECO round
========================================

The top routed in detail with no violation in seven iterations (12,510
after the first), and the antenna pass left 91 of 799 nets to the ECO
rounds. On the extracted route the worst path was the read-back lane from
the far checker into the register block:

.. code-block:: text

   Startpoint: u_coefmem2.u_check1.misr[1]_reg (clocked by clk_core)
   Endpoint: u_regs.reg_rdata[1]_reg (clocked by clk_reg)
                                       -2.802   slack (VIOLATED)

The checkers' results change only during a BIST run, and the register
block takes them only once DONE is set, at the third clk_reg edge after
the acknowledge that follows the last fold, so these paths are now
bounded to one clk_reg period (40 ns) with that reason in the SDC of func
and bist (commit 939cfd4). The first ECO round routed the top again on
kept guides (1,954 nets with fresh guides, 19,093 with their own) and was
stopped at 20 violations to restart the top on the new constraints (R25).

5 Not run
=========

The top's ECO rounds, final stage, GDS and sign-off, the flat timing and
clock scripts and the IR split did not run on R24's top. The partition's
views of R24 are the ones that the top's ECO rounds read.
