.. ============================================================================
.. r28_window_leaf.rst
.. Partition signed off after the window registers' leaf stage; top again
.. ============================================================================

=================================================
R28 Window Registers on One Leaf, Top Rebuilt
=================================================

R28 built the partition again by make from its global route, without any
stage held, added a stage that puts the quad context loop's window
registers on one clock leaf, and signed the partition off. It then took
the top through its routing stage and ECO rounds on the partition's final
views.

1 Partition again by make
=========================

Commit 78ede7c changed ``routing.tcl``, so make built the partition again
from its global route, and its three ECO rounds ran by make with nothing
held (R27 had held the first two with ``make -o``). Every figure equals
R27's, stage by stage:

==========================================  =========  =========  =========  ==========
Stage                                       WNS ns     TNS ns     hold ns    DRT viol.
==========================================  =========  =========  =========  ==========
global route, before repair                 -0.86      -22.70     +0.10      --
global route, repaired                      -0.27      -1.83      +0.10      --
routed (359 diodes, 37 antenna nets left)   --         --         --         0
extracted, before the ECO                   -1.50      -70.25     +0.10      --
ECO round 1, extracted                      -0.73      -21.89     +0.10      0
ECO round 2, extracted                      -0.38      -6.66      +0.10      0
ECO round 3 (0.4 ns margin), extracted      -0.04      -0.07      +0.10      0
==========================================  =========  =========  =========  ==========

The first and third rounds' setup repairs stopped again on RSZ-0074 and
fell back to sizing. A trial outside make held the net of the stop
(``net3723``) dont_touch after the first stop and ran the repair again;
it stopped at once on the same net with the same message. On this
database the hold of the net did not avoid the stop, and the flow was
left as it was.

2 The failing paths
===================

On the third round's database the flow's extraction and the sign-off of
R27 read the same worst slack, -0.039 ns, on u_vlc.window[1] to
window[2] and -0.034 ns to window[4]. The path (sign-off report of R27,
slow corner):

.. code-block:: text

   2.6186 ^ u_vlc.window[1]_reg/CLK   (clkbuf_leaf_126 via clock_delay4470)
   ...     35 cells of the context loop
  13.8178 ^ u_vlc.window[2]_reg/D
  14.3405 ^ u_vlc.window[2]_reg/CLK   (clkbuf_leaf_127 via clock_delay4216)
   0.1992   clock reconvergence pessimism
  -0.0392   slack (VIOLATED)

The window's seven registers sat on two leaves: window[0] and [1] on
``clknet_leaf_126``, window[2] to [6] on ``clknet_leaf_127``, whose buffer
stands among them. The two leaves share their path down to
``clkbuf_5_30``; below it, late launch and early capture were 0.28 ns
apart, of which the reconvergence credit gave back 0.20 ns. Nominally the
two leaves arrive within 0.03 ns of each other (2.494 and 2.463 ns).

3 Leaf stage
============

The new stage ``5_4_leaf`` (``flow/mullion_dec/leaf.tcl``, commit 9332140)
moves every window register to the leaf that clocks most of them, adds
no buffer and sets no arrival target, gives the two leaf nets fresh
guides and routes them again in place, with every other net kept. It
moved window[0] and [1] to ``clknet_leaf_127``. On R27's third-round
database, outside make, and then by make on R28's, the two runs wrote
byte-identical databases:

==========================================  =========  =========  =========  ==========
Stage                                       WNS ns     TNS ns     hold ns    DRT viol.
==========================================  =========  =========  =========  ==========
ECO round 3, extracted                      -0.04      -0.07      +0.10      0
moved, old leaf parasitics (trial)          +0.044     0          --         --
final, extracted                            +0.02      0          +0.10      0
==========================================  =========  =========  =========  ==========

The router ended with 0 violations and no antenna net. The worst
endpoint is now u_context.g_ring[0].entry[24], launched by window[1];
window[2] reads +0.04 ns. Hold at the moved registers' inputs read
+0.54 ns in the trial.

4 Partition sign-off
====================

The first whole run (``signoff run signoff/mullion_dec.toml -j 6
--record``) failed only because the pending row of the setup miss had
nothing left under it. With the rows ``mullion_dec:slack`` and
``mullion_t1:levels`` removed, the second whole run, on the same
databases, gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/ss_100C_1v60: 0.022515 ns, u_vlc.window[1]_reg/Q to
         u_context.g_ring[0].entry[24]_reg/D
         hold/func/ff_n40C_1v95: 0.103702 ns
   PASS  clocks       10 of 10 items passed
         port_skew/func/ss_100C_1v60: 0.15958 ns (at most 0.3), mean 2.401 ns
         slew/func/tt_025C_1v80: 112.46 ps (at most 150); 0 of 4328 pins over
   PASS  lvs          compared 81644 instances, 33059 nets and 253 ports
   PASS  drc          ran 236 KLayout rules
   PASS  antenna      0 nets break an antenna rule
   PASS  ir           drop/VDD 0.011 %, drop/VSS 0.0071111 % (at most 1)
   PASS  power        26.78 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  gatesim      16 of 16 items passed
   SIGNOFF PASS mullion_dec: 29 passed; not applicable: frozen, macros, rebuilt, levels, record

Skew over all registers is 0.249 ns (clock_skew_ns), the partition's
budget 0.3 ns. The run renewed ``runs/signoff.csv``.

.. image:: img/r28_mullion_dec_final.png
   :width: 40%

Routed partition, R28 (make's final database; signal wires drawn, met4
uppermost).
