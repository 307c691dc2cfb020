.. ============================================================================
.. r25_top_signoff_run.rst
.. Routed top through its ECO rounds and sign-off run
.. ============================================================================

=====================================================
R25 Top Through ECO and Sign-off, Partition Clock Fix
=====================================================

R25 built the top again on the flow of R24, took it through both ECO
rounds, its final stage, GDS and a whole sign-off run, and ran the flat
timing and clock script on the strip.
It also rebuilt the partition with a clock tree that meets the clock-pin
slew at the typical corner. The RTL is that of R22 (commit 4e046d4).

1 Top build
===========

The top was rebuilt from its floorplan by make at commit 939cfd4 (flow as
d584820), with the partition's views of R24. That commit bounded the
checkers' results into the register block to one clk_reg period (40 ns),
which R24's first ECO round had shown to be the worst path at the core
period (-2.80 ns). The sign-off's sdc check then failed on it, because the
limits bound every max delay to 12 ns:

.. code-block:: text

   FAIL  sdc          31 of 33 items passed
         fail limits/func: set_max_delay: 40 (at most 12)

The bound was withdrawn (ac356b4), and every figure below that involves
the read-back lane is taken again on the 12 ns bound by the flat run.

==========================================  =========  =========  =========  ==========
Stage                                       WNS ns     TNS ns     hold ns    overflow
==========================================  =========  =========  =========  ==========
global route, before repair                 --         --         --         160
global route, repaired                      -1.34      -1.34      -0.49      187
detailed route (0 violations, 7 iters)      --         --         --         --
extracted, before the ECO                   -1.52      -4.20      -0.16      --
ECO round 1, extracted                      -0.61      -0.90      +0.06      --
ECO round 2, extracted, func                -0.19      -0.20      +0.09      --
ECO round 2, shift                          +1.23      0          +0.09      --
==========================================  =========  =========  =========  ==========

The ECO rounds routed the top again on kept guides, each in about 15
minutes on 8 threads, and ended with no router violation. Neither bist nor
shift needed a hold repair (+0.094 ns each). After the ECO rounds the
flow's global-route script and the partition changed, so make would have
built the top again from its global route. The final stage and the GDS
therefore ran by make with the ECO database and the partition's views of
R24 held (``make -o build/mullion_t1/5_4_eco.odb -o`` on each view), and
the sign-off read those views from a kept copy (``-D dec=...``). A clean
build makes the top again from its floorplan.

2 Top sign-off
==============

The whole run gave SIGNOFF FAIL with 20 checks passed. Routing, macros and
LVS passed and failed only on their pending rows, which are now removed.

