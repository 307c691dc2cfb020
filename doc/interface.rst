.. ============================================================================
.. interface.rst
.. Ports, formats, registers and reset behaviour
.. ============================================================================

=====================================
Mullion-T1 Interface Specification
=====================================

1 Overview
==========

Mullion-T1 decodes HTJ2K code-blocks of 32x32 samples. Segments arrive from
the packet parser on a 32-bit valid/ready stream at the north edge, and
decoded samples leave on a 128-bit valid/ready stream at the south edge. A
register port on its own clock starts the memory BIST and reads status.
Every port is sampled or driven on the rising edge of its clock, and every
output is driven from a flip-flop.

The decoding itself follows ITU-T T.814 | ISO/IEC 15444-15 (High-throughput
JPEG 2000), clause 7 (HT block decoding), for code-blocks of 32x32 samples
with the cleanup pass and up to one SigProp and one MagRef pass.

2 Top ports
===========

The ports of ``mullion_t1`` are listed below. Budgets are in section 9.

=================  =====  =====  ========  ==========================================
Port               Dir    Width  Clock     Function
=================  =====  =====  ========  ==========================================
clk_core           in     1      --        core clock, 83.3 MHz
clk_reg            in     1      --        register clock, asynchronous, at most
                                           25 MHz, any ratio to clk_core
rst_core_n         in     1      async     core reset, active low
rst_reg_n          in     1      async     register reset, active low
seg_valid          in     1      clk_core  segment word valid
seg_data           in     32     clk_core  segment word
seg_last           in     1      clk_core  last word of a segment
seg_ready          out    1      clk_core  segment word accepted when high
coef_valid         out    1      clk_core  sample beat valid
coef_data          out    128    clk_core  eight samples of one patch
coef_tag           out    24     clk_core  position of the patch
coef_ready         in     1      clk_core  beat accepted when high
reg_req            in     1      clk_reg   register access request
reg_we             in     1      clk_reg   write when high
reg_addr           in     8      clk_reg   register address
reg_wdata          in     32     clk_reg   write data
reg_ack            out    1      clk_reg   access acknowledge
reg_rdata          out    32     clk_reg   read data, valid while reg_ack is high
test_mode          in     1      static    scan test mode
test_se            in     1      clk_core  scan shift enable
scan_in            in     10     clk_core  scan chain inputs
scan_out           out    10     clk_core  scan chain outputs
=================  =====  =====  ========  ==========================================

In functional use ``test_mode`` and ``test_se`` are held low.

3 Segment input
===============

3.1 Handshake
-------------

A word is transferred on a rising edge of ``clk_core`` at which both
``seg_valid`` and ``seg_ready`` are high. ``seg_ready`` can fall in any cycle,
and the word offered in that cycle is not taken. The parser may hold a word
or withdraw it while ``seg_ready`` is low. ``seg_ready`` is low while core
reset is asserted and until the core logic leaves reset (section 7), while the memory BIST runs, and while no segment-memory half is free.

3.2 Segment format
------------------

A segment is one header word followed by its payload words. ``seg_last`` is
high on the final word of the segment, which is the header itself for a
segment without payload. The dispatcher accepts the next header in the cycle
after ``seg_last``. The header fields are given in the following table.

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
10:0     LCUP      cleanup segment length in bytes
21:11    LREF      refinement segment length in bytes (SigProp and MagRef)
25:22    PLANES    bit-plane p of the cleanup pass's least significant bit
27:26    PASSES    coding passes: 0 none, 1 cleanup, 2 plus SigProp, 3 plus MagRef
31:28    --        reserved, ignored
=======  ========  ============================================================

Payload word w holds segment bytes 4w to 4w+3, with byte 4w+i in bits
8i+7 to 8i. The cleanup segment occupies bytes 0 to LCUP-1 and the
refinement segment follows it at byte LCUP.

3.3 Block numbers
-----------------

Each accepted header receives a 17-bit block number, which counts headers
from 0 after core reset and wraps at 2^17. The block number is carried in
every beat's tag.

3.4 Malformed segments
----------------------

The dispatcher checks each segment and sets a sticky flag in the ERROR
register (section 7) for each fault below. A block's flags are set before
its last beat is taken and show in ERROR two clk_reg cycles later. A
malformed segment still yields exactly 1,024 samples in 128 beats with
correct tags, and never disturbs another block. The values of its samples
are not specified.

============  ============================================================================
Flag          Condition and action
============  ============================================================================
OVERLONG      more than 256 payload words. Words beyond 256 are accepted and dropped.
CLAMPED       LCUP+LREF > 1024. LCUP is cut to 1024 and LREF to 1024-LCUP.
SHORT         fewer payload bytes than LCUP+LREF after clamping. Every word of the
              half beyond the last payload word reads as zero to the decoder.
DECODE n      decoder n found a malformed block (section 3.5).
============  ============================================================================

A segment without payload and with LCUP+LREF of 0 is legal.

3.5 Decoder checks
------------------

Decoder n sets DECODE n for a block with PASSES of 1 to 3 in which any of
the following holds. With PASSES of 0 the block reads no byte and yields
1,024 zero samples.

