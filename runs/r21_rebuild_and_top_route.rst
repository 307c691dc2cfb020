.. ============================================================================
.. r21_rebuild_and_top_route.rst
.. Both levels rebuilt, first detailed route of the top
.. ============================================================================

=========================================
R21 Rebuild and First Routed Top
=========================================

The build folder of R19 and R20 was lost with its machine, so both levels
were built again by make from the committed files. The partition came out
of the same scripts with a different detailed route, and its sign-off
showed two faults that R19 had not, which were fixed in the flow. The top
was laid out on the partition's clock-tree views, so that its placement
and routing ran while the partition was routed, and was taken through
detailed routing for the first time since R16.

Partition
=========

The partition ran from synthesis (30,635 cells, 4,319 flops, as in R10)
to GDS in about 100 minutes. The table gives the flow's own figures.

==========================  =========  =========  =========  ==========
Stage                       WNS ns     TNS ns     hold ns    area um2
==========================  =========  =========  =========  ==========
placement                   -0.17      -3.62      +0.05      267,121
clock tree                  -0.08      -0.09      +0.09      284,977
global route, repaired      -0.67      -24.02     +0.10      291,522
detailed route, extracted   -0.80      -30.65     +0.10      291,572
ECO round 1, extracted      -0.03      -0.03      +0.08      292,497
ECO round 2, final          +0.12      0          +0.10      292,666
==========================  =========  =========  =========  ==========

Global routing had no overflow, and detailed routing ended with no
violation (21,805 after its first iteration). The extracted route read
-0.80 ns, against -0.32 ns in the route of R12 that R19 started from, and
the two ECO rounds still closed it.

The first whole sign-off run failed two checks:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/tt_025C_1v80: 151.02 ps (at most 150), u_context.top_row[22]_reg/CLK; 9 of 4319 pins over
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (383.72, 583.18) in mullion_dec

The nine pins hang on one useful-skew net of the first ECO round, driven
by a clkbuf_4 (the last stage of every useful-skew chain since R17). At
eight registers that cell had stayed under 145 ps. The ECO now puts a
clkbuf_8 at the end of a chain that drives more than eight registers, and
the largest clock-pin slew at the typical corner fell to 143 ps.

The DRC marker lies where an a2111oi_0 and an and2_0, both mirrored about
x, stand side by side. The NPC shapes of both cells reach their side
edges, and where they meet the lower edges step by 0.22 um, under the
rule's 0.27 um. The placement of R19 had no such pair. A new stage
(``flow/abutment.tcl``, database ``5_5_abutment``) finds listed pairs of
masters that abut on a row, moves the right-hand cell with a site of
padding while every other cell is locked, and routes its nets again. Here
it moved one and2_0 by one site and routed three nets again. The stage
runs at both levels and changes nothing where no pair is found.

Top
===

The top now reads views of the partition written from its clock tree
(``build/mullion_dec/views_4_cts``) up to its detailed route, and the
routed partition's views in its ECO rounds, its final stage and its
sign-off. The clock-tree view gives 2.822 ns of insertion delay, and the
routed view's longest clock path is 3.85 ns, the difference being the
registers that the partition's ECO delays for useful skew.

==========================  =========  =========  =========  ==========  ==========
Stage                       WNS ns     TNS ns     hold ns    overflow    area um2
==========================  =========  =========  =========  ==========  ==========
placement                   +1.51      0          -1.07      --          4,492,515
clock tree                  +0.69      0          +0.08      --          4,511,684
global route (40 rounds)    -3.14      -10.80     -1.13      1,717       4,511,684
==========================  =========  =========  =========  ==========  ==========

The hold figure of the placement is with ideal clocks. The clock script
matched every top sink to the partitions' pins plus their view's
insertion, at 6.368 ns at the slow corner (top sinks 6.094 to 6.445 ns).

Global routing left 1,717 edges over, against 764 in the trial of R20 and
622 in a trial of this run that used views of the placed partition:

.. code-block:: text

   met1            445769        175306           39.33%             3 /  0 / 259
   met2            465977        147249           31.60%             0 /  1 / 328
   met3            427142        132565           31.04%             3 /  1 / 484
   met4            304892         33167           10.88%             1 /  2 / 454
   met5             52285          9743           18.63%             1 /  0 / 192

