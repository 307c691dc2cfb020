.. ============================================================================
.. integration.rst
.. Hand-off views and chip integration of the strip
.. ============================================================================

==============================
Mullion-T1 Integration Note
==============================

1 Design
========

Mullion-T1 is delivered to the chip as one hard block, the strip
``mullion_t1``, 5,727.00 x 1,218.56 um in sky130hd. It stands between the
tier-2 packet parser to the north and the inverse wavelet stage to the
south. The strip holds four copies of the decoder partition ``mullion_dec``,
which is hardened once, the top's own logic and eight SRAM macros. The top
routes on met1 to met5 and the partition on met1 to met4. Ports, formats and
reset behaviour are specified in the Mullion-T1 Interface Specification,
and the floorplan, clocking and power grid in the Mullion-T1 Design
Specification.

The hand-off is written to ``build/handoff`` by ``make handoff``, and holds
the files in the following table.

======================================  ====================================================
File                                    Content
======================================  ====================================================
mullion_t1/mullion_t1.gds               strip layout, with the partition's and the SRAMs'
                                        layouts merged in
mullion_t1/mullion_t1.v                 strip netlist, each partition an instance of
                                        ``mullion_dec``
mullion_t1/mullion_t1_slow.spef         top parasitics at maximum RC, for ss_100C_1v60
mullion_t1/mullion_t1_fast.spef         top parasitics at minimum RC, for ff_n40C_1v95
mullion_t1/mullion_t1.spef              top parasitics at nominal RC
mullion_t1/mullion_t1.MODE.sdc          strip constraints, MODE func, bist and shift
mullion_t1/resolved/                    the same as read in each corner, with the port
mullion_t1.MODE.CORNER.sdc              budgets' reference pins resolved (section 4.1)
mullion_dec/mullion_dec.gds             partition layout
mullion_dec/mullion_dec.v               partition netlist
mullion_dec/mullion_dec_CORNER.spef     partition parasitics, CORNER slow and fast, and
                                        mullion_dec.spef at nominal RC
mullion_dec/mullion_dec.lef             partition abstract, obstructed up to met4 over its
                                        whole outline
mullion_dec/mullion_dec_CORNER.lib      partition timing views, CORNER slow, fast and typical
mullion_dec/mullion_dec.MODE.sdc        partition port budgets, MODE func and shift
sram/sky130_sram_2kbyte_1rw1r_32x512_8  the SRAM's Liberty (.lib) and LEF (.lef) as the flow
                                        reads them
read_strip.tcl                          OpenSTA script that reads the strip flat (section 8)
======================================  ====================================================

The SRAM's Liberty view is the kit's without the 0.04 ns slew limit on its
address and mask pins, which the SDC replaces with 0.5 ns. Its LEF gives
every input pin a gate area for antenna checks.

The pin tables of section 2 are generated from run R50's layouts, whose
pins stand where they stood in R28. The hand-off figures of sections 3.2
and 8 are from R50's top and R48's partition, whose layouts ``make
handoff`` turned into the hand-off. The partition of R48 is signed off.
The top of R50 misses its sign-off on slew alone, so the top is not
signed off. Section 9 lists what is not final.

2 Pins
======

The strip has signal pins on its west, north and south edges, and none on
its east edge. The north edge carries the segment input from the packet
parser in its west half, and the south edge the coefficient output to the
wavelet stage in its east half. Clocks, resets, the register port and the
test pins are on the west edge. The tables of this section are generated
from the layouts by ``scripts/pin_table.py`` (``make pin-tables``), from
the top's routed database and the partition's abstract.

.. include:: pins.rst

3 Clocks
========

3.1 Entry
---------

Both clocks enter on met3 at the west edge, ``clk_core`` in the middle of
the edge, where the top's trunk starts, and ``clk_reg`` above it by the
register port. Their periods in each mode are given in the following
table. The SDC names each clock as its port.

=========  ===========  ===========  ==========================================
Clock      func, bist   shift        Drives
=========  ===========  ===========  ==========================================
clk_core   12.0 ns      50.0 ns      partitions, dispatcher, merger, BIST, SRAMs
clk_reg    40.0 ns      50.0 ns      register block
=========  ===========  ===========  ==========================================

In func and bist ``clk_reg`` is at most 25 MHz, any ratio to ``clk_core``,
and asynchronous to it. In shift the tester drives both pins at 20 MHz in
phase, and they are timed together.
Every crossing between the two ends in a synchronizer or a qualified
register, and the SDC bounds it to 12.0 ns without a hold check.

3.2 Latency at the ports
------------------------

