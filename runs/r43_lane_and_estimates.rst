.. ============================================================================
.. r43_lane_and_estimates.rst
.. Read-back lanes in the margins and slow-corner estimates
.. ============================================================================

==================================================
R43 Read-Back Lanes and Slow-Corner Estimates
==================================================

R43 laid both levels out again on the RTL of R42, with two changes to the
flow (885471f, 06bae5f). The top's read-back lane gates now stand in the
margins, and the partition's estimates at the slow corner take the wire
resistance of the maximum extraction rules. Each stage ran by make on
four threads, the top's stages through detailed routing beside the
partition's routes, on the partition's clock-tree views.

1 Causes read on R42
====================

**Top.** The worst path of R42's top ran from
``u_segmem3.u_check0.misr[24]`` to ``u_regs.reg_rdata[8]`` under the
12 ns crossing bound. Each wrapper's lane gates stood at the height of
its column gap (y 612 to 634 um), where the next partition west of the
column blocks every layer that the global router sees. Each hop from one
gap to the next therefore detoured through a margin. Read from R42's
final database:

::

    place14126/X  (4496.5,  617.4)  clkbuf_16, 0.568 pF
    _13419_/B     (3254.0,  612.0)  1.931 ns later, slew 2.681 ns
    wire21282/X   (1388.3, 1066.2)  north margin
    wire21275/X   ( 217.6,  133.3)  south margin
    place13963/X  ( 515.7,  625.6)  column 0 gap

**Partition.** The context loop read -0.11 ns placed, -0.01 ns after the
tree, -2.15 ns on the first global route and -2.80 ns extracted after
detailed routing. The platform's layer resistance lies at the minimum
extraction rules (met1 0.893 ohm/um, maximum rules 1.665), and a fit of
R42's routed nets to their extracted resistance (``fit_layer_rc.py``,
2,898 nets of 100 um or more) gave 3.96 ohm/um on met1 and 2.27 on met2
at ss, vias included. The context unit's registers stood at y 19 to
168 um, the VLC decoder's at y 470 to 881 um: the 64-bit ring to the
refinement pulls them south.

2 Changes
=========

- ``flow/mullion_t1/lane.tcl`` runs after the top's global placement. A
  gate whose fan-in holds the results of two or more checkers of one lane
  moves into that lane's margin at the same x: the segment SRAMs' lane
  north, the coefficient SRAMs' lane south. R43 moved 141 and 135 gates.
- ``flow/rc.tcl``, sourced by ``load.tcl`` for the partition only: at the
  slow corner each layer takes the resistance of a minimum-width wire in
  the maximum rules, the capacitance stays the platform's, and the
  placement estimate's signal wire takes met1's figures. The partition's
  fast and typical timing views are written without it, because in a
  session with the fast corner alone it stopped openroad with a
  segmentation fault (06bae5f).

3 Partition trials
==================

The trials started from R42's synthesized netlist and were judged at the
first global route, on the flow's estimates at ss.

===================================  =========  ===========  =====================
Placement                            Overflow   Routability  Setup after repair
                                                inflation
===================================  =========  ===========  =====================
R42 (no region)                      0          +16%         -1.13 ns, TNS -35.37
Exclusive region, VLC and context    1,876      --           stopped
registers with their fan-in gates
(6,394 cells, 240 x 277 um)
73 um box for the 79 context         18,793     +64%         stopped
registers, second placement
Same box after a placement by wire   1,793      +37%         stopped
length alone
Slow-corner estimates (kept)         0          +16%         -0.79 ns, TNS -28.84
===================================  =========  ===========  =====================

The regions made the placer inflate the cells far more for routability,
and each first route stopped on the partition's congestion guard. The
region code was not kept.

4 Partition
===========

The detailed route took 75 minutes: 29 to no violation, then an antenna
pass that put in 404 cells for 291 nets, and a second route of the level
on its kept guides. Figures are the flow's, on its own extraction at ss.