Of the listed edges, 828 lie over coefmem2 (577 of them vertical), and
172 in the south margin. Eight nets cross coefmem2 over its whole height,
60 edges each. They run from its port 0 capture flops in the south margin
to the collar's compare logic in the gap, for example:

.. code-block:: text

   net19026  FROM u_coefmem2.rd_data0[11]_reg (3426, 147)  place19027 (3406, 144)
             TO   _10950_/B (3392, 596)

The merger fills the south margin under coefmem2, beside the coefficient
pins, so the detour along the margin to a channel was full too. The same
global route with 100 rounds instead of 40, on the same database, still
left 1,600 edges, so more rounds are not the answer. A trial that
centred the coefficient pins in the east half, which moved the merger
east under the last partition, left 8,910 edges over, with bundles of
crossing nets over the SRAMs of columns 0, 1 and 2, so the pins stay
where they are. The trial's database was not kept in the flow.

.. image:: img/r21_mullion_t1_congestion.png

Detailed routing began at 15,790 violations and ended its 64 iterations
at 210. Its antenna check then found 920 nets over the rule, and after
the diodes a second detailed route ended at 242 violations (240 shorts),
almost all in the bundle over coefmem2 (x 3,200 to 3,600 um, y under
600 um), with 110 antenna nets left. The last 20 iterations of the first
route had not reduced the count.

ECO rounds and final stage
==========================

The first ECO round read WNS -3.39 ns and hold -0.05 ns on the extracted
route. Its repair resized 803 cells and added 208 buffers, and 4,387 nets
were routed again. To save time, that round's detailed route had been cut
to 16 iterations, and after 14 it still stood at 3,557 violations, against
242 before the round. The round was stopped, and the cut was taken back
out of the flow.

The top's final database of this run was therefore made by hand from the
detailed route, with neither ECO round: the detailed route's database was
copied in as the second round's, and the abutment stage (no pair found),
the final stage, the extraction and the GDS stream ran as make runs them.
``make final-top`` would run both ECO rounds first. The first GDS stream
found neither the SRAM's nor the partition's LEF from the DEF's folder and
read them as dummy macros; the stream now takes absolute LEF paths, and
the GDS was streamed again.

Sign-off of the top
===================

The whole sign-off run of the top (``signoff run signoff/mullion_t1.toml
-j 12 --record``) read the final database, the GDS and the routed
partition's views:

.. code-block:: text

   FAIL  structure    6 of 7 items passed
         fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
   FAIL  antenna      0 of 1 items passed
         fail nets: 110 nets break an antenna rule: _00688_ on met5 at place16375/A (ratio 8027.93, at most 5483.60), ...
   FAIL  macros       10 of 11 items passed
         fail lef/mullion_dec: 7 differences from the LEF that the layout was made with: the obstructions on nwell, ...
   FAIL  electrical   13 of 28 items passed
         fail slew/func/ss_100C_1v60: 2912 pins over; worst place16363/A 9.031 ns (at most 0.5), ...
   FAIL  slack        58 of 69 items passed
         fail setup/func/ss_100C_1v60: -3.3882 ns (at least 0), u_merge.g_lane[1].read_slot_reg/Q to u_merge.coef_tag[9]_reg/D; 26 of 6383 endpoints miss
         fail hold/shift/ss_100C_1v60: -4.8361 ns (at least 0), u_regs.start_request_reg/Q to u_bist.u_request_sync.stage1_reg/D; 2 of 6375 endpoints miss
   FAIL  routing      3 of 8 items passed
         fail shorts: 6 shorts: VSS to _06037_ on met5 at 827.540 669.120 um, ...
   FAIL  clocks       19 of 24 items passed
         fail port_skew/func/ss_100C_1v60/clk_core: 0.66645 ns (at most 0.5), u_dispatch.segmem_wr_en[3]_reg/CLK at 6.7, mean 7.366
         fail slew/func/tt_025C_1v80: 795.24 ps (at most 150), u_reg_reset_sync.stage1_reg/CLK; 294 of 2722 pins over
   FAIL  lvs          9 of 11 items passed
         fail macro/mullion_dec: 1 faults at the macro's edge: a wire touches its inner met2 at (2948.83, 496.69)
         fail shorts: 2 shorts: VDD [_06369_/VPB (2810.37, 85.68)] with VSS [...] with net17966 [...], u_coefmem0.macro_dout1[10] [...] with clock_tap0_memories [...]
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1396 s
   SIGNOFF FAIL mullion_t1 (not signed off): 22 passed; failed: structure, macros, routing, antenna, lvs, slack, clocks, electrical

