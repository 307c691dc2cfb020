.. ============================================================================
.. plan.rst
.. Mullion-T1 design specification
.. ============================================================================

=================================
Mullion-T1 Design Specification
=================================

1 Design
========

Mullion-T1 is the HTJ2K code-block decoder array of the broadcast and cinema
decoder chip. It sits in a strip between the tier-2 packet parser (north) and
the inverse wavelet stage (south). Four decoder partitions ``mullion_dec``,
hardened once and placed four times, each decode one 32x32 code-block every
512 cycles of the 83.3 MHz core clock, so the array sustains 8 samples per
cycle (667 Msample/s). The top ``mullion_t1`` holds the dispatcher, the
output merger, the memory BIST, the register block, clock and reset logic
and eight SRAM macros. What is seen at the ports and registers is specified
in the Mullion-T1 Interface Specification.

The top-level instances are listed below.

=========================  =================================================
Instance                   Contents
=========================  =================================================
u_dec0 to u_dec3           decoder partition ``mullion_dec``
u_segmem0 to u_segmem3     segment SRAM of decoder N, in ``mullion_sram``
u_coefmem0 to u_coefmem3   coefficient SRAM of decoder N, in ``mullion_sram``
u_dispatch                 dispatcher ``mullion_dispatch``
u_merge                    output merger ``mullion_merge``
u_bist                     BIST sequencer and eight collars ``mullion_bist``
u_regs                     register block ``mullion_regs``
=========================  =================================================

2 Decoder partition
===================

2.1 Ports
---------

The ports of ``mullion_dec`` are grouped by prefix. Every output is driven
from a flip-flop, and every input except ``out_ready`` goes straight into a
flip-flop.

=====================  ===  =====  ===================================================
Port                   Dir  Width  Function
=====================  ===  =====  ===================================================
clk_core               in   1      core clock
rst_core_n             in   1      synchronized core reset, active low
block_valid            in   1      descriptor strobe, one cycle, always accepted
block_half             in   1      segment-memory half of the block
block_number           in   17     block number
block_lcup             in   11     cleanup length in bytes, after clamping
block_lref             in   11     refinement length in bytes, after clamping
block_planes           in   4      PLANES of the header
block_passes           in   2      PASSES of the header
block_words            in   9      payload words written, 0 to 256
block_release          out  1      strobe: the block in block_release_half is done
block_release_half     out  1      half released
block_error            out  1      strobe: DECODE error in the current block
segmem_rd_en           out  1      segment SRAM port 1 read
segmem_rd_addr         out  9      its address
segmem_rd_data         in   32     read data from the top's capture flops
coefmem_wr_en          out  1      coefficient SRAM port 0 write
coefmem_wr_addr        out  9      its address
coefmem_wr_data        out  32     its data, all four bytes written
coefmem_rd_en          out  1      coefficient SRAM port 1 read
coefmem_rd_addr        out  9      its address
coefmem_rd_data        in   32     read data from the top's capture flops
out_valid              out  1      sample word valid
out_data               out  32     two samples, left column in bits 15:0
out_tag                out  24     tag of the patch, as coef_tag
out_ready              in   1      word accepted when high
test_mode              in   1      scan test mode
test_se                in   1      scan shift enable
scan_in                in   2      scan chain inputs
scan_out               out  2      scan chain outputs
=====================  ===  =====  ===================================================

The dispatcher sends a descriptor only for a free half, and a decoder holds
at most two blocks, one in each half, so ``block_valid`` needs no ready. A
decoder decodes its blocks in the order of their descriptors. The descriptor
is sent in the cycle after the SRAM has registered the block's last payload
word, so the decoder can read any word of the block at once.

Words of a block leave ``out_data`` in the order of the beats (interface
section 4.2), four words per patch, rows 0 to 3 of the patch. Each word
carries the samples of one row, with column 2c in bits 15:0. ``out_tag`` is
the same for the four words of a patch.

2.2 Memory timing
-----------------

