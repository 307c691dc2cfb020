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

=============================  =========  ==========  ==========================  ===============
Placement, first route         Overflow   Tracks      After repair                Result
=============================  =========  ==========  ==========================  ===============
R39's settings                 1          68.81%      --                          stopped (GRT-0116)
Density 0.58                   2          --          --                          stopped (GRT-0116)
R39's, congestion allowed      1          68.81%      -1.30 ns, TNS -25.12 ns     routed, not kept
Keep repair 0                  0          63.82%      --                          stopped (GRT-0183)
Routability from the router    --         --          --                          placer crashed
Keep repair 0, congestion      0          63.82%      -1.13 ns, TNS -35.37 ns,    kept
allowed, repair then whole                            0 edges over
route
=============================  =========  ==========  ==========================  ===============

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