=================================  ========  =========  =======  ===============================
Stage                              WNS ns    TNS ns     Hold ns  Changes
=================================  ========  =========  =======  ===============================
Placed                             -0.18     -0.95      +0.05    --
Clock tree                         +0.03     0.00       +0.09    --
First global route, before repair  -1.85     -266.63    +0.09    0 edges over
After repair, routed again         -0.79     -28.84     +0.09    0 edges over, 65.04% of tracks
Routed, before the ECO             -3.31     -405.18    +0.09    --
ECO round 1                        -1.27     -66.64     +0.11    294 cells, routed whole
ECO round 2 and shift hold         -0.52     -12.64     +0.10    76 cells, 176 nets in place
Window leaf, abutment, final       -0.54     -13.62     +0.10    --
=================================  ========  =========  =======  ===============================

The estimates came closer to the routes at the first global route, but
the detailed route still lost 2.5 ns on the context loop. The worst
endpoints of the routed partition are the context registers that take
the decoded quad's rho (``u_context.top_row``, the ring entries,
``above``), reached through long nets: before the ECO an inv_1 at
(488, 248) um drove a net to (490, 522) um and took 3.69 ns. The context registers stand at y 29 to 168 um in
the final partition and the VLC decoder's at y 462 to 884 um, as in R42.
The final partition has a cell area of 296,045 um2 (61% of the core).

5 Top
=====

With the lane gates in the margins the first global route read +0.19 ns
before its repair (R42 -1.22 ns) and +0.20 ns after it, with hold
-0.15 ns on estimates, which the ECO rounds repair. The route's table
kept 120 edges over before the repair and 149 after it (R42 60 and 93).
A trial with R42's partition views read +0.54 ns and +0.55 ns with 93
edges over.

The detailed route put in 2,313 diodes and ended with 6 shorts on met2
to met4 between ``net14994`` and ``u_coefmem0.u_macro`` at (700.7, 556)
um, which the first ECO round's whole route removed.

=================================  ========  ========  =======  ===========================
Stage                              WNS ns    TNS ns    Hold ns  Changes
=================================  ========  ========  =======  ===========================
Routed, before the ECO             +0.22     0.00      +0.05    6 shorts
ECO round 1                        +0.80     0.00      +0.06    580 cells, routed whole
ECO round 2, bist and shift hold   -0.49     -0.49     +0.02    82 cells, routed whole
=================================  ========  ========  =======  ===========================

The second round's hold repair in func put a dlygate4sd3_1 (1.16 ns at
ss) behind the ``coef_ready`` input buffer, on the path to
``u_merge.g_lane[2].ready_reg`` that starts 5.4 ns into the cycle, and
its setup repair did not take it out:

::

     1    0.003    0.040    0.014   11.428 v coef_ready (in)
     1    0.002    0.103    1.159   12.587 v hold22452/X (sky130_fd_sc_hd__dlygate4sd3_1)
                                    -0.495   slack (VIOLATED)

6 Sign-off
==========

Both levels were signed off with ``signoff run signoff/NAME.toml -j N
--record`` (``-j 4`` and ``-j 8``). The partition's first run failed its
electrical check on ``nothing fails under the pending row
mullion_dec:electrical: remove the row``: R42's 12 slew pins and 3
capacitance pins are gone. The row was removed and the run repeated:

.. code-block:: text

   SIGNOFF OPEN mullion_dec (not signed off): 28 passed; open: slack;
                not applicable: frozen, macros, rebuilt, levels, record
   fail setup/func/ss_100C_1v60: -0.54054 ns (at least 0), u_vlc.window[3]_reg/Q to
        u_context.above[1]_reg/D; 58 of 9000 endpoints miss, by 13.62 ns in all
   SIGNOFF OPEN mullion_t1 (not signed off): 27 passed; open: slack, electrical, levels;
                not applicable: frozen, rebuilt, faults, record
   fail setup/func/ss_100C_1v60: -0.37588 ns (at least 0), coef_ready to
        u_merge.g_lane[2].ready_reg/D; 1 of 6948 endpoints miss, by 0.3759 ns in all
   fail hold/func/ff_n40C_1v95: -0.01683 ns (at least 0), seg_last to
        u_dispatch.end_on_header_reg/D; 2 of 6930 endpoints miss, by 0.02799 ns in all
   fail slew/func/ss_100C_1v60: 239 pins over; worst _13478_/B 2.351 ns (at most 0.5)