Both SRAM ports of a partition follow one timing. A read that the partition
issues in cycle n has its address register drive the partition pin in cycle
n+1. The SRAM registers the address at the edge that ends n+1, drives its
data after the falling edge in n+2, the top's capture flop takes it at the
edge that ends n+2 and drives the partition pin in n+3, and the partition's
input register takes it at the edge that ends n+3. The data is in the input
register in cycle n+4. A write issued in cycle n drives the pins in n+1 and
is registered by the SRAM at the edge that ends n+1.

Segment addresses are ``{half, word}``. Coefficient addresses hold row r and
column pair c of a block at ``16r + c``. A coefficient word holds two
samples in sign-magnitude, bit 15 the sign and bits 14:0 the cleanup
magnitude mu, left column in bits 15:0.

2.3 Units
---------

The partition is a pipeline of six units. Rates are per core cycle.

===================  =====================  ===============================  =========
Module               Takes                  Gives                            Rate
===================  =====================  ===============================  =========
mullion_dec_fetch    segment SRAM port 1    five byte streams, each behind   1 word
                                            a FIFO of PREFETCH_DEPTH words
mullion_dec_mel      MEL stream             run and event bits               1 quad
mullion_dec_vlc      VLC stream, context    rho, e_k, e_1, u of each quad    1 quad
mullion_dec_context  rho of each quad       VLC context, significance ring   1 quad
mullion_dec_unpack   MagSgn stream, quads   samples to coefficient port 0    2 samples
mullion_dec_refine   coefficient port 1,    samples to the merger            2 samples
                     SigProp, MagRef
===================  =====================  ===============================  =========

2.4 Byte streams
----------------

The fetch unit serves five streams. Each stream gives the bytes of one
range of the block in reading order, four bytes per word with the first in
bits 7:0, and gives the stream's padding byte beyond the end of its range.
Bytes of the half at or beyond ``4 * block_words`` read as zero. The ranges
follow from Scup, which the fetch unit reads from the last two cleanup bytes
(Scup = 16 * byte[LCUP-1] + (byte[LCUP-2] & 15)), and Pcup = LCUP - Scup.

=========  ==================================  =========  =======
Stream     Bytes                               Direction  Padding
=========  ==================================  =========  =======
magsgn     0 to Pcup-1                         forward    0xFF
mel        Pcup to LCUP-2                      forward    0xFF
vlc        LCUP-2 down to Pcup                 reverse    0x00
sigprop    LCUP to LCUP+LREF-1                 forward    0x00
magref     LCUP+LREF-1 down to LCUP            reverse    0x00
=========  ==================================  =========  =======

The vlc stream's first byte still holds Scup in its low four bits, which
the VLC decoder skips. Bit unstuffing is done by each stream's reader, as
ITU-T T.814 clause 7.3 defines for that stream. For each stream ``X`` the
fetch unit offers ``X_word``, ``X_valid`` and takes ``X_take`` (one word)
and ``X_next`` (the consumer has finished this block's stream and moves to
the next block). The fetch unit keeps a current and a next-block context
for every stream. A stream whose consumer runs past its range, or a block
whose Scup is invalid, costs no SRAM read: padding is given from the
context.

2.4.1 Stream reading rules
^^^^^^^^^^^^^^^^^^^^^^^^^^

Zero fill applies first, then the rules below, which follow ITU-T T.814
clause 7.3. A stream's unstuffing carries on into its padding.

=======  ==================  ====================================================  ==============
Stream   Bit order           A byte gives 7 bits (bit 7 dropped) when              Previous byte
                                                                                   at start
=======  ==================  ====================================================  ==============
magsgn   LSB first           the previous byte is 0xFF                             0x00
sigprop  LSB first           the previous byte is 0xFF                             0x00
mel      MSB first           the previous byte is 0xFF                             0x00
vlc      LSB first           the previous byte is above 0x8F and this byte's       0xFF
                             low seven bits are all ones
magref   LSB first           as vlc                                                0xFF
=======  ==================  ====================================================  ==============

Byte LCUP-2 holds the low four bits of Scup and is shared. The mel stream
reads it ORed with 0x0F. The vlc stream ORs it with 0x0F before the
seven-bit test and then drops its low four bits, so it gives four bits, or
three when its bits 6:4 are all ones.

2.5 Quad interface
------------------

