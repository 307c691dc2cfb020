.. ============================================================================
.. r20_top_column_gap.rst
.. Top capture flops, crossing nets and the column gap
.. ============================================================================

=========================================
R20 Top Capture Flops and Column Gap
=========================================

In R16 the top's global route left 1,599 to 2,049 edges over, most of them
on nets that cross an SRAM from a margin to the column gap, where no
vertical layer is free. Tracing those nets showed capture flops and their
clock buffers on the far side of the macro from their pins. This run
fixes the capture flops first, then finds what still sends nets across.

Capture flops
=============

The placement script now puts every flop whose D input a dout pin drives
on the free slot nearest that pin, outside the pin's edge, before global
placement, and keeps it there as FIRM (``flow/mullion_t1/capture.tcl``,
512 flops). The floorplan check gained an item for each SRAM that holds
every capture flop within 25 um of its pin:

.. code-block:: text

   PASS  capture/u_segmem1      64 capture flops, farthest 13.1 um from its pin (at most 25)
   FAIL  capture/u_segmem0      64 capture flops; u_segmem0.rd_data0\[15\]_reg 100.4 um from dout0[15], ...
   FAIL  capture/u_coefmem0     64 capture flops; u_coefmem0.rd_data0\[0\]_reg 102.5 um from dout0[0]

The first line is from the placement of this run's last trial, the second
from the R16 placement, which fails on all eight SRAMs, and the third from
the check's own fault (``--fault move-capture``, one flop moved 100 um),
which must fail. The script's first version filled the nearest row only
and let the flops drift up to 43 um from their pins; the main run below
used it, and the floorplan check fails there on two SRAMs.

With the capture flops fixed, the last segment of top chain 9 held no flop
with a reset, and scan stitching stopped:

.. code-block:: text

   Error: place.tcl, 37 scan: chain 9 has no flop with a reset in its last segment to end on

The stitching now takes the nearest flop with a reset from an earlier
segment, behind a lock-up latch. The scan shift simulation of the top's
clock-tree netlist, with the final partition netlists of R19, passes
through all ten chains, and the four-state reset run passes:

.. code-block:: text

   CHAIN 8 length 1360 compared 881 errors 0 first_error_cycle -1 PASS
   CHAIN 9 length 1355 compared 886 errors 0 first_error_cycle -1 PASS
   SCAN SHIFT PASS
   SAMPLES 348 UNKNOWN 0 BAD_READS 0
   RESET X PASS

Global route with the 59.56 um gap
==================================

The top ran by make from its floorplan through global routing on the
views of R18 (placement WNS +1.67 ns, clock tree WNS +0.11 ns and hold
+0.06 ns on placement estimates, latest top register 6.77 ns). Global
routing with forty rounds left more overflow than in R16:

.. code-block:: text

   met1            432555        180693           41.77%             2 /  0 / 354
   met2            449654        154646           34.39%             1 /  2 / 538
   met3            415311        131984           31.78%             3 /  1 / 623
   met4            293985         30874           10.50%             1 /  3 / 915
   met5             51382          9534           18.56%             1 /  0 / 662
   Total          1642887        507731           30.90%             8 /  6 / 3092

Of the 2,956 overflow edges that the congestion report lists, 2,588 lie
over SRAMs, on 63 nets. Most are two-pin nets of the placement repair at
the middle of a column, one end at the collar logic in the gap and the
other in a margin straight above or below, for example:

.. code-block:: text

   NET net19321  _10955_/B @ (3399, 590)   place19322/X @ (3404, 144)
   NET net17273  place17273/A @ (3345, 141)   place17274/X @ (3341, 587)

Two trials on this clock-tree database, each with ten rounds of global
routing against a baseline of 3,131 listed edges, tested the detours:

* A buffer in the nearest channel on each of the 452 nets whose driver
  and loads lie on opposite sides of an SRAM in one column: 3,712 edges.
  The router still crossed the macros, now from the new buffers.
* Channels given 5% instead of 30% and 10% capacity reduction on met2 and
  met4, since they hold no cells: 3,756 edges.

Neither moved the nets, so the channels were not what the router lacked.
The gaps themselves held 77 to 101 overflow edges each in the horizontal
direction on GCells that have capacity, which makes every detour through
a gap as dear as a crossing. The detailed route of this result was
stopped after 24 of 64 iterations, at 1,841 violations (R16 stood at 450
after 36).

Column gap
==========

A trial with the top's gap at 73.36 um, the next height that keeps the
SRAMs' top edges 0.8 um above a multiple of 6.9 um and stays under the
80 um channel limit, ran floorplan to global route on the same scripts
(die 5,727.00 x 1,218.56 um, 4.70:1). The partition keeps its outline
and stands 4.4 um clear of the taller column at each end.

.. code-block:: text

   met1            445805        179392           40.24%             3 /  1 / 107
   met2            463767        152772           32.94%             0 /  3 / 52
   met3            427142        138928           32.53%             3 /  1 / 285
   met4            303332         37307           12.30%             1 /  5 / 181
   met5             52285         10300           19.70%             1 /  0 / 139
   Total          1692331        518699           30.65%             8 / 10 / 764

Of the 580 listed edges, 306 lie over the SRAMs of column 0, beside the
west region, and 78 in its gap. The floorplan check passes all 35 items
on this placement. Before any repair the trial reads WNS -4.52 ns and
hold -1.79 ns at global route. The top's gap is now a setting of its own
(``TOP_COLUMN_GAP``).

Repair at the top
=================

On the trial's routed estimates, ``repair_design`` under incremental
global routing was still in its first iteration after 9 minutes and was
stopped, as in R16. The ECO stage reads the extracted wires over a
placement estimate, so that it needs no global routing during the repair.
On the routed partition this read -0.32 ns before the repair, the
sign-off's figure, and ``repair_timing`` took 16 s.

======================  ===========  ===========  ===========
Figure                  R16          R20, 59.56   trial, 73.36
======================  ===========  ===========  ===========
column gap              59.6 um      59.6 um      73.4 um
global-route overflow   1,599        3,092        764
edges over SRAMs        1,235        2,588        396
WNS before repair       -4.12 ns     -5.10 ns     -4.52 ns
hold before repair      -0.42 ns     -0.77 ns     -1.79 ns
======================  ===========  ===========  ===========