The strip builds its own clock trees. ``clk_core`` runs as a trunk from
its pin to a tap in each slice, and each partition's tree continues from
its ``clk_core`` pin. The budget through both levels is 6.0 ns of
insertion at ss_100C_1v60 and 0.7 ns of skew (Design Specification,
section 8). The port budgets count from
the mean arrival at the strip's registers (section 4.1), so the chip must
balance its clock to those registers and drive each clock pin earlier
than its other sinks by that mean arrival.

The arrivals measured flat on R50 in func are given in the following
table (``make flat-timing`` on the netlists and parasitics of the
partition's sign-off run of R48 and the top's of R50). Earliest and
latest are the early and late arrivals with the SDC's derates, skew is
the spread of their means without derate, as the Design Specification
defines it in section 8, and the mean is the mean of the registers'
arrivals.

========  ============  ======  =============  ===========  =========  =========
Clock     Corner        Sinks   Earliest (ns)  Latest (ns)  Mean (ns)  Skew (ns)
========  ============  ======  =============  ===========  =========  =========
clk_core  ss_100C_1v60  20,514  3.937          4.880        4.344      0.503
clk_core  ff_n40C_1v95  20,514  1.472          1.866        1.638      0.228
clk_reg   ss_100C_1v60  78      1.514          1.935        1.690      0.249
clk_reg   ff_n40C_1v95  78      0.564          0.726        0.631      0.098
========  ============  ======  =============  ===========  =========  =========

Insertion and skew meet the budget of 6.0 ns and 0.7 ns at both corners.
The registers of the four partition copies arrive between 3.937 ns
(early) and 4.809 ns (late) at ss_100C_1v60, and the top's between
4.063 and 4.880 ns (``u_bist.u_collar_coefmem3.check_expected_reg``).
The trunk runs on met5 over the partitions and reaches their clock pins
between 1.886 ns (u_dec0) and 1.964 ns (u_dec1), nominal at ss on the
flow's extraction. Routed round the partitions in R49, it reached them
0.26 ns apart and set the insertion at 6.048 ns.

4 Port budgets
==============

4.1 Clock reference
-------------------

Every port budget counts from the mean clock arrival at the registers that
serve the port, because the neighbours take the chip's balanced clock
(Interface Specification, section 9). The
insertion delay of the strip's tree therefore does not shorten a port
path, as long as the chip balances its clock to the strip's registers
(section 3.2). Each SDC takes the reference from ``at_mean_arrival`` of
the sign-off's SDC library (``/opt/signoff/sdc.tcl``). Before the tree is
built it gives the clock alone. Once ``clock_tree_built`` is set it adds a
register clock pin as ``-reference_pin``, picked in the session's corner,
and the delay counts from that pin's arrival. In the top's sign-off run
of R28 it picked ``u_segmem1.rd_data0[4]_reg/CLK`` (6.081 ns) at
ss_100C_1v60 and ``u_merge.coef_data[90]_reg/CLK`` (2.344 ns) at
ff_n40C_1v95 for ``clk_core``, and ``u_regs.reg_rdata[13]_reg/CLK`` and
``u_regs.signature_reading_reg/CLK`` for ``clk_reg``, the same pins in
every mode. A constraint set written out for
one corner therefore holds for that corner only.

Read with the partitions as blocks, as in the top's own sign-off, the
mean leaves out the partitions' registers; read flat, it takes them in.
On R50 the flat mean was 0.065 ns earlier than the top's at ss_100C_1v60
and 0.028 ns at ff_n40C_1v95, on the flow's extraction, so each input's
hold check is that much tighter flat. The top's port stage repairs input
hold against both references.

4.2 Strip
---------

The budgets of the strip's SDC are given in the following table. Those of
func and bist are the Interface Specification's (section 9), and those of
shift are set by the SDC. Minimum delays are 0 ns in every mode. Every input is driven by
sky130_fd_sc_hd__buf_4, and every output is loaded with 10 fF.

=================  ==========  ========  ==========  ===========
Ports              Modes       Clock     Input (ns)  Output (ns)
=================  ==========  ========  ==========  ===========
seg_*              func, bist  clk_core  4.8         4.8
coef_*             func, bist  clk_core  5.4         5.4
reg_*              func, bist  clk_reg   22.0        22.0
scan_in, scan_out  func, bist  clk_core  1.0         1.0
scan_in, scan_out  shift       clk_core  20.0        20.0
seg_*, coef_*      shift       clk_core  20.0        20.0
reg_*              shift       clk_reg   20.0        20.0
=================  ==========  ========  ==========  ===========

``scan_in[8]`` starts a chain of clk_reg flops and is timed on clk_reg in
every mode. The scan pins carry no data outside shift and are only
bounded there. The functional ports toggle during a scan load too, so in
shift they take the scan pins' 20.0 ns and keep their hold checks under
the long tree.

