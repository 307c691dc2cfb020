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

5 Top again
===========

The top's first ECO round on the partition's final views stopped at its
placement check, as in R27:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (2).
    u_dec_reset_stage1.released_reg_22
    u_segmem1.u_macro_30
   [ERROR DPL-0033] detailed placement checks failed.

Commit 78ede7c had set the tie cells' padding before the routing stage's
antenna repair. The routed top still held ``ANTENNA_1262`` abutting the
tie cell ``u_segmem1.u_macro_30``: the repair places its diodes without
the padding even when it is set. Legalizing that diode alone with every
other cell locked (a trial on the routed top) moved it by one site and
the check passed. Commit 8efd520 legalizes every cell that an antenna
repair adds or moves in this way. On the routed top the routing stage's
legalization then moved one cell by 0.5 um; on the partition, in a clean
build of that commit in a separate folder, none.

The partition's stages were held with ``make -o`` for this build, since
its databases came from the flow of commit 9332140 and 8efd520 changed
the routing script that they read. A clean clone of commit 4d91604 then
built the partition from its sources in an empty build folder; its
``5_4_leaf.odb``, ``final.odb`` and ``final.def`` are byte-identical to
the held ones. The top was built again from its
global route (commit 8efd520):

==========================================  =========  =========  =========  ==========
Stage                                       WNS ns     TNS ns     hold ns    overflow
==========================================  =========  =========  =========  ==========
global route, before repair                 -0.67      -1.79      -0.02      --
global route, repaired                      +0.27      0          -0.01      34
detailed route (2,590 diodes, 146 left)     --         --         --         --
extracted, before the ECO                   +0.21      0          -0.04      --
ECO round 1, extracted                      +0.20      0          +0.09      --
ECO round 2, extracted, func                +0.21      0          +0.10      --
ECO round 2, shift, after hold repair       +0.55      0          +0.10      --
final, extracted                            +0.21      0          +0.10      --
==========================================  =========  =========  =========  ==========

The first round inserted 58 buffers and 111 hold buffers (519 changed
cells), routed the level again whole, and its antenna passes went 140,
73, 52 and 12 nets (856, 477 and 297 diodes). The second inserted 27
buffers and 6 hold buffers (738 changed cells), routed whole again, and
its passes went 28, 7 and 10 nets, leaving 7. Neither bist nor shift
needed a hold repair. Abutment found no pair.

.. image:: img/r28_mullion_t1_final.png
   :width: 100%