The VLC decoder runs ahead of the unpacker through a quad FIFO. An entry is
given for each quad of the block, 256 quads in line-pair order, quads left
to right within a line pair. Samples of a quad are numbered 0 (top left),
1 (bottom left), 2 (top right) and 3 (bottom right).

================  =====  ==========================================================
Field             Width  Meaning
================  =====  ==========================================================
rho               4      significance of samples 0 to 3
emb_k             4      e_k of the CxtVLC codeword
emb_1             4      e_1 of the CxtVLC codeword
u                 5      U-VLC value u_q, before the exponent bound is added
first             1      first quad of the block
last              1      last quad of the block
================  =====  ==========================================================

Alongside the quad FIFO a descriptor FIFO of two entries carries each
block's number, half, PLANES, PASSES and whether the front end found a
DECODE error. For a block with PASSES of 0 or a DECODE error the front end
gives 256 quads with rho of zero.

The significance ring carries, for each line pair 2, 4, ... 14, the 32
significance bits of its top row from the context unit to the refinement,
which needs them as the row below stripes 0 to 6.

2.6 Decoding rules
------------------

The rules below settle the points of ITU-T T.814 clause 7 that the units
share. sigma is the cleanup significance, t the top row of the line pair,
r = t-1 the row above it and q the quad's index in the line pair. Samples
outside the block count as insignificant, with an exponent of 0.

=====================  =======================================================================
Item                   Rule
=====================  =======================================================================
context, line pair 0   c = (sigma[t][2q-2] | sigma[t+1][2q-2]) + 2 sigma[t][2q-1]
                       + 4 sigma[t+1][2q-1]
context, other pairs   c = (sigma[r][2q-1] | sigma[r][2q]) + 2 (sigma[t][2q-1] | sigma[t+1][2q-1])
                       + 4 (sigma[r][2q+1] | sigma[r][2q+2])
MEL                    with c = 0 a MEL symbol of 0 gives rho = 0 and no codeword is read
U-VLC order            prefix q1, prefix q2, suffix q1, suffix q2, extension q1, extension q2
U-VLC, line pair 0     with u_off set in both quads a MEL symbol follows both codewords. With
                       a 1, each u is 2 plus its decoded value. With a 0 and prefix q1 above
                       2, one bit gives u2 = 1 + bit, and only q1's suffix and extension follow
exponent               E(mu) = bit length of 2 mu - 1, and 0 for an insignificant sample
exponent bound         kappa = 1 in line pair 0 or when rho has fewer than two significant
                       samples, else max(1, max(E[r][2q-1 .. 2q+2]) - 1). U = u + kappa
MagSgn                 m = U - e_k[n], v = bits | (e_1[n] << m), mu = (v >> 1) + 1,
                       sign = v & 1
DECODE on magnitude    a quad with rho not zero and U above 16, or a cleanup-significant
                       sample with mu of 2^(15-p) or more. A u of 16 or more already gives U
                       above 16, so the u field saturates at 31.
=====================  =======================================================================

The dispatcher starts after reset as if decoder 3 had been served last, so
the first block goes to decoder 0. Within a decoder the halves alternate,
starting with half 0.

2.7 Parameter
-------------

PREFETCH_DEPTH sets the depth of every stream FIFO. With the credit for a
word returned when the consumer takes it, a stream of depth D sustains at
most D/5 words per cycle. The setting and its reason are in the trial
synthesis record. At the setting of 4 the MagSgn stream sustains 0.8 words
per cycle, about 12.8 bits per sample. A denser region of a legal block is
decoded correctly at a lower rate, and the testbench reports the cycles of
its slowest dense block. Such a block, sent to an idle decoder, must still
finish within two block periods (1,024 cycles) of its last payload word.

2.8 Quad context loop
---------------------