``test_mode`` and ``test_se`` have no budget. Each SDC holds both by case
analysis (0 in func and bist, 1 in shift), so the chip must drive them as
static levels within a mode. Capture, in which ``test_se`` falls after the
last shift edge and rises again after one capture edge, is not a signed-off
mode, and the timing of ``test_se`` against ``clk_core`` is not checked.

4.3 Partition
-------------

The partition's SDC gives every port 5.0 ns outside the partition in func
and 20.0 ns in shift, counted from the same mean arrival, with the same
driver and load as the strip. The 5.0 ns are the top's share of the
longest path across a channel, a capture flop to the partition's input
register or the partition's address register through the collar's mux to
the SRAM pin, which leaves the partition 6.64 ns of the period. The
partition's ``rst_core_n`` is bounded to 7.0 ns as an asynchronous input.
These budgets serve the partition's own sign-off. In the strip the
partition is read as its netlist, and its ports are timed as internal
paths of the strip.

5 Reset
=======

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and
released asynchronously. Each is released through a two-stage
synchronizer of its own clock, and the core reset then passes one
distribution stage, so every core register of the top and of all four
partitions leaves reset at the third rising edge of ``clk_core`` at which
``rst_core_n`` is seen high. The register reset ends at the second rising
edge of ``clk_reg`` (Interface Specification, section 7). The behaviour
at the ports is given in the following table.

===============  ==============================================================
Port             During and after reset
===============  ==============================================================
seg_ready        low while ``rst_core_n`` is asserted and until the core
                 registers leave reset
coef_valid       low while ``rst_core_n`` is asserted
reg_ack          low while ``rst_reg_n`` is asserted and for the two cycles of
                 its synchronizer after it ends
reg_rdata        valid while ``reg_ack`` is high, including during core reset
===============  ==============================================================

Outside test mode the reset pins reach only their synchronizers. The SDC
bounds each pin to its synchronizer to 12.0 ns, ignoring clock latency,
with no hold check. In test mode both synchronizers and the distribution
stages are bypassed, and the reset pins reach every register directly.
The tester changes them only between loads, and the shift SDC bounds them
in the same way.

6 Power
=======

6.1 Supply pins
---------------

The strip has one supply, VDD and VSS, shared by the standard cells, the
partitions and the SRAMs. Its supply pins are the ends of its met4 straps
at the north and south edges (section 2.2), 1.60 um wide, a VSS and a
VDD pin 5.52 um apart in every 27.60 um across the whole length of the
strip.
The chip's grid continues into the neighbours at these pins, so its met4
straps on both sides must meet them in x. Inside the strip, met5 straps
3.20 um wide at a pitch of 54.40 um run west to east over the whole
length, joined to the met4 straps, the SRAM rings and the partitions' met4
straps. A partition's supply pins are its met4 straps (section 2.4), each
the full height of the partition, which the top's met5 straps cross.

6.2 IR drop shares
------------------

The static IR drop limit of 3% per rail is divided between the levels as
the following table gives. Each level's drop is measured from its own
supply pins at the power of the workload at tt_025C_1v80, so the drop in
the chip's grid up to the strip's pins is outside these shares.

==============  ============  ==============================================
Level           Share         Measured
==============  ============  ==============================================
mullion_t1      2.0%          0.756% (R28)
mullion_dec     1.0%          0.011% (R28)
both            3.0%          the sum, checked by ``make own-checks``
==============  ============  ==============================================

7 Keep-outs and abutment
========================

The strip is a hard block whose routing uses met1 to met5 over its whole
outline, so the chip routes no signal over it. Its standard-cell rows
stand 2.76 um inside the west and east edges and 2.72 um inside the north
and south edges, and its pins stand on the die boundary. The Design
Specification sets no keep-out around the outline.

The strip abuts the packet parser at its north edge and the wavelet stage
at its south edge. At both edges the supply pins of section 6.1 join the
neighbours' met4 straps, and the segment and coefficient pins of
section 2.1 meet the neighbours' buses on met2. The west edge carries the
clock, reset, register and test pins on met3. The east edge has no pins.

Inside the strip the partition's abstract obstructs nwell, pwell, li1 and
met1 to met4 over the partition's whole outline, and the top reaches the
partition only at its pins and with met5, which crosses it west to east.

The abstract gives each partition input pin a gate area of 0.06 um2 and
its outputs no antenna figures. Each output pin is driven by a buf_4
within 20 um of it, so that almost all of an output net's metal lies
outside the partition, where the top's antenna check sees it. In R48 the
partition's part of an output net was 21 um long at most, and the top's
GDS, with the partitions' and SRAMs' own metal and gates merged in, had
no net over the technology LEF's antenna ratios (``make antenna-gds``).

8 Flat timing
=============

8.1 Reading the views
---------------------

