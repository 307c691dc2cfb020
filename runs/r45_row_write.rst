.. ============================================================================
.. r45_row_write.rst
.. Row-write context unit and the partition's drive stage
.. ============================================================================

==================================================
R45 Row-Write Context Unit and Drive Stage
==================================================

R45 lays out both levels on the context unit that writes its rows one
cycle after the quad (84a1d56), with a new partition stage that sizes up
drivers on the extracted wires (d642778). The partition signs off. The
partition's databases up to the leaf stage are those of the trial that
the R44 record describes in its section 5, made by make on the same flow
and RTL: every stage stamp up to ``5_5_abutment`` matched main's inputs
when the trial's build folder was taken over, so make ran only the new
stage and what follows it.

1 Cause
=======

R43's partition missed setup by 0.541 ns at ss on 58 endpoints of the
quad context loop. The worst endpoints were the context registers that
took the decoded rho in the quad's own cycle (``above``, the row
registers and the ring entries), which stand 300 to 600 um south of the
VLC decoder's registers. In the new context unit the rho goes into
``write_rho`` and ``write_column`` and reaches the rows and the ring one
cycle later, so those registers leave the loop (plan section 2.8). The
partition's bench passed 11 of 11 (41,199 cycles, dense block 654
cycles) and the top's 16 of 16 at 8.000 samples per cycle, as before
the change.

On that RTL the partition read -0.331 ns at sign-off on 14 endpoints
(``u_vlc.window[0]`` to ``u_context.write_rho[2]``), with 5 pins over the
library's 1.5 ns slew and 2 over their capacitance limit. The slow path
ran through gates of drive 1 and 2 that carried 0.1 to 0.18 pF with
0.8 to 0.9 ns of slew:

.. code-block:: text

     1   28.2663    0.9072    0.9511    9.9645 ^ _35925_/Y (sky130_fd_sc_hd__o21ai_1)
     1   95.7393    0.7963    0.7964   11.2634 v _35928_/Y (sky130_fd_sc_hd__nand2_2)
     2  180.9106    0.8462    1.0180   12.2814 ^ _35929_/Y (sky130_fd_sc_hd__nand2_4)
                                       -0.3310   slack (VIOLATED)

The ECO rounds repair on the wires of the round before and then route
the nets they changed, so the last round's routes are never repaired.
The two capacitance misses were an a211oi_4 and a nand4_4, the strongest
cells of their kinds.

2 Drive stage
=============

``flow/mullion_dec/drive.tcl`` (stage ``5_4_drive``, between the leaf and
abutment stages) reads the extracted wires of ``5_4_leaf``. A driver
over its slew or capacitance limit takes the next stronger cell of its
kind. Where there is none it gets a buf_8 beside it that takes the
net's loads, since ``repair_design`` counted both nets as repaired on
these wires and changed nothing. Setup is then repaired by sizing up
only, to 0.05 ns, and the changed nets are routed in place.

.. code-block:: text

   drive: _36765_ drives 1 loads through a new buf_8
   drive: _36852_ drives 2 loads through a new buf_8
       0* |  0 |  0 | ... |   -0.331 | -0.4 | -1.6 | 17 | u_context.write_rho\[2\]_reg/D
    final |  0 |  4 | ... |    0.067 |  0.0 |  0.0 |  0 | u_unpack.u_magsgn.bits\[66\]_reg/D
   drive: 9 cells changed, 19 of their nets routed again in place
   [INFO DRT-0199]   Number of violations = 0.

The following table gives the partition's figures on the flow's
extraction at each stage.