The VLC decoder decodes one quad per cycle, and the context of a quad
depends on the rho of the quad to its left, which the same cycle decodes.
The loop therefore closes in one cycle and cannot be pipelined. It is built
so that the left quad's rho selects late. The CxtVLC table is looked up
once for every context that the left quad can give: eight in line pair 0,
where the context depends only on the left quad, and two in the other line
pairs, where only its middle bit does. Each look-up takes the codeword
window, the row above and the current MEL symbol, which are known at the
start of the cycle, so that the entry for context 0 already says whether a
codeword is read. The rho of the left quad then selects one entry, whose
codeword length shifts the bit buffer, whose rho is the next quad's left
rho, and which decides whether the MEL reader advances. A pair's U-VLC
bits stay out of the loop: the second quad of a pair leaves them in the
buffer, their length is decoded during the next cycle, and the next pair's
first quad reads its window past them from a registered offset and drops
them with its own codeword.

The selected rho leaves the loop at the next quad's left rho, the
exponent and U-VLC registers and the MEL reader. The context unit takes it
into a register and writes it into its row registers and the ring one
cycle after the quad. The row above the next quad never needs that write.
Quad x writes columns 2x and 2x+1, while quad x+1 reads columns 2x+1 to
2x+4 of the row above, which the current row has not yet reached. At the
end of a row the next quad reads columns -1 to 2 of the row just
finished, which quads 0 and 1 wrote at least twelve cycles before. A ring
entry is pushed once in 32 quads, so the delayed push cannot meet a full
ring that the advance did not already see. The loop carries no clock skew
of its own. Useful skew, where the flow adds any, stays
within the partition's skew budget of section 8.

3 Top units
===========

3.1 Dispatcher
--------------

The dispatcher takes one word per cycle, header included. For each header it
picks a decoder that has a free segment-memory half, round-robin from the
decoder after the last one served, and writes the payload through port 0 of
that decoder's segment SRAM at ``{half, word}``. When the SRAM has
registered the last payload word it sends the descriptor, and it marks the
half busy until the decoder's ``block_release``. Because four decoders each
need a block every 512 cycles, full throughput needs segments that average
fewer than 128 words including the header. The checks of interface section
3.4 are made here.

3.2 Output merger
-----------------

The merger keeps a buffer of two beats for each decoder and drives each
decoder's ``out_ready`` from a flip-flop. A decoder fills a beat every four
cycles, so with four decoders and ``coef_ready`` high a beat can leave in
every cycle. Beats are taken round-robin from decoders with a full beat. The
``coef_*`` outputs come from flip-flops placed beside the pins.

3.3 BIST and register block
---------------------------

The sequencer in the west region broadcasts March operations over a bus
that runs the length of the strip, with one register stage in each collar.
Each collar drives its SRAM through a 2:1 mux in front of every input pin.
Read data is checked where it is captured. Each SRAM port has a checker of
its own in the SRAM wrapper, a compare and a 32-bit MISR beside that port's
capture flops: port 0 of a segment SRAM in the north margin, port 0 of a
coefficient SRAM in the south margin, and both port 1 checkers in the gap.
The collar sends each checker the clear, the read strobe and the expected
data bit, so no read-data bus crosses a column or a channel for test alone.
Only the March bus, the pass flags and two signature read-back lanes
travel. Each lane is one byte wide and passes every checker of one SRAM
kind, the segment SRAMs' along the north margin and the coefficient SRAMs'
along the south margin, turning into the gap at each column for the port 1
checkers. The register block selects a checker and a byte, and reads a
signature in four steps. The two ports of a SRAM keep separate signatures, because a cell
fault reads the same on both ports in one cycle and would cancel in a
combined signature. All eight SRAMs run in parallel.

The start crosses from ``clk_reg`` as a four-phase request and
acknowledge, each through a two-stage synchronizer. The core starts a check
for every request that is high and has been seen low since its last answer
or since core reset ended, whatever the sequencer was doing when the
request rose. A request that is already high when core reset ends has not
been seen low, so it is answered as refused and never starts a run. For
each check the sequencer first holds ``seg_ready`` low, waits until the
idle flags have seen the hold, and only then decides, so a segment word
taken in the same cycle as the request makes the array busy and the
request is refused.

4 Clocks, resets and modes
==========================

Two clocks enter at the west edge. The port name is also the SDC clock name
in every mode, as the following table gives.

=========  ===========  ========  ============================================
Clock      func, bist   shift     Drives
=========  ===========  ========  ============================================
clk_core   12.0 ns      50.0 ns   partitions, dispatcher, merger, BIST, SRAMs
clk_reg    40.0 ns      50.0 ns   register block
=========  ===========  ========  ============================================