* LCUP is below 2, or the suffix length Scup from the last two cleanup bytes
  is below 2 or above LCUP.
* PASSES is 2 or 3 while PLANES is 0.
* A sample's magnitude exponent exceeds the 15 bits of the output.

The values of a block with a DECODE error are not specified.

4 Coefficient output
====================

4.1 Handshake
-------------

A beat is transferred on a rising edge of ``clk_core`` at which both
``coef_valid`` and ``coef_ready`` are high. ``coef_valid`` stays high, and
``coef_data`` and ``coef_tag`` stay stable, until the beat is taken.
``coef_valid`` is low during core reset.

4.2 Beat and tag
----------------

A beat is a patch of two columns by four rows of one code-block. The patch
and the position of each sample are given in the following table.

==============  ==========================================================
Field           Meaning
==============  ==========================================================
coef_tag 23:7   block number
coef_tag 6:4    stripe s (rows 4s to 4s+3)
coef_tag 3:0    column pair c (columns 2c and 2c+1)
coef_data       sample of row 4s+i, column 2c+j in bits 32i+16j+15 to 32i+16j
==============  ==========================================================

Within a block, beats leave in scan order: stripe 0 to 7, and within a
stripe column pair 0 to 15. The order between blocks is free, and beats of
different blocks may interleave.

4.3 Sample format
-----------------

A sample is a 16-bit two's complement number whose least significant bit is
bit-plane 0 of the subband. For a sample whose cleanup magnitude is mu,
whose refinement bit is r and whose sign is s, with p the block's PLANES:

==================================  ===================================
Case                                Sample
==================================  ===================================
significant in cleanup              (-1)^s * (mu * 2^p + r * 2^(p-1))
significant in SigProp              (-1)^s * 2^(p-1)
insignificant                       0
==================================  ===================================

The refinement bit r is 0 for a block of one pass and for a sample that the
MagRef pass does not reach. No reconstruction offset is added. Examples with
mu = 5 and p = 3: a cleanup-only block gives 40, a block whose MagRef bit is
1 gives 44, and a sample that SigProp makes significant with a negative sign
gives -4. A magnitude of 2^15 or more is a DECODE error.

5 Register port
===============

5.1 Handshake
-------------

The register port is synchronous to ``clk_reg`` and uses a four-phase
handshake. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable. The register block performs the access once, raises
``reg_ack`` with ``reg_rdata`` and holds both until ``reg_req`` falls. It then
lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low.
``reg_ack`` stays low while register reset is asserted and for the two cycles
of the reset synchronizer after it ends, so no access is accepted then.
Accesses are served during core reset.

5.2 Register map
----------------

Addresses are word addresses. Unmapped addresses read zero and ignore
writes, and are acknowledged like any other.

=======  ============  ====  ========================================================
Address  Name          Type  Content
=======  ============  ====  ========================================================
0x00     ID            RO    0x4D543101
0x01     CONTROL       WO    bit 0 START: writing 1 requests a BIST run. Reads zero.
0x02     STATUS        RO    bit 0 DONE, bit 1 PASS, bit 2 REFUSED, bit 3 BUSY,
                             bit 4 CORE_RESET
0x03     ERROR         RO    bit 0 OVERLONG, bit 1 CLAMPED, bit 2 SHORT,
                             bits 7:4 DECODE for decoders 3 to 0
0x04     BIST_PASS     RO    bit n: both ports of SRAM n passed. Zero while DONE is
                             clear.
0x08+n   SIGNATURE0 n  RO    MISR of port 0 of SRAM n. Zero while DONE is clear.
0x10+n   SIGNATURE1 n  RO    MISR of port 1 of SRAM n. Zero while DONE is clear.
=======  ============  ====  ========================================================

SRAM numbers are 0 to 3 for the segment SRAMs of decoders 0 to 3 and 4 to 7
for their coefficient SRAMs.

STATUS bits have the following meaning.

==========  ================================================================
Bit         Meaning
==========  ================================================================
DONE        the last accepted run completed. Cleared by a START write that
            is accepted, and by every core reset.
PASS        DONE and all eight SRAMs passed.
REFUSED     the last START was refused. Cleared by a START write that is
            accepted.
BUSY        a START has been accepted and its handshake with the core is not
            finished.
CORE_RESET  the core is in reset. Set within three clk_reg cycles after
            ``rst_core_n`` is asserted, however short the pulse, and cleared
            at most six clk_reg cycles after the core logic leaves reset. A
            read may show it with the DONE and PASS of a run that ended
            before the reset, and the next read shows DONE clear.
==========  ================================================================

ERROR bits are sticky and are cleared by core reset alone.

5.3 BIST start and its outcomes
-------------------------------

A START write is refused at once (REFUSED set, DONE unchanged) while BUSY or
CORE_RESET is set. Otherwise it is accepted: DONE and REFUSED are cleared,
BUSY is set and a request goes to the core domain. The core answers each
request once, with one of the outcomes below, and BUSY then clears.