Chip integration times the strip flat, through both levels, with the
netlists and parasitics of the hand-off. ``read_strip.tcl`` does so in
OpenSTA without any script of the project. It reads the kit's cell view
of the corner, the SRAM's view, both netlists and links ``mullion_t1``.
It then reads the top's SPEF and the partition's SPEF once for each copy
(``read_spef -path u_decN``), the mode's SDC with ``clock_tree_built``
set, propagates the clocks and reports the worst paths. The SDC is read
after the parasitics, because the reference pin that it picks changes
with them. The script is written from ``scripts/read_strip.tcl.in`` by
``make handoff``, with the kit's cell views filled in, and is run from any
folder as follows::

    env MODE=func CORNER=slow sta -exit build/handoff/read_strip.tcl

MODE is func, bist or shift and CORNER slow or fast. ``SDC`` names a
constraint file to read instead of the mode's, such as a resolved one,
and ``WRITE_SDC`` a file to which the constraints are written as read.
With ``PARTITION=liberty`` the partitions are linked to their Liberty
views instead and timed at their ports only, and their SPEF is not read.
The partition's netlist and its Liberty view must not both be read for
the flat run, because ``link_design`` then takes the Liberty view. The
script stops on a partition linked to the wrong view and on a cell other
than a tap or fill cell that has no timing view.

The strip's own SDC sources the sign-off's SDC library for its clock
reference (section 4.1), which must then be at ``/opt/signoff/sdc.tcl``
and which the hand-off does not carry. The resolved constraints need no
library. ``make handoff`` writes them for every mode and corner with
``WRITE_SDC``, and ``make handoff-check`` holds them to the source: the
resolved func constraints at ss_100C_1v60 must give the same worst slacks
and TNS as the SDC that they came from, and a copy with ``clk_core`` at
11 ns must not. A copy of the script that reads the partition's Liberty
view beside its netlist must stop.

8.2 Results on R50
------------------

``make handoff`` built the hand-off from the final databases of R50's top
and R48's partition and ran ``make handoff-sdc`` and ``make
handoff-check`` on it. What ``read_strip.tcl`` reported is given in the
following table.

=====  ============  ==============  ==============  =============
Mode   Corner        Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
=====  ============  ==============  ==============  =============
func   ss_100C_1v60  +0.023          0.000           +0.515
func   ff_n40C_1v95  +4.277          0.000           +0.099
bist   ss_100C_1v60  +0.023          0.000           +0.515
bist   ff_n40C_1v95  +4.277          0.000           +0.099
shift  ss_100C_1v60  +1.591          0.000           +0.515
shift  ff_n40C_1v95  +8.194          0.000           +0.099
=====  ============  ==============  ==============  =============

The worst setup path in func and bist at ss_100C_1v60 lies inside a
partition copy, ``u_dec2/u_vlc.window[4]_reg`` to
``u_dec2/u_vlc.window[3]_reg``, the quad context loop, as in the
partition's own sign-off (+0.0225 ns). The read-back lane from the
checkers to the register block, ``u_coefmem3.u_check0.misr[1]_reg`` to
``u_regs.reg_rdata[1]_reg``, meets its 12.0 ns bound by 1.214 ns. In
shift the worst is ``rst_core_n`` to ``u_merge.g_lane[0].ready_reg``.
The worst hold path at ff_n40C_1v95 lies inside the merger
(``u_merge.g_lane[1].g_slot[1].g_word[1].word_data[25]_reg`` to
``u_merge.coef_data[57]_reg``). The resolved constraints of func at
ss_100C_1v60 gave the same worst slacks and TNS as the SDC, the copy with
``clk_core`` at 11 ns did not, and the script reading the partition's
Liberty view beside its netlist stopped, as ``make handoff-check``
requires.

The flat timing of ``make own-checks``, which reads the netlists and
parasitics of the sign-off runs through its own scripts, gave the same
worst slacks in every mode and corner, with no endpoint unconstrained
and no loaded net without parasitics.

9 Open items
============

- The top of R50 is not signed off: 87 pins exceed the SDC's 0.5 ns
  slew limit at ss_100C_1v60, worst 0.706 ns at six clock-gate clock
  pins in column 3's gap, and none at tt_025C_1v80 or ff_n40C_1v95. Its
  port skew (0.147 ns) passes.
- The partition's SDCs hold its nets to the library's 1.5 ns and not to
  0.5 ns, so its outputs can reach the top slower than the strip's limit.
- The resolved constraints hold for the layout and the corner that they
  were written from. The strip's own SDC needs the sign-off's SDC library
  (section 8.1), and so do the partition's, of which no resolved copy is
  written.
- The hand-off holds no abstract and no timing view of the strip itself.
  The chip places the strip from its GDS, and times it flat.
- The hand-off of R50 took R47's stages of the top up to its global
  route and R48's partition from build folders whose stamps matched; no
  clean clone built it in one run.