Design, size, equivalence, crossings, placement, grid, bench, coverage,
gate-level runs, parasitics, corners, power, RTL, exceptions,
constraints, SDC, IR drop, mutants and DRC passed. The kit's deck found
no violation, with the partitions and the SRAMs read as black boxes and
density not checked; the router's shorts are LVS faults, not spacing
faults. The strip draws 227.3 mW in the workload at the typical corner,
201.9 mW of it in the partitions and the SRAMs, and its static drop is
0.736% of the supply, so the IR split check passes (top 0.736% of its
2.0%, partition 0.010% of its 1.0%, sum 0.746%). The register write data bits 31 to 1, which
no register reads (CONTROL bit 0 is the map's one writable field), are
now listed as unread with that reason, and the structure check alone
then passes (``--only structure``). The abstract that the top was laid
out on differed from the routed one only in the extent of its
obstructions; the views now widen them to the whole outline, so the
clock-tree and routed abstracts are the same file (checked by writing
both). The shift-mode hold miss is the functional start request crossing
into the BIST synchronizer, which shift mode times because both clocks
run at 50 ns there; the flow's func-mode repair never sees it.

Own checks
==========

The floorplan check passes all 35 items on the final top (capture flops
within 13.1 um of their pins, channels 73.4 to 78.2 um, macro
orientations and pin sides, all ten chains), and all 10 on the final
partition. The scan shift simulation passes through all ten chains on
the final top netlist with the final partition netlists, and through both
chains of the partition, whose cut-chain fault run fails as it must. The
four-state reset run passes on the final top netlist (348 samples, no
unknown control output), and its fault run fails with reg_ack unknown.

Flat timing across both levels, with each level's sign-off netlist and
parasitics (``make flat-timing``), gives the figures below in ns, with
the clk_core insertion and skew through both levels.

=======  ========  ===========  ===========  ==========  ===========  =======  ========
Mode     Corner    setup WNS    setup TNS    hold WNS    insertion    skew     result
=======  ========  ===========  ===========  ==========  ===========  =======  ========
func     slow      -3.388       -75.823      -0.045      8.448        1.624    fail
func     fast      +4.146       0            -0.054      3.090        0.607    fail
bist     slow      -3.388       -75.823      -0.045      8.448        1.624    fail
bist     fast      +4.146       0            -0.054      3.090        0.607    fail
shift    slow      +1.719       0            -4.836      8.448        1.624    fail
shift    fast      +8.396       0            -1.841      3.090        0.607    fail
=======  ========  ===========  ===========  ==========  ===========  =======  ========

The worst endpoint of each mode and corner, from the flat run's path
reports, is given below (slack in ns).

.. code-block:: text

   func  slow  setup -3.388  u_merge.coef_tag[9]_reg         hold -0.045  u_bist.u_collar_segmem0.pass_reg
   func  fast  setup +4.146  u_merge.g_lane[2].ready_reg     hold -0.054  u_bist.u_collar_coefmem0.check_due_expect_reg
   bist  slow  setup -3.388  u_merge.coef_tag[9]_reg         hold -0.045  u_bist.u_collar_segmem0.pass_reg
   bist  fast  setup +4.146  u_merge.g_lane[2].ready_reg     hold -0.054  u_bist.u_collar_coefmem0.check_due_expect_reg
   shift slow  setup +1.719  u_dec3/u_refine.u_sigprop.step[0]_reg   hold -4.836  u_bist.u_request_sync.stage1_reg
   shift fast  setup +8.396  u_dec3/u_refine.u_sigprop.step[0]_reg   hold -1.841  u_bist.u_request_sync.stage1_reg

Of the 271 failing endpoints at the slow corner, 226 are reset recovery
checks inside u_dec3, the partition farthest from the reset synchronizer
(worst -0.50 ns at u_dec3/u_refine.u_sigprop.step[0]_reg/RESET_B), which
the top's repair has not yet buffered. The slow corner's insertion of
8.45 ns is the trunk's 6.37 ns plus the partition's registers behind its
own useful skew, against 6.0 ns. The SRAM capture skew is 0.25 ns at the
slow corner.