============================================  ===============================
Core state when the request arrives           Outcome
============================================  ===============================
idle: no segment in progress, both halves of  run, then DONE set with the
every decoder free, merger empty              pass flags and signatures
busy decoding                                 REFUSED
already high when core reset ends             REFUSED
core reset during the run                     REFUSED
core reset after the run, before BUSY clears  REFUSED, or DONE with the pass
                                              flags, which the core reset
                                              then clears
============================================  ===============================

While a run is in progress ``seg_ready`` is low. A register reset during a
run stops the run and ``seg_ready`` rises within 20 core cycles. The result
of the run is not reported.

6 Memory BIST
=============

6.1 Algorithm
-------------

All eight SRAMs run March C- at once on port 0, with port 1 reading the same
address in the same cycle as every port-0 read. The elements are given in
the following table. Data 0 is 0x00000000 and data 1 is 0xFFFFFFFF.

=======  =========  =================
Element  Order      Operations
=======  =========  =================
M0       up         w0
M1       up         r0, w1
M2       up         r1, w0
M3       down       r0, w1
M4       down       r1, w0
M5       up         r0
=======  =========  =================

6.2 Result
----------

A SRAM passes when every read of both ports returns the expected data.
Each port has its own checker, which compares the port's read data with the
expected data and folds it into a 32-bit MISR that is cleared at the start
of a run. At each read operation, with d the port's read data:

    misr = (misr << 1) ^ (misr[31] ? 0x04C11DB7 : 0) ^ d

The two ports' signatures are kept apart, because a cell fault reads the
same on both ports in one cycle and would cancel in a combined signature.
A fault-free SRAM gives equal signatures on both ports, whose value is in
the test note. A run takes about 5,200 core cycles, within the
specification's 12,000.

7 Reset behaviour
=================

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. The core reset then passes one distribution
stage, so every core register, in the top and in all four decoders, leaves
reset at the same edge, the third rising edge of ``clk_core`` at which
``rst_core_n`` is seen high. The register reset leaves at the second rising
edge of ``clk_reg``. In ``test_mode`` the reset pins reach the registers
directly.

=============  ==============================================================
Event          Effect
=============  ==============================================================
core reset     Every block in flight and every partial segment is discarded.
               ``seg_ready`` and ``coef_valid`` are low. Block numbers restart
               at 0. A BIST run stops. ERROR clears. The register block keeps
               running, sets CORE_RESET and clears DONE.
register       The register port does not acknowledge. CONTROL and STATUS
reset          clear. Decoding continues. A BIST run in progress stops.
=============  ==============================================================

After core reset the dispatcher expects a header. The parser must abandon
any segment it was sending and resume with a header. A word that the parser
holds valid across the reset is taken as a header.

Checker results are not reset. They are cleared at the start of a run and
are read as zero while DONE is clear.

8 Orders where requests meet
============================

The outcome wherever two requests can meet on one resource is given below.

======================================  ============================================
Requests                                Outcome
======================================  ============================================
two segments for one decoder            each uses its own half, which is the top
                                        address bit of every access of the block
dispatcher write and decoder read of    never in one half: a half is written only
one segment SRAM                        while free, and released after the block's
                                        last sample left the refinement
unpacker write and refinement read of   the unpacker writes word w of block k+1
one coefficient SRAM                    only after the refinement has read word w
                                        of block k, and never in the cycle in which
                                        that word is read
BIST port 0 and port 1                  read the same address together, never a
                                        write and a read of one address
BIST start while decoding               refused
segment while BIST runs                 held off by ``seg_ready`` low
register access during core reset       served
beats of different decoders             round-robin among decoders with a full beat
======================================  ============================================

A decoder reads port 1 of its segment SRAM for the fetch unit and port 1 of
its coefficient SRAM for the refinement. Either read reaches the decoder's
input register at most four core cycles after the cycle in which it is
issued, with the stages given in the Mullion-T1 Design Specification,
section 2.2. Arbitration among the fetch unit's five streams may delay a
segment read before its issue, and that wait is bounded separately
(section 9.2 of the same document). The refinement is the only reader of
the coefficient SRAM's port 1, so a coefficient read waits for no other
request.

9 Port budgets
==============

Port delays count from the mean clock arrival at the registers that serve
the port, because both neighbors take the chip's balanced clock. Minimum
delays are 0 ns. Every input is driven by sky130_fd_sc_hd__buf_4, and every
output is loaded with 10 fF.

======================  =============  ========  ===========  =============
Ports                   Modes          Clock     Input (ns)   Output (ns)
======================  =============  ========  ===========  =============
seg_*                   func, bist     clk_core  4.8          4.8
coef_*                  func, bist     clk_core  5.4          5.4
reg_*                   func, bist     clk_reg   22.0         22.0
scan_in, scan_out       shift          clk_core  20.0         20.0
scan_in, scan_out       func, bist     clk_core  1.0          1.0
rst_core_n, rst_reg_n   all            async     --           --
======================  =============  ========  ===========  =============

Outside shift the scan pins carry no data, and they are only bounded.
``scan_in[8]`` starts a chain of clk_reg flops and is timed on clk_reg.