``clk_reg`` is asynchronous to ``clk_core``. Setup uncertainty is 3% of each
clock's period in each mode and hold uncertainty is 50 ps. Timing is signed
off at ss_100C_1v60 and ff_n40C_1v95 with 5% OCV, and power at tt_025C_1v80.
Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer at the top (``mullion_reset_sync``). In
``test_mode`` the synchronizers are bypassed.

The release of the core reset is a timed path across the whole strip, so
it is distributed through one register stage (``mullion_reset_stage``) for
each partition and one for the top's own core logic. The stage of
partition N is clocked from slice N's tap and placed by the partition's
``rst_core_n`` pin. The top's stage stands in the middle of the strip, so
that its buffered fan-out reaches at most half the strip's length. Every
stage is cleared asynchronously by the synchronizer's output after its
test-mode bypass, which is the ``rst_core_n`` pin in ``test_mode``, so
assertion stays asynchronous and no shifted value can clear a stage, and all five
release at the same edge, one cycle after the synchronizer. Each stage is
followed by a mux that selects the ``rst_core_n`` pin in ``test_mode``,
because a stage is itself a scan flop, and a 0 shifted through it would
otherwise clear a partition's chains in mid-shift. The release cycle is
given in the Mullion-T1 Interface Specification, section 7.

Three modes are signed off, each held by case analysis as follows.

======  ================  ===========================================  ==============================
Mode    Levels            Case analysis                                Timed
======  ================  ===========================================  ==============================
func    top, partition    test_mode 0, test_se 0, BIST select 0        decoding paths, register port
bist    top               test_mode 0, test_se 0, BIST select 1        BIST paths to every SRAM pin
shift   top, partition    test_mode 1, test_se 1                       scan chains at 20 MHz
======  ================  ===========================================  ==============================

The partition holds no BIST logic and is idle in bist mode, so its own
sign-off has func and shift only. The flat timing of the strip covers it in
bist mode.

5 Memories
==========

All eight macros are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um),
each behind ``mullion_sram``. Their use is given below.

==========  ===================  ======================  =========================
Memory      Port 0 (RW)          Port 1 (R)              Words
==========  ===================  ======================  =========================
segmem N    dispatcher writes    decoder N fetch reads   half h: 256h to 256h+255
coefmem N   decoder N unpacker   decoder N refinement    row r, pair c at 16r+c
==========  ===================  ======================  =========================

The SRAM drives read data after the falling edge of its clock, so each read
leaves half a cycle to its capture flop. The capture flops of both ports
are therefore in the wrapper, placed beside the data-out pins and clocked
from the same tap as the SRAM. The data-out pins allow only 27.6 fF, which a
route of about 300 um already exceeds, so no data-out net leaves the SRAM's
side. Each BIST mux, and the chip-select gate that deselects both ports
while ``test_se`` is high, sits on the input side and takes from the
full-cycle address path. Section 9 derives both paths.

6 Scan and clock gating
=======================

All flip-flops are mux-D scan flops. Clock gates are sky130_fd_sc_hd__sdlclkp
cells behind ``mullion_clock_gate``, with the test enable on ``test_se``.
There are ten chains of at most 2,200 flops, assigned as follows.

=======  ==========================================  ========================
Chains   Flops                                       Pins
=======  ==========================================  ========================
0, 1     u_dec0                                      scan_in[1:0], scan_out[1:0]
2, 3     u_dec1                                      scan_in[3:2], scan_out[3:2]
4, 5     u_dec2                                      scan_in[5:4], scan_out[5:4]
6, 7     u_dec3                                      scan_in[7:6], scan_out[7:6]
8        top: clk_reg flops, then west core flops    scan_in[8], scan_out[8]
9        top: east core flops                        scan_in[9], scan_out[9]
=======  ==========================================  ========================

No chain passes from one partition to another. The top chains are stitched
by location, with a lock-up latch wherever a chain changes clock or trunk
branch. A partition therefore holds at most 4,400 flops, and so does the
top.

7 Floorplan
===========

The strip is about 5:1. Each decoder forms a slice with its two SRAMs, and
the slices run west to east in decoder order.

