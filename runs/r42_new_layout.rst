.. ============================================================================
.. r42_new_layout.rst
.. Both levels laid out again on the mended RTL
.. ============================================================================

==================================================
R42 New Layout of the Mended RTL
==================================================

R42 laid both levels out again from their sources on the RTL of d1f12e2
and 65e4f91 (the BIST and register block mends and the 120-bit MagSgn
window), with R39's flow and the changes to placement and global routing
below. Each stage ran by make on four threads.

1 Partition through global routing
==================================

On R39's settings the placed partition filled 55.1% of its core, and its
first global route stopped after fifty rounds with one edge over, on
met2 in the context loop's region:

::

    met2             87075         73191           84.06%             0 /  1 /  1
    Total           285748        196619           68.81%             0 /  1 /  1
    comment: capacity:16 usage:17 overflow:1
    bbox = (414.0000, 372.6000) - (420.9000, 379.5000) on Layer -

The trials below started from the same synthesized netlist and
floorplan. Keep repair is the global placement's
``-keep_resize_below_overflow``, and the slacks are on the routed
estimates at ss.

=============================  =========  ==========  ==========================  =============================
Placement, first route         Overflow   Tracks      After repair                Result
=============================  =========  ==========  ==========================  =============================
R39's settings                 1          68.81%      --                          stopped (GRT-0116)
Density 0.58                   2          --          --                          stopped (GRT-0116)
R39's, congestion allowed      1          68.81%      -1.30 ns, TNS -25.12 ns     stopped in its detailed route
Keep repair 0                  0          63.82%      --                          stopped (GRT-0183)
Routability from the router    --         --          --                          placer crashed
Keep repair 0, congestion      0          63.82%      -1.13 ns, TNS -35.37 ns,    kept
allowed, repair then whole                            0 edges over
route
=============================  =========  ==========  ==========================  =============================

Without the placement's repairs the placed cell area was 269,808 um2
against 267,051 um2 with them (55.7% and 55.1% of the core), and the
first route used 63.82% of the tracks against 68.81%. Why the routes
differ by that much was not traced.
The repair under incremental routing then stopped in the router
(``[ERROR GRT-0183] Net net6260: heap underflow during 3D maze
routing``), and so did the repair on the first route's estimates without
``-allow_congestion``. Placement with ``-routability_use_grt`` ended with
exit status 136 (floating-point exception), with the repairs kept and
without. The partition is now placed without the repairs, repaired on the
first route's estimates and routed again whole, as the top was already,
with congestion allowed at both routes (b52e3a8, 024aa23). Since the
router writes its congestion report only when edges are left over, the
partition stops when either route has written one. That guard stopped
the placement at a density of 0.58 (``global route left edges over,
listed in build/mullion_dec/reports/5_1_congestion.rpt``).

2 Partition routes and ECO rounds
=================================

The detailed route took 28 minutes to no violation. Its antenna pass
found 258 nets over the rule and put in 368 diodes, and the route after
them left 45 antenna nets to the ECO rounds. The table gives the flow's
figures on its own extraction at ss, each after the stage named.

=================================  ========  =========  =======  ===============================
Stage                              WNS ns    TNS ns     Hold ns  Changes
=================================  ========  =========  =======  ===============================
Routed, before the ECO             -2.80     -247.59    +0.09    --
ECO round 1                        -0.77     -15.81     +0.11    306 cells, routed whole
ECO round 2 and shift hold         -0.59     -3.45      +0.11    159 cells, 388 nets in place
ECO round 3 (margin 0.4 ns)        -1.30     -45.82     +0.11    166 cells, 183 nets in place
Window leaf, abutment, final       -0.59     -3.45      +0.11    after round 2; no register
                                                                 moved, 0 pairs
=================================  ========  =========  =======  ===============================

Before the ECO, one net decided the worst path: an a31oi_1 driving
0.174 pF with 6.1 ns of slew on the path from ``u_vlc.window[0]`` into
the context registers. Round 3 met its 0.4 ns margin on estimates
(+0.311 ns, its setup repair stopping on RSZ-0074) and lost 1.6 ns on
the routes of the nets that it changed, as the fourth round did in R27.
After it the worst path runs from ``u_vlc.window[3]`` through the loop to
``u_vlc.window[5]``. The register's output net carries 0.236 pF, and the
loop's cells stand from y 258 um to y 691 um in the east of the
partition: the inverter ``_36394_`` that drives eight of them sits 240 um
south of its driver.

The sign-off's timing of the final partition with round 3 read the same
figure (``fail setup/func/ss_100C_1v60: -1.2963 ns (at least 0),
u_vlc.window[3]_reg/Q to u_vlc.window[5]_reg/D; 144 of 8995 endpoints
miss, by 45.82 ns in all``). The chain now takes the window leaf from
round 2 (9408ba9), and the round stays buildable by its own target. The
partition of record is the one without it.


The final partition is shown below (cell area 295,476 um2, 61.0% of the
core).

.. image:: img/r42_mullion_dec_final.png
   :width: 30%
   :alt: Routed partition of the 120-bit MagSgn window, run R42

3 Top
=====

The top was placed, given its tree and routed on the partition's
clock-tree views, and its ECO rounds and final stage read the final
partition's views. Global routing left 60 edges over, 93 after the
repair (R39: 39), with setup -0.07 ns and hold -0.02 ns on the routes'
estimates. The detailed route put in 2,147 diodes and ended with no
violation and 113 antenna nets, which the ECO rounds' antenna passes
took to none. On the flow's extraction at ss:

=================================  ========  ========  =======  ===========================
Stage                              WNS ns    TNS ns    Hold ns  Changes
=================================  ========  ========  =======  ===========================
Routed, before the ECO             -1.50     -6.58     +0.02    --
ECO round 1                        -1.05     -4.41     +0.05    1,085 cells, routed whole
ECO round 2, bist and shift hold   -1.07     -4.58     +0.09    175 cells, routed whole
=================================  ========  ========  =======  ===========================

The worst path is the read-back lane from ``u_segmem3.u_check0.misr[24]``
to ``u_regs.reg_rdata[8]`` under the 12 ns crossing bound. It crosses the
strip through clkbuf_16 and buf_16 drivers, and the wire resistance of
two of its nets (0.568 pF and 0.380 pF) gives 1.93 ns and 1.16 ns at the
gates after them:

::

     1    0.568    0.165    0.404    2.956 v place14126/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.003    0.389    1.931    4.886 ^ _13419_/Y (sky130_fd_sc_hd__nor2_4)
     1    0.380    0.417    0.353    5.820 ^ place14048/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.082    0.337    1.164    6.985 v _13426_/Y (sky130_fd_sc_hd__nand2_8)
                                    -1.066   slack (VIOLATED)

The global route's repair works to a bound 2 ns tighter on estimates,
and neither ECO round moved the lane. The same pin, ``_13419_/B``, is the
worst of the top's slew misses. The final top is shown below.

.. image:: img/r42_mullion_t1_final.png
   :width: 100%
   :alt: Routed top level of the mended RTL, run R42

4 Sign-off
==========

Both levels were signed off with ``signoff run signoff/NAME.toml
--record`` (``-j 4`` for the partition, ``-j 8`` for the top) after the
pending rows were brought up to date:

.. code-block:: text

   SIGNOFF OPEN mullion_dec (not signed off): 27 passed; open: slack, electrical;
                not applicable: frozen, macros, rebuilt, levels, record
   fail setup/func/ss_100C_1v60: -0.58941 ns (at least 0), u_vlc.window[1]_reg/Q to
        u_context.above[0]_reg/D; 16 of 8995 endpoints miss, by 3.45 ns in all
   fail slew/func/ss_100C_1v60: 12 pins over; worst _39693_/B1 2.395 ns (at most 1.5)
   SIGNOFF OPEN mullion_t1 (not signed off): 27 passed; open: slack, electrical, levels;
                not applicable: frozen, rebuilt, faults, record
   fail setup/func/ss_100C_1v60: -1.0659 ns (at least 0), u_segmem3.u_check0.misr[24]_reg/Q
        to u_regs.reg_rdata[8]_reg/D; 8 of 6947 endpoints miss, by 4.581 ns in all
   fail slew/func/ss_100C_1v60: 236 pins over; worst _13419_/B 2.681 ns (at most 0.5)

Before the rows were changed, both runs failed their rtl check and the
top its gatesim check on ``nothing fails under the pending row``: the
RTL checks and the gate-level runs (workload, stalls, resets, bist,
dense with the band case, registers, test mode, on the synthesized and
the final netlists) pass on the new layouts. The top's crossings check
passed 14 of 14, with the reset entry of ``u_regs.u_core_reset_catch``.
The sign-off bench gives 8 samples per cycle on the workload and on the
band stream, and 508 cycles for a band block, on the RTL. DRC, LVS and
antennas are clean at both levels.

5 Own checks
============

=========================  ===============================================
Check                      Result
=========================  ===============================================
Floorplan                  partition 10 of 10 (61.0% routed, band 45 to
                           68%), top 35 of 35
IR split                   partition 0.012%, top 0.781%, sum 0.792% (3.0%)
Flat timing, func and      setup -1.066 ns ss (72 endpoints), +4.400 ns ff;
bist                       hold +0.341 ns ss, +0.088 ns ff (FAIL)
Flat timing, shift         setup +1.291 ns ss, +8.035 ns ff; hold +0.475
                           ns ss, +0.088 ns ff; one endpoint unconstrained
                           (FAIL)
Clock through both levels  insertion 6.079 ns ss (limit 6.0, FAIL), 2.360
                           ns ff; skew 0.599 ns ss (derated 1.148 ns),
                           0.229 ns ff
Scan shift                 partition 2 chains, top 10 chains, pass; the
                           cut-chain copy fails
Scan capture               partition 8 patterns, top 4 patterns (10
                           chains, 2,572 outputs, 2,641 s), pass; the
                           flipped-bit and held-net copies fail
Four-state reset           348 samples, no unknown, pass; the planted
                           unknown fails on reg_ack
Hand-off                   ``make handoff`` and its checks pass; flat
                           func at ss -1.066 ns, TNS -18.382 ns
=========================  ===============================================

The unconstrained endpoint in shift is
``u_regs.u_core_reset_seen_sync.stage1_reg/D``, the first stage after the
register block's core-reset catch of d1f12e2. The sign-off's constrained
check of the top passed in every mode, so only the flat run sees it. It
was found here and not mended.

6 Not done
==========

- No ECO on the final databases for the partition's context loop, its 12
  slew pins, the top's read-back lane or its slew pins.
- The shift mode's unconstrained endpoint and the flat clock insertion
  of 6.079 ns are not mended.
- R42 was built once, by make in the working area, with the top's flow
  through detailed routing run beside the partition's routes; no clean
  clone rebuilt it, and its final databases were not hashed.
- The trial configurations of section 1 are not rebuilt by make from
  main; their settings are in the run table and in the commit messages
  of b52e3a8 and 024aa23.
