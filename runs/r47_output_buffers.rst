.. ============================================================================
.. r47_output_buffers.rst
.. Partition output buffers beside their pins, antennas on the GDS
.. ============================================================================

==========================================================
R47 to R49 Output Buffers and Antennas on the GDS
==========================================================

R47 lays out both levels again with each partition output buffer fixed
beside its pin (43fb928). R48 adds a second pass of the partition's drive
stage (f55b7aa) and lays the top out again from its first ECO round on
that partition. R49 runs the top's port stage again with its hold repair
ahead of its sizing (1482ecc). R47 was built by make from synthesis in
an empty build folder on a new machine. R48 and R49 were built by make in
build folders of their own that took the earlier run's stages whose
stamps matched: R48 the partition up to the leaf stage and the top up to
its detailed route, R49 both levels up to the top's abutment stage.

1 Cause
=======

R46's top GDS, measured with the metal and the gates inside the
partitions and SRAMs, broke the technology LEF's antenna rule on 15
nets, while ``check_antennas`` passed at both levels and in the sign-off.
Every one of them is a partition output net into a gate at the top:

.. code-block:: text

   u_dispatch.released_half[1]_reg/D (net block_release_half[1]): 6549 on met4, against 2956
   u_dispatch.released[1]_reg/D (net block_release[1]): 5509 on met4, against 2956
   place18484/A (net block_release_half[2]): 5931 on met4, against 3304
   hold22115/A (net out_tag[63]): 566 on met3, against 400
   _13893_/B (net coefmem_wr_addr[8]): 534 on met3, against 400

The top's check reads the partition only through its abstract, which
states a gate area for each input pin and nothing for an output: neither
the metal inside the partition nor the driver behind the pin. On R46 the
partition's output buffers stood 400 to 540 um from their pins (design
review DR-28), so an output net ran that far inside the partition, where
the top's check and repair could not see it, before it reached the top.
A limit of 2,956 is that of the 0.891 um2 drain of a buf_4 joined on a
low metal, as the partition's port buffers are; a limit of 400 marks
metal that only a higher metal joins to its driver. R46's GDS was not
kept, so the check of section 2 was not run on it.

2 Fix
=====

``flow/mullion_dec/output_buffers.tcl``, sourced by the placement stage
after ``buffer_ports``, puts each output port's buffer on the free site
nearest its pin and fixes it before global placement (plan section 7).
The partition's part of an output net is then a stub, and the long wire
is the top's, where its check and repair see it with no driver at all.

.. code-block:: text

   output_buffers: 122 output buffers beside their pins, the farthest 11.1 um away

On the final partition every one of the 124 output pins is driven from
within 20 um (floorplan check item ``outputs/drivers``, new), and the
wire inside the partition on an output net, summed from the final
database by a one-off OpenROAD script, is 8.2 um long at the median
and 21.1 um at most (``scan_out[1]``). CI runs the floorplan check once
on a copy with one output buffer moved 100 um, which must fail.

``make antenna-gds`` is the project's own check of what the sign-off
cannot see. It reads each level's merged GDS with KLayout
(``scripts/antenna_gds.drc``), extracts the nets again for each metal
with the connections up to that metal only, so that a drain or a diode
counts from the metal that joins it, and holds each metal's side area
over the gate area to the technology LEF's ratio for the joined
diffusion. It then runs on four small layouts: a buf_1 input on a 20 um
met4 wire and on a 250 um one with a diode joined on met1 must pass, and
on a 500 um wire or a 250 um one with the diode joined only through met5
must fail. On the partition's routed database before its ECO rounds it
found 42 nets over the rule where ``check_antennas`` found 41, and the
SRAM's own GDS passes it.

3 Partition
===========

The following table gives the partition's figures on the flow's
extraction at ss (estimates up to global routing).

==============================  ========  =========  =======  =========================
Stage                           R45 WNS   R47 WNS    Hold ns  Changes in R47
==============================  ========  =========  =======  =========================
global route, after repair      -0.90     -0.60      +0.10    no overflow
routed                          -2.93     -2.02      +0.09    --
ECO round 1                     -0.94     -0.64      +0.10    --
ECO round 2                     -0.26     -0.23      +0.10    --
window leaf                     -0.33     -0.19      +0.10    --
drive and final                 +0.02     -0.21      +0.10    14 cells sized up
drive, second pass (R48)        --        +0.02      +0.10    3 cells sized up
==============================  ========  =========  =======  =========================

The drive stage's repair reached +0.044 ns on the leaf stage's wires,
but its own routes read -0.21 ns, on 7 of the context loop's window
registers. The partition's sign-off on R47 failed on that alone:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.21175 ns (at least 0), u_vlc.window[2]_reg/Q to
        u_vlc.window[2]_reg/D; 7 of 9001 endpoints miss, by 1.049 ns in all
   SIGNOFF FAIL mullion_dec (not signed off): 29 passed; failed: slack

The stage now runs twice, the second time on the first pass's extracted
routes (f55b7aa). Its first pass wrote a database byte-identical to
R47's, and the second sized up three cells.

The partition's sign-off on R48, ``signoff run signoff/mullion_dec.toml
-j 4 --record``, passes:

.. code-block:: text

   SIGNOFF PASS mullion_dec: 29 passed; not applicable: frozen, macros, rebuilt, levels, record