The read-back lane no longer appears among the top's misses. The
partition's hold is +0.104 ns at ff, its power 28.75 mW and its cell area
287,994 um2; the top's power is 241.94 mW. DRC, LVS, antennas, the
crossings (14 of 14), the benches, the gate-level runs and the RTL and
netlist equivalence pass at both levels.

The table compares the sign-off figures of the two runs.

=====================================  ===================  ===================
Figure                                 R42                  R43
=====================================  ===================  ===================
Partition setup at ss                  -0.589 ns, 16 ends   -0.541 ns, 58 ends
Partition slew and capacitance         12 and 3 pins over   none over
Top setup at ss                        -1.066 ns, 8 ends    -0.376 ns, 1 end
Top hold at ff                         +0.088 ns            -0.017 ns, 2 ends
Top slew pins over 0.5 ns at ss        236                  239
Top global-route overflow, repaired    93                   149
=====================================  ===================  ===================

7 Own checks
============

=========================  ===============================================
Check                      Result
=========================  ===============================================
Floorplan                  partition 10 of 10 (61.1% routed, band 45 to
                           68%), top 35 of 35
IR split                   partition 0.010%, top 0.783%, sum 0.794% (3.0%)
Flat timing, func and      setup -0.541 ns ss (233 endpoints: the
bist                       partitions' context loops and coef_ready),
                           +4.125 ns ff; hold +0.162 ns ss, -0.067 ns ff
                           on 2 endpoints (FAIL)
Flat timing, shift         setup +1.451 ns ss, +8.170 ns ff; hold +0.162
                           ns ss, -0.067 ns ff; no endpoint unconstrained
                           (FAIL on hold)
Clock through both levels  insertion 6.066 ns ss (limit 6.0, FAIL), 2.369
                           ns ff; skew 0.626 ns ss (derated 1.172 ns),
                           0.256 ns ff
Scan shift                 partition 2 chains, top 10 chains, pass; the
                           cut-chain copy fails
Four-state reset           348 samples, no unknown, pass; the planted
                           unknown fails on reg_ack
Scan capture               partition 8 patterns, pass; the top's run of 4
                           patterns was stopped unfinished when R44
                           replaced the top's netlist
=========================  ===============================================

The flat run counts the first stage of
``u_regs.u_core_reset_seen_sync`` as bounded, with a slack of 8 ns in
shift, since c1607d0 (R42 listed it as unconstrained). Flat hold reads
-0.067 ns where the top's sign-off reads -0.017 ns, because the flat run
takes the clock at the registers themselves and sign-off the port budget
from the mean arrival.

The final partition and top are shown below.

.. image:: img/r43_mullion_dec_final.png
   :width: 30%
   :alt: Routed partition, run R43

.. image:: img/r43_mullion_t1_final.png
   :width: 100%
   :alt: Routed top level with the read-back lane gates in the margins, run R43

8 Not done
==========

- No ECO on the final databases for the partition's context loop, the
  top's ``coef_ready`` delay cell, its two hold misses at ff or its slew
  pins.
- The flat clock insertion of 6.066 ns is not mended.
- R43 was built once, by make in the working area; no clean clone
  rebuilt it, and its final databases were not hashed. The partition's
  placement and clock tree were rebuilt once more after the trial and
  matched the trial's databases byte for byte (3_place and 4_cts).
- The region trials of section 3 are not in the tree; their figures are
  here and in the commit message of 885471f.