::

   north edge             seg_* pins (west half)
  +------+----------+--+--------+--+----------+--+--------+--   --+--------+
  | west | segmem0  |  |        |  | segmem1  |  |        |       |        |
  | reg  |----------|ch| u_dec0 |ch|----------|ch| u_dec1 |  ...  | u_dec3 |
  | bist | coefmem0 |  |        |  | coefmem1 |  |        |       |        |
  +------+----------+--+--------+--+----------+--+--------+--   --+--------+
   south edge                          coef_* pins (east half)

Each SRAM column holds segmem N, placed MX, in the north and coefmem N,
placed MY, in the south, with a gap of 73.36 um that holds the port 1
capture flops. Port 0 capture flops stand in the margins, by the port 0
data pins. Before global placement every capture flop is put in the
nearest free row outside its pin's edge and fixed there, because left to
the placer some landed across the macro from their pins, with their clock
buffers. Decoder N sits east of its column. Every channel between hard
objects is 40 to 80 um wide. The north margin carries the dispatcher's
write bus and the descriptors, and the dispatcher sits in it near the
segment pins. The south margin carries the merger's collection bus and the
coefficient SRAMs' write data. The merger is placed by its data flow: its
output registers stand in a row beside the coefficient pins, which are
spread over the east half in the order of those registers, and its lanes
stand between the partitions' ``out_`` pins and the output. Apart from
the clock trunk, no signal net crosses an SRAM or a partition, since met5
over them runs east and west only and the global router counts every
layer over a block as full (R40). The west region holds clock entry,
reset synchronizers, the register block, the BIST sequencer and the test pins. The east edge has
no pins. Partition pins face what they connect to: memory pins on the west
edge, ``block_`` pins on the north part and ``out_`` pins on the south part.
Partitions route on met1 to met4, and the top up to met5.

Two nets cross the strip by design rather than by estimate. The test-mode
reset, which the stages' shared gate carries from the rst_core_n pin to
all five reset stages, runs along the south margin level with that pin,
with a buffer below each stage and one spur up each channel; at the
stages' own height it would have to pass round every partition (R36).
Each partition input on the north and south edges is driven by a buffer
at the top just outside the edge, so that the long run from the
dispatcher or the merger ends on a standard cell's gate, where the
router's diodes stand beside it, and not on the partition's pin, whose
diodes the router placed round the partition's outline (R37).

Inside the partition, each output pin is driven by its own port buffer,
which is put on the free site nearest the pin and fixed before global
placement. The partition's part of an output net is then a stub of a few
microns, joined to its driver on met1 or met2, and the long wire belongs to
the top. The top's antenna check and repair read only the partition's
abstract, which shows neither the metal inside it nor its drivers, so they
see the whole of such a net only when the inner part is that short.

8 Clock tree and power grid
===========================

``clk_core`` enters at the middle of the west edge. The top's tree is a
trunk on met5 and met4 from the pin to the middle of the strip, then to the
middle of each half, then to a tap in each slice, with few and strong
stages on wide, spaced wires, balanced by script. A tap drives the
partition's clock port, both SRAM clock pins, the capture flops and the
local top flops. Trunk buffers stand in the channels. ``clk_reg`` drives
only the west region, through a tree of its own within the kit's clock-pin
slew.

Below a tap, each SRAM clock pin has a buffer beside it, the clock gates of
a margin or gap are driven in groups of at most six within 300 um, and a
group of registers or gates whose centre lies more than 300 um from the tap
gets a buffer at that centre. Each trunk net runs straight on met5 in a
band between two of the grid's straps, over the partitions and the column
gaps, on guides that the flow writes for it after global routing. The
global router would have taken it round the partitions on met3 and met4,
because it counts every layer over a block as full, met5 too (R40).
Routed round them, the trunk brought the partitions' clock pins 0.26 ns
apart and the strip's insertion to 6.048 ns at ss (R49); on met5 the pins
arrive within 0.08 ns and the insertion is 4.880 ns (R50).

The budgets below are measured flat, through both levels, at
ss_100C_1v60 and ff_n40C_1v95. Skew is the spread of propagated clock
arrival with extracted parasitics and without derate, as a tree's skew is
customarily given. The 5% OCV applies in every timing check instead, and
the flat script also reports the derated spread.