=====================================  ===================  ===================
Figure (sign-off)                      R45                  R48
=====================================  ===================  ===================
Setup at ss                            +0.020 ns            +0.023 ns
Hold at ff                             +0.110 ns            +0.104 ns
Worst slew at ss (library's 1.5 ns)    1.465 ns             1.448 ns
Cell area                              286,763 um2          287,173 um2
Routed utilization                     60.9%                61.0%
Power, workload at tt                  28.30 mW             28.69 mW
=====================================  ===================  ===================

The GDS antenna check finds no net of the partition over 0.9 of its
limit.

.. image:: img/r48_mullion_dec_final.png
   :width: 30%
   :alt: Routed partition of R48

4 Top
=====

The top's global route kept 125 overflows after its repair, 89 before
(R45: 106 and 78). Its routed flow figures were +0.98 ns of setup and
+0.02 ns of hold at the end of R47, and its ports stage's antenna check
found no net. The GDS check on R47's top, with both partitions' and SRAMs'
GDS merged in, found no net over the rule (6 minutes on 8 threads).

The top of R48, laid out again from its first ECO round on R48's
partition, missed hold at sign-off:

.. code-block:: text

   fail hold/func/ff_n40C_1v95: -0.029873 ns (at least 0), seg_last to
        u_dispatch.end_on_header_reg/D; 1 of 6930 endpoints miss
   ports: hold repair stopped (EST-0104)

The port stage sized 30 drivers up before its hold repair, which then
stopped on EST-0104 (inconsistent parasitics state) and repaired nothing,
as it had in R46. In R49 the hold repair runs first (1482ecc): it
inserted 3 hold buffers, and the sizing that follows resized 30 cells.
The same run's ``lvs`` and ``levels`` checks failed because the
partition's sign-off ran at the same time and had emptied its folder;
R49's run, after the partition's had ended, passed both.

.. code-block:: text

   SIGNOFF OPEN mullion_t1 (not signed off): 29 passed; open: electrical; not applicable:
                frozen, rebuilt, faults, record
   fail slew/func/ss_100C_1v60: 161 pins over; worst place14574/A 1.877 ns (at most 0.5),
        place14840/A 1.55 ns (at most 0.5)

The worst pin is driven by ``_12719_``, a nand2_8, over 2,322 um of
wire.

.. image:: img/r49_mullion_t1_final.png
   :width: 100%
   :alt: Routed top of R49

=====================================  ===================  ===================
Figure (top sign-off)                  R46                  R49
=====================================  ===================  ===================
Setup at ss                            +0.563 ns            +0.467 ns
Hold at ff                             +0.077 ns            +0.012 ns
Slew pins over 0.5 ns, ss/tt/ff        155 / 28 / 2         161 / 4 / 3
Worst slew at ss                       1.479 ns             1.877 ns
Global-route overflow after repair     106                  125
Power, workload at tt                  240.27 mW            241.96 mW
IR drop                                0.778%               0.783%
Port skew at ss                        --                   0.175 ns
=====================================  ===================  ===================

The GDS check on R49's top, with the partitions' and SRAMs' GDS merged
in, finds no net over the rule; 1,261 nets stand above half their limit,
and the closest at 92% (369 against 400 on met1, at
``u_merge.g_lane[3].ready_reg``), which is the margin of the flow's
antenna repair. One of the 20 closest nets has its gate inside
``u_coefmem0``, so the check reads the SRAMs' own gates.


5 Flat timing and own checks
============================

The partition's checks ran on R48's final database, the top's on R49's.

.. code-block:: text

   FLAT func fast setup_wns 4.489 tns 0.000 violations 0 hold_wns -0.032 tns -0.032 violations 1
        unconstrained 0 unannotated 0 FAIL
   CLOCK func slow clk_core sinks 20514 insertion 6.048 earliest 4.904 skew 0.597 derated_skew 1.143 ... FAIL

The flat hold miss is one path, from the coef_ready port through its
input buffer and one gate to ``u_merge.coef_valid_reg``. The flat script
counts the port's external delay from the mean clock arrival of the
port's registers (2.042 ns at ff), and this register's clock arrives at
2.297 ns. The latest sinks of the strip are u_dec1's registers at
6.048 ns, and u_dec3's latest stand at 5.769 ns.

=========================  ===============================================
Check                      Result
=========================  ===============================================
Flat timing, func and      setup +0.023 ns ss, +4.489 ns ff; hold +0.193
bist                       ns ss, -0.032 ns ff on one path (FAIL)
Flat timing, shift         setup +1.503 ns ss, +8.172 ns ff; hold -0.032
                           ns ff on the same path (FAIL); none
                           unconstrained
Clock through both levels  insertion 6.048 ns ss (limit 6.0, FAIL), 2.379
                           ns ff; skew 0.597 ns ss (derated 1.143 ns),
                           0.250 ns ff
Floorplan                  partition 11 of 11, top 35 of 35 (PASS)
IR split                   0.010% + 0.783% = 0.793% (PASS)
GDS antennas               partition and top: no net over the rule (PASS);
                           the four small layouts: two pass, two fail, as
                           they must
Scan shift                 partition 2 chains of 2,197, top 10 chains,
                           pass; the cut-chain copy fails
Four-state reset           348 samples, no unknown, pass; the planted
                           unknown fails on reg_ack
Scan capture               partition 8 patterns, top 4 patterns (10
                           chains, 2,572 outputs), pass; the flipped-bit
                           and held-net copies fail
=========================  ===============================================

6 Not done
==========

- The top's slew (161 pins at ss) and global-route overflow (125) are
  not mended. The output buffers did not lower the top's slew count.
- The top's hold margin at ff is 0.012 ns at sign-off, and flat hold
  misses by 0.032 ns on the coef_ready path. Flat insertion is 6.048 ns.
- The GDS antenna check was compared with ``check_antennas`` on one
  routed partition only (42 nets against 41); its names come from the
  cell that holds the gate's centre, which can be a neighbouring filler.
- R48 and R49 took earlier runs' stages with matching stamps and were
  not built again from a clean clone in one run.
