.. ============================================================================
.. r16_top_routing.rst
.. Top pins, channels and global routing across the columns
.. ============================================================================

=======================================
R16 Top Pins, Channels and Crossings
=======================================

R11 left the top's global route 1,819 edges over with margins of 150 um,
mostly in the south margin around the merger and over a few SRAMs. This
run took the top through placement, the clock trunk and global routing
again with the scripts of commit e2807b0 and the views of the R14
partition, and started detailed routing.

Pins and channels
=================

The 154 coefficient pins had been packed at the minimum distance into
140 um of the south edge (2,821 to 2,962 um), and the GCells above them
held most of the south margin's overflow (293 and 157 edges in the two
250 um bins around them). Tracing the nets across the SRAMs showed the port
0 read data of each coefficient SRAM, captured at its south edge, on its
way to the collar's MISR in the gap, for example:

.. code-block:: text

   _10916_ xor2_1 (3220,590)
      from: u_coefmem2.rd_data0[21]_reg (3232,136)
      to:   u_bist.u_collar_coefmem2.misr[22]_reg/D (3181,601)

met5 runs east and west, so such a net has to go round the column through
a channel. The floorplan script now places the segment and coefficient
pins 12 met2 tracks (5.52 um) apart by explicit coordinates, and the
channels are 78 um wide instead of 60. The die becomes 5,727.00 x
1,204.96 um (6.901 mm2, 4.75:1), and the floorplan check passes (channels
59.6 to 78.2 um, the smaller figure being the column gap).

On the netlist and views of R11, in a scratch folder, global routing with
ten rounds then gave 818 edges over, and with forty rounds 385, in 873 s.
The global-route script now runs forty rounds at the top.

Scan pins outside shift
=======================

The first global route of the new floorplan read -2.30 ns at the slow
corner, on ``u_dec2/scan_in[0]``: the scan pins were timed at half the core
period outside shift, and the chains of ``u_dec2`` and ``u_dec3`` start at
the west edge. They carry no data outside shift, so the functional and
BIST constraints now bound them with 1 ns outside the strip (and the
sign-off configuration's port entry with them). The early sign-off check
of the top passes with the new constraints.

Repair under incremental routing
================================

At the partition, global routing is followed by repair on the routed
estimates. At the top, ``repair_design`` under incremental global routing
was still running after 35 minutes; a stack trace showed it in
``GlobalRouter::updateDirtyRoutes`` from ``RepairDesign::makeRepeater``,
routing the congested strip again after each buffer. ``repair_antennas``
stopped in the same place after more than 20 minutes. Both are left out at
the top, which takes its repair in the ECO stage on extracted wires and its
diodes in the detailed router's antenna pass.

This run
========

Placement gave WNS +1.13 ns with ideal clocks. After the trunk and the
leaf trees the stage read WNS +0.15 ns and hold +0.07 ns on placement
estimates. The partition's view of R14 gives an internal insertion of
3.22 ns, against 2.76 ns before the useful skew of its ECO, and the latest
top registers, matched to it, stand at 6.91 ns:

.. code-block:: text

   Clock clk_core
      6.91 source latency u_segmem2.rd_data1[27]_reg/CLK ^
     -3.28 target latency u_dec2/clk_core ^

Global routing with forty rounds left 1,599 edges over:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            432736        167037           38.60%             2 /  0 / 196
   met2            449654        141480           31.46%             1 /  1 / 166
   met3            415311        136442           32.85%             3 /  0 / 433
   met4            293985         33049           11.24%             0 /  2 / 665
   met5             51382         10056           19.57%             1 /  1 / 139
   Total          1643068        488064           29.70%             7 /  4 / 1599

Of the listed GCells, 1,235 edges of overflow lie on GCells without
capacity, over hard objects, and belong to 42 nets, which each cross about
61 such GCells, the height of one SRAM. The picture marks every listed
GCell. Most of it is one bundle straight through both SRAMs of column 1,
between the margins and the collars in the gap, and the ends of the gaps
of columns 0 and 1.

.. image:: img/r16_mullion_t1_congestion.png

That global route was stopped in the antenna repair that followed it. The
stage was then run again with the script of commit 38a3eb1, whose commands
are the same up to the end of the global route, on the same database, and
gave 2,049 edges over instead of 1,599, so the router's result at four
threads is not repeatable here. The detailed route started from this
second result.

The other columns carry the same kind of nets and were routed round
through their channels. Column 1 lies between the dispatcher in the north
margin and the merger in the south margin, where the detours are dearest,
and the router kept its nets across the macros there.

A trial that put a buffer in the nearest channel on every net whose ends
stood on both sides of a macro (456 nets) did not help: 1,801 edges over,
with the new segments again routed across. It is not part of the flow.

Before any repair on the routed estimates, the top read WNS -4.12 ns (TNS
-15.03 ns) and hold -0.42 ns. The worst paths run from ``coef_ready``
through the merger to ``u_merge.g_lane[3].ready_reg``, which stands by
``u_dec3`` at the east end, and to the lane's clock gates. Two nets of that
path carry 1.06 and 0.83 pF on their global routes, 3.9 and 3.0 ns each:

.. code-block:: text

     3    1.056    0.945    0.726   13.405 ^ place20044/X (sky130_fd_sc_hd__buf_12)
     3    0.015    0.816    3.910   17.316 v _08772_/Y (sky130_fd_sc_hd__inv_1)
     1    0.826    0.187    0.393   19.796 v place15907/X (sky130_fd_sc_hd__buf_12)
     1    0.057    0.308    3.043   22.839 v place15906/X (sky130_fd_sc_hd__buf_2)
                   0.308    0.007   22.846 v u_merge.g_lane[3].ready_reg/D (sky130_fd_sc_hd__sdfrtp_4)

The ECO stage is to repair these on extracted wires.

Detailed route
==============

The detailed route (``flow/detail_route.tcl``, eight threads) started from
the second global route. Its 64 iterations took about 100 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15549.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1045.      (iteration 5)
   [INFO DRT-0199]   Number of violations = 450.       (iteration 36)
   [INFO DRT-0199]   Number of violations = 182.       (iteration 64)
   [INFO ANT-0002] Found 943 net violations.
   [INFO GRT-0015] Inserted 3014 diodes.

With no diodes from global routing, 943 nets broke the antenna rule, and
the antenna pass placed 3,014 diodes. The second detailed route that
follows was still running when this record was written, so the top has no
routed database yet. Where the remaining 182 violations lie was not read.

Simulations
===========

The scan shift simulation of this top netlist, at the clock-tree stage
with the routed partition of R15 (``scripts/gate_sim.py shift mullion_t1
--stage 4_cts --partition-odb build/mullion_dec/final.odb``), stopped in
Icarus at elaboration:

.. code-block:: text

   mullion_t1.v:77153: error: 'clock_delay23963' has already been declared in this scope.
   mullion_t1.v:11988:      : It was declared here as a net.

The trunk script gave its delay buffers and their nets one name, as the
partition's ECO did (R15), and the numbers that the command appends met.
The script now names them apart (commit 38a3eb1), which takes effect when
the top's clock tree is built again. The reset simulation of the same
netlist stopped alike. Neither simulation has run on this top.

What remains open
=================

The top's overflow is a miss (``route/mullion_t1/overflow`` in the
pending list). The collars' port 0 read data from the margins and the
capture flops' paths around column 1 need a placement that brings their
ends to a channel, or a route guide of their own; neither was tried.