==============================  ========  =========  =======  ===========================
Stage (flow's extraction, ss)   WNS ns    TNS ns     Hold ns  Changes
==============================  ========  =========  =======  ===========================
global route, after repair      -0.90     -17.78     +0.11    estimates
routed                          -2.93     -109.02    +0.10    --
ECO round 1                     -0.94     -10.28     +0.11    331 cells, routed whole
ECO round 2                     -0.26     -1.28      +0.11    139 cells, routed in place
window leaf                     -0.33     -1.60      +0.11    2 leaf nets
drive and final                 +0.02     0.00       +0.11    9 cells, 19 nets in place
==============================  ========  =========  =======  ===========================

3 Partition sign-off
====================

The pending row ``mullion_dec:slack`` was removed before the run. The
first run passed every check but the record, whose figures were R43's.
The run of record, ``signoff run signoff/mullion_dec.toml -j 4
--record``, gave the following:

.. code-block:: text

   SIGNOFF PASS mullion_dec: 29 passed; not applicable: frozen, macros, rebuilt, levels, record

=====================================  ===================  ===================
Figure (sign-off)                      R43                  R45
=====================================  ===================  ===================
Setup at ss                            -0.541 ns, 58 ends   +0.020 ns
Hold at ff                             +0.104 ns            +0.110 ns
Slew and capacitance                   pass                 pass
Synthesized cells                      32,177               32,101
Cell area                              287,994 um2          286,763 um2
Routed utilization                     61.1%                60.9%
Power, workload at tt                  28.75 mW             28.30 mW
=====================================  ===================  ===================

The worst setup path is now ``u_vlc.window[0]`` to itself. The partition
is still held to the library's 1.5 ns slew, not the specification's
0.5 ns (pending row ``partition_slew_limit``).

4 Top, R45
==========

The top was laid out again from synthesis on the new partition's views,
with its flow unchanged since R44. The top's global route kept 106
overflows after its repair (78 before; R43 149 and 120). The second ECO
round's hold repair again put a dlygate4sd3_1 behind the ``coef_ready``
input buffer (-0.11 ns on the flow's extraction), and the port stage
gave it a clkdlybuf4s15_1, as in R44.

.. code-block:: text

   SIGNOFF OPEN mullion_t1 (not signed off): 29 passed; open: electrical; not applicable:
                frozen, rebuilt, faults, record
   fail slew/func/ss_100C_1v60: 201 pins over; worst place14794/A 1.476 ns (at most 0.5),
        clkbuf_1_0_0_clock_pin2_registers_north_split/A 1.328 ns (at most 0.5)

Setup was +0.527 ns at ss and hold +0.077 ns at ff, in every mode. The
levels check passed now that the partition's own run passes. Flat
through both levels (``make flat-timing``) setup met in every mode
(+0.020 ns at ss in func and bist, the partitions' own worst path), but
the clock read 6.618 ns of insertion and 1.099 ns of skew at ss:

.. code-block:: text

   CLOCK func slow clk_core sinks 20514 insertion 6.618 earliest 4.943 skew 1.099 ... FAIL
         6.618  u_segmem2.read0_issued_reg/CLK
         6.597  u_dispatch.block_valid[2]_reg/CLK
         6.053  u_merge.g_lane[1].g_slot[1].g_word[0].word_data[4]_reg/CLK

The first ECO round's clock matching padded three clkbuf_2 ahead of
``clkbuf_1_0_0_clock_pin2_registers_north`` and, in the same round, split
that buffer's leaf net, placing the copy by the far half of its sinks.
The last clkbuf_2 of the pad then drove both buffers, with 1.31 ns of
slew at ss, and the two registers behind the copy arrived 0.56 ns after
every other sink of the strip. Without them the latest sink is at
6.053 ns.

5 Top, R46: sizing in the port stage
====================================

The top's port stage (``flow/mullion_t1/ports.tcl``) now gives every
driver over the SDC's 0.5 ns on the extracted wires the next stronger
cell of its kind, twice at most, with the procedures that the
partition's drive stage uses (``flow/drive_strength.tcl``, a2da59b). The
partition's drive stage, rebuilt on the shared file, wrote the same
database, so the partition and the top's earlier stages were not run
again. The port stage resized 37 cells, ``clock_match22232`` from
clkbuf_2 to clkbuf_8 among them.

.. code-block:: text

   drive: pass 0, 57 cells drive a pin over its limit
   drive: clock_match22232 sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_4
   drive: pass 1, 31 cells drive a pin over its limit
   drive: clock_match22232 sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkbuf_8
   drive: 37 cells resized for slew and capacitance
   ports: hold repair stopped (EST-0104)

The hold repair that follows the sizing stopped on EST-0104 and did
nothing. Hold was met without it. The stage's order is left as it is
and listed as a weakness.

.. code-block:: text

   SIGNOFF OPEN mullion_t1 (not signed off): 29 passed; open: electrical; not applicable:
                frozen, rebuilt, faults, record
   fail slew/func/ss_100C_1v60: 155 pins over; worst place14794/A 1.479 ns (at most 0.5),
        place14928/A 1.287 ns (at most 0.5)
   CLOCK func slow clk_core sinks 20514 insertion 6.057 earliest 4.948 skew 0.560 ... FAIL

The worst pin is driven over a long wire by a nand2_8 of the BIST
address mux of a coefficient SRAM's port 1, which has no stronger cell
of its kind.

=====================================  ===================  ===================
Figure                                 R45                  R46
=====================================  ===================  ===================
Top setup at ss (sign-off)             +0.527 ns            +0.563 ns
Top hold at ff (sign-off)              +0.077 ns            +0.077 ns
Top slew pins over 0.5 ns, ss/tt/ff    201 / 32 / 5         155 / 28 / 2
Top power, workload at tt              240.25 mW            240.27 mW
Flat setup, func at ss                 +0.020 ns            +0.020 ns
Flat hold at ff                        +0.041 ns            +0.038 ns
Flat insertion at ss                   6.618 ns             6.057 ns
Flat skew at ss, nominal               1.099 ns             0.560 ns
=====================================  ===================  ===================

6 Own checks
============

The partition's checks ran on R45's final database, the top's on R46's.

=========================  ===============================================
Check                      Result
=========================  ===============================================
Flat timing, func and      setup +0.020 ns ss, +4.323 ns ff; hold +0.347
bist                       ns ss, +0.038 ns ff (PASS)
Flat timing, shift         setup +0.892 ns ss, +7.888 ns ff; none
                           unconstrained (PASS)
Clock through both levels  insertion 6.057 ns ss (limit 6.0, FAIL), 2.386
                           ns ff; skew 0.560 ns ss (derated 1.109 ns),
                           0.242 ns ff
Floorplan                  partition 10 of 10, top 35 of 35 (PASS)
IR split                   0.010% + 0.778% = 0.788% (PASS, on R45 and
                           R46 sign-off reports)
Scan shift                 partition 2 chains of 2,197, top 10 chains,
                           pass; the cut-chain copy fails
Four-state reset           348 samples, no unknown, pass; the planted
                           unknown fails on reg_ack
Scan capture               partition 8 patterns (439 s), top 4 patterns
                           (10 chains, 2,572 outputs, 1,458 s), pass; the
                           flipped-bit and held-net copies fail
=========================  ===============================================

7 Not done
==========

- The top's 155 slew pins and the flat insertion (6.057 ns) are not
  mended. The partition pins' arrivals still differ by up to 0.20 ns.
- The clock matching of the ECO rounds can still pad and split one leaf
  driver in the same round. Only the port stage's sizing covers it.
- The partition stays held to the library's 1.5 ns slew, not 0.5 ns.
- R45 and R46 were built once by make in the working area. No clean
  clone rebuilt them.