.. code-block:: text

   PASS  drc          3 of 3 items passed        (236 rules of the kit's deck)
   PASS  lvs          compared 342195 instances, 21302 nets and 292 ports, 0 opens, 0 shorts
   PASS  routing      0 of 21260 signal nets open, 0 violations, 0 shorts
   PASS  ir           drop/VDD 0.77339 % (at most 2), 13.9 mV at u_segmem3.u_macro
   PASS  power        total 240 mW on the run test=workload, mode func, corner tt_025C_1v80
   OPEN  slack        setup/func/ss_100C_1v60: -0.1922 ns, u_dec0/out_valid to
                      u_merge.g_lane[0].g_slot[0].g_word[2].u_word_gate.u_gate_clone5/GATE
   OPEN  electrical   slew/func/ss_100C_1v60: 121 pins over; worst place19036/A 1.639 ns
   OPEN  clocks       slew/func/tt_025C_1v80: 279.6 ps (at most 150), u_segmem3.read0_issued_reg/CLK; 18 of 2995 pins over
   OPEN  antenna      net22632 on met5 at u_dec0/block_lref[6] (ratio 24452.80, at most 12545.72)
   FAIL  gatesim      0 of 24: mullion_dec_unpack.v:651: Assertion failed in mullion_t1_tb.dut.u_u_dec2.u_unpack
   FAIL  record       setup_slack_ns -0.1922, recorded as -3.3882

The worst setup path is a word enable of lane 0, which runs from u_dec0's
``out_valid`` through 25 repeaters over about 4 mm to a clone of its word
gate at the east end of the merger. The cloning of R24 moved the gates
among their registers, and their enables now carry the distance. The
gate-level runs stop at the first clock edge (6 ns), before the testbench
asserts the core reset: the partition's RTL assertion on the unpacker's
stripe lead has no reset guard and fails under random initial state. The
partition's own gate-level runs pass (R24).

.. image:: img/r25_mullion_t1_final.png

3 Flat timing and clock
=======================

``scripts/flat_timing.sh`` read the partition's netlist and parasitics of
R24 and the top's of R25, on the committed constraints:

=====  ======  ==========  ==========  ==========  ==========  ==========
Mode   Corner  setup ns    hold ns     insertion   skew ns     derated
                                       ns                      skew ns
=====  ======  ==========  ==========  ==========  ==========  ==========
func   ss      -1.231      +0.418      6.026       0.572       1.117
func   ff      +4.197      +0.094      2.320       0.192       0.404
bist   ss      -1.231      +0.418      6.026       0.572       1.117
bist   ff      +4.197      +0.094      2.320       0.192       0.404
shift  ss      +0.125      +0.449      6.026       0.572       1.117
shift  ff      +7.478      +0.094      2.320       0.192       0.404
=====  ======  ==========  ==========  ==========  ==========  ==========

The worst path at ss is the read-back lane from u_segmem3's port 1
checker to ``u_regs.reg_rdata[11]_reg`` (15 endpoints), which the ECO
rounds did not repair because they ran on the 40 ns bound. The insertion
misses 6.0 ns by 26 ps, and the nominal skew (0.572 ns) is within 0.7 ns
at both corners. The strip of R21 read -3.388 ns, 8.448 ns and 1.624 ns.
No endpoint is unconstrained and no net unannotated.

4 Partition clock tree
======================

The partition's tree now gives every clock gate a leaf buffer of its own
(clkbuf_8, or clkbuf_16 above twelve registers) and moves the gate up to
the net that fed the builder's buffer ahead of it. Matching first treated
a gate's leaf buffer as a branch of its own, although a delay ahead of the
buffer that drives the gate delays it too, and overshot to 3.05 ns (R24's
trials). A gate's leaf buffer is now matched with the buffer that drives
the gate (commit 0c549e3). At the clock-tree stage, on placement
estimates:

=========================================  ==================  ============  ==================
Tree                                       register arrival    delay cells   clock-pin slew at
                                           at ss, matched                    tt, worst
=========================================  ==================  ============  ==================
gates in place of leaf buffers (R24)       2.34 to 2.57 ns     561           328 ps, 1,228 over
leaf buffer behind each gate (R25)         2.40 to 2.67 ns     657           135 ps, none over
=========================================  ==================  ============  ==================

Its global route stopped twice in the antenna repair:

.. code-block:: text

   [INFO GRT-0015] Inserted 658 diodes.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (75, 27) usage=65535 limit=2200

The same happened with diodes only, and with the partition routed whole
instead of incrementally after the diodes, so neither level repairs
antennas at global route any more (commit 1f0523d), and the diodes come in
the detailed router's passes, as they did at the top. The route then read
-0.60 ns (R24: -0.02 ns) on the context loop, whose launching register is
clocked 0.27 ns after the capturing one, and the extracted route -1.15 ns.

==========================  =========  =========  =========  ==========
Stage                       WNS ns     TNS ns     hold ns    area um2
==========================  =========  =========  =========  ==========
global route, repaired      -0.60      -12.26     +0.09      282,268
detailed route, extracted   -1.15      -11.49     +0.10      283,279
ECO round 1, extracted      -0.16      -0.60      +0.10      283,519
==========================  =========  =========  =========  ==========

Detailed routing ended with no violation, and the first ECO round with no
router violation after two antenna passes (25 nets, then 6, then none).
The second round, which sized two cells to +0.127 ns on estimated wires,
was still routing when this record was written, so the partition of R25
has no final database, views or sign-off run yet.

5 Not run
=========

The top was not built on the partition of R25, the shift, capture and
reset simulations did not run on the netlists of R25, and ``make
handoff`` did not run.