Routed top, R28 (make's final database): SRAMs and partitions in grey,
with the signal wires and the power straps.

6 Top sign-off
==============

The whole run (``signoff run signoff/mullion_t1.toml -j 8``, on the
partition's sign-off of section 4) gave SIGNOFF FAIL with 25 checks
passed. Setup and the gate-level runs failed only because their pending
rows had nothing left under them; those rows were removed.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           drop/VDD 0.75594 % (at most 2), 13.6 mV at u_segmem3.u_macro
   PASS  power        234.12 mW on the workload at tt
   PASS  levels       1 of 1 items passed
   FAIL  slack        nothing fails under the pending row mullion_t1:slack
                      (setup +0.2055 ns, hold +0.0963 ns)
   FAIL  gatesim      24 of 25 items passed: nothing fails under the pending
                      row mullion_t1:gatesim (12 runs on each netlist pass)
   OPEN  antenna      7 nets break an antenna rule: net17560 on met3 at
                      u_dec3/block_number[5] (ratio 14082.13, at most 11319.92), ...
   OPEN  electrical   slew/func/ss_100C_1v60: 230 pins over; worst _12168_/A
                      1.096 ns (at most 0.5); 24 pins at tt, 5 at ff
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk_core: 1.0702 ns (at most 0.5),
                      u_merge.coef_valid_reg/CLK at 5.011, mean 6.081;
                      152 of 305 port registers over
                      slew/func/tt_025C_1v80: 188.11 ps (at most 150),
                      u_coefmem2.read0_issued_reg/CLK; 26 of 2995 pins over
   OPEN  record       the top's figures of R21 in runs/signoff.csv

Against R25, setup went from -0.192 to +0.2055 ns with the read-back
lane held to its 12 ns bound, and the gate-level runs from 0 to 24 of 24.
The port skew, which R25 met (0.196 ns), is now missed, and the
clock-pin slew still is. The top's tree changed in R26 (far register and
gate groups buffered at their centre, gates grouped by six); which of
those changes moved the merger's branches later was not measured. The
slews sit on long top-level nets routed round the macros; the worst,
``net22202``, is a buf_16 driving two loads 909 um apart. The second
round's ``repair_design`` found 114 slew violations and left none on its
own estimates, while the extracted route keeps 230 pins over; that the
repair times these nets on placement estimates rather than on their
extracted wires is the likely cause, not yet shown.

A second whole run on the same databases, with those two rows removed
and ``--record``, gave SIGNOFF FAIL with 27 checks passed, open on
antenna, clocks and electrical, and failed only on the record check,
since the pending row of the stale record had nothing left under it.
That run renewed the top's figures in ``runs/signoff.csv`` and the row
was removed.

7 Flat timing
=============

``make flat-timing`` on the netlists and parasitics of the two sign-off
runs (``DEC_RUN``, ``TOP_RUN`` set to them):

=======  ======  =========  =========  ==========  ==========  =========
Mode     Corner  setup ns   hold ns    insertion   skew ns     result
=======  ======  =========  =========  ==========  ==========  =========
func     ss      +0.023     +0.048     7.063       1.715       FAIL
func     ff      +4.083     -0.083     2.716       0.628       FAIL
bist     ss      +0.023     +0.048     7.063       1.715       FAIL
bist     ff      +4.083     -0.083     2.716       0.628       FAIL
shift    ss      +0.052     +0.048     7.063       1.715       FAIL
shift    ff      +7.524     -0.083     2.716       0.628       FAIL
=======  ======  =========  =========  ==========  ==========  =========

No endpoint is unconstrained or unannotated. Setup passes flat in every
mode for the first time (R25: -1.231 ns on the read-back lane). The
partitions' registers arrive between 4.815 and 5.805 ns at ss, the top's
from 4.760 (u_merge.coef_valid_reg) to 7.063 ns (a tag register of the
merger's lane 0); the plan puts the top's registers between the
partitions' earliest and latest. The 35 hold misses at ff are input ports
into ``u_dispatch.segmem_wr_data`` registers, whose clock arrives 0.13 ns
after the port registers' mean from which the input delays count.

8 Own checks
============

On the final databases of both levels: the floorplan checks pass
(partition 10 of 10, top 35 of 35), and the IR split passes (partition
0.011 %, top 0.756 %, sum 0.767 % against 3 % per rail).

9 Slew on estimates and on extracted wires
==========================================

On the final top, the pins over the SDC's 0.5 ns slew limit at ss were
counted in one session under three parasitic sources, each read in turn
(``report_check_types -max_slew -violators``):

==========================================  ==========  ==============================
Parasitics                                  Pins over   u_dec3/block_release_half
==========================================  ==========  ==============================
placement estimate                          25          0.89 ns
global routes of a fresh global route       99          0.73 ns
extracted, slow corner (as sign-off)        230         0.91 ns
==========================================  ==========  ==============================

The placement estimate reads 25 of the 230 pins over the limit, and the
global routes 99. The second ECO round's repair found 114 slew
violations, left none on its own estimates, and its route ended with 230
pins over. Estimates read the top's long nets well below their extracted
wires, and the repair's margin (``repair_design -slew_margin 10`` in the
ECO rounds, 20 in the earlier stages) does not cover the gap. A repair of
the top to a slew margin of 50% in its ECO rounds (commit d4b0dd1) was
tried by make on R28's routed top (trial R30): the first round's
``repair_design`` stopped with a segmentation fault after its first
iteration line, before it had repaired a net, and the change was taken
out (30eb1fb). A margin between 10% and 50%, or the repair on a copy of
the SDC with a lower limit, was not tried.