=====================================  ================  =================  ===================
Budget                                 Top               Partition          Total
=====================================  ================  =================  ===================
insertion delay at ss_100C_1v60        3.2 ns to every   2.4 ns to its      6.0 ns, 5.6 ns
                                       partition pin     latest register    planned
skew at registers and SRAM clock pins  partition pins    0.3 ns, useful     0.7 ns at ss and ff
                                       within 0.1 ns     skew included
static IR drop, share of the supply    2.0%              1.0%               3.0% per rail
=====================================  ================  =================  ===================

The top's own sinks (its registers and the SRAM clock pins) are balanced
to arrive between the partitions' earliest and latest register arrival,
never after the latest. The split follows the first full pass (R21), in
which the trunk reached the partition pins at about 3.55 ns and the stock
partition tree reached its latest register at 2.62 ns with 0.665 ns of
skew (R12). The partition's tree is therefore made shorter, not only
balanced: its clock pin is at the middle of its west edge, the root is
strong, the levels are few, and each clock gate is cloned and placed by its
sinks, so that a gated branch carries no extra long wire and gated and free
sinks arrive together. The sub-budgets aim at a nominal spread of about
0.4 ns. The 0.7 ns applies to the nominal spread only, and the derated
spread, which adds 5% of the unshared clock path on each side, is a
reported figure, covered by the OCV in every timing check. The trunk's
change is judged at the clock-tree stage of the top. If it stays above
3.2 ns, the partition's tree takes what is left of the 5.6 ns.

Measured on the routed strip of R28 (flat, ss_100C_1v60): the trunk
reaches u_dec0's clock pin at 3.157 ns (2.251 ns on placement estimates
at the tree stage), within its 3.2 ns. The partition's port registers
arrive at 2.401 ns on average behind its pin and the latest at 2.561 ns,
with 0.249 ns of skew over all its registers and no useful skew. The
top's own sinks arrive from 4.760 to 7.063 ns, up to 1.26 ns after the
partitions' latest register at 5.805 ns, against the rule above: the
merger's gated branches and the SRAM collars, balanced on placement
estimates at the tree stage, came out slower once routed. Insertion is
7.063 ns and skew 1.715 ns, against 6.0 and 0.7 ns; at ff_n40C_1v95 they
are 2.716 and 0.628 ns.

Since R31 each ECO round of the top matches its sinks again on the
extracted wires (``flow/mullion_t1/clock_match.tcl``): it aims at the
middle of the window from the earliest partition pin plus the view's
earliest clock-tree arc to the latest pin plus its latest arc, cuts the
tree stage's delay chains where sinks are late and pads with clkbuf_2
where they are early. Measured on R31 (nominal, slow corner): the
partition pins at 2.80 ns (u_dec1, u_dec3) and 3.01 ns (u_dec0, u_dec2),
0.21 ns apart against the 0.1 ns of the sub-budget above; the window 5.11
to 5.58 ns; the top's sinks from 5.24 to 5.66 ns before the second round.
Flat on R31 (sign-off parasitics): insertion 5.899 ns and skew 0.546 ns
at ss (derated 1.080 ns), 2.319 and 0.247 ns at ff.

A partition has met1 rails and met4 straps, which are its supply pins. The
top has met4 straps in the channels and the west region and met5 straps
across the whole strip, joined to the partitions' met4 pins and to the SRAM
rings. Its supply pins are the ends of its met4 straps on the north and
south edges.

9 Derived sizes and margins
===========================

9.1 Half-cycle read path
------------------------

The macro's Liberty view is typical only, so the sign-off derates it by
10%. Its clock to data-out delay after the falling edge is 0.38 to 0.53 ns
in that view, or at most 0.58 ns derated. From the falling edge at 6.0 ns
the capture flop then has 6.0 - 0.58 - 0.36 (uncertainty) - 0.15 (setup)
= 4.9 ns for the wire and for the skew between the SRAM's clock pin and the
flop's, which share a tap. A data-out route must stay under about 150 um to
keep within the pin's 27.6 fF, so the margin is in the wire's load, not in
time.

