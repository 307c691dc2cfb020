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

2.6 Parameter
-------------

PREFETCH_DEPTH sets the depth of every stream FIFO. With the credit for a
word returned when the consumer takes it, a stream of depth D sustains at
most D/5 words per cycle. The setting and its reason are in the trial
synthesis record.