9.2 Read round trip
-------------------

A read issued in cycle n reaches the partition's input register in cycle
n+4 (section 2.2): address register, SRAM input register, capture flop,
input register. The capture flop cannot move into the partition, because
the half-cycle path would then carry about 600 um of wire. Arbitration
between the five streams adds a wait of at most four cycles before the
issue, which counts in the prefetch depth and is stated separately.

9.3 Partition port budgets
--------------------------

The partition's port budgets are set from the top's share of each path
across the channel. An input from a capture flop has the flop's clock to
output (about 0.6 ns at ss_100C_1v60), up to 700 um of wire with two
buffers (about 1.6 ns) and the skew between tap and partition (0.3 ns), or
2.5 ns. An output to an SRAM pin has up to 700 um of wire, the collar's mux
and the chip-select gate (about 2.2 ns) and the SRAM's setup of 0.11 ns
derated, or 2.4 ns. Both are budgeted at 5.0 ns external, which leaves the
partition 12.0 - 0.36 - 5.0 = 6.64 ns for its own side and the top about
2.5 ns of reserve.

9.4 Ports and clock reference
-----------------------------

Port delays count from the mean clock arrival at the registers that serve
the port, because the neighbors take the chip's balanced clock. The
insertion delay of the tree therefore does not shorten a port path. The
coefficient outputs leave 12.0 - 0.36 - 5.4 = 6.24 ns from that arrival for
a flop's clock to output and the route to the pin, which the flops beside
the pins need less than 1.5 ns of.

9.5 Scan chains
---------------

A partition holds at most 4,400 flops, so its two chains hold at most 2,200
each. The top's own flops are limited the same way. Shift runs at 20 MHz, so
hold between flops far apart on the long clock tree is the binding check,
and lock-up latches are placed wherever a chain changes clock or trunk
branch. Outside shift the scan pins carry no data. There they are bounded
with 1 ns outside the strip, since the chains of ``u_dec2`` and ``u_dec3``
run from the west pins across most of the strip's 5.7 mm.

9.6 Partition outline
---------------------

The partition's outline is set from 50% utilization at RTL freeze and is as
tall as the SRAM column, two macros of 416.54 um with a gap of about 50 um,
so about 885 um. Its width is then twice the cell area divided by the
height. The cell area is that of the synthesis at RTL freeze (241,836
um2, 548.32 x 897.60 um), and the outline stays at that size when a later
RTL change adds cells, since the die areas of both levels are goals of
the specification. The context loop's change filled it to 50.4%. The
strip's width follows from the west region (about 250 um), four
SRAM columns of 683.1 um, eight channels of 40 to 80 um and four partition
widths. The figures of each run are in the run records.

9.7 Top margins, channels and pins
----------------------------------

Global routing of the top sets these sizes, because the macros and the
partitions obstruct met1 to met4 and met5 runs east and west only, so no
wire can cross a column or a partition from north to south. With the
margins of about 75 and 105 um the margins' buses did not fit and were
sent across the hard objects. Margins of 150 um hold them. Each channel
carries, upright, the partition's descriptor and sample buses and the
coefficient SRAM's write data. Until the BIST checkers moved beside the
capture flops, it also carried the port 0 read data of both SRAMs to the
collar in the gap, about 64 wires, and global routing overflowed where
they crossed a coefficient SRAM (R21). At 60 um the channels overflowed, so they are 78 um, within the
limit of 80 um. The 154 coefficient pins and the 35 segment pins stand 5.52 um
(12 met2 tracks) apart, because packed at the minimum distance they
overflowed the GCells above them.

The gaps between the SRAMs of a column carry, east and west, the collars'
logic and the port 1 read data on their way to the channels. At 59.56 um
they ran out of horizontal capacity, and the router sent about 60 nets
across the SRAMs instead. The top's gap is therefore 73.36 um, the next
height that keeps the SRAMs' top edges 0.8 um above a multiple of 6.9 um
within the 80 um limit. The partition keeps the outline that follows from
the 59.56 um column and stands 4.4 um clear of the column at each end. The
die is then 5,727.00 x 1,218.56 um (4.70:1).
