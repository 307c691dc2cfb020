.. ============================================================================
.. r6_handover.rst
.. Refinement stream hand-over at block boundaries
.. ============================================================================

=====================================
R6 Refinement Stream Hand-over
=====================================

R4 found every lost beat slot of the workload at a decoder's hand-over from
a three-pass block to a block with refinement. The MagRef reader released
its stream only when the block's last patch was refined, so the next
block's MagRef words could not be fetched before that cycle, and the
SigProp prefetch waited behind words of the finished block.

The refinement now keeps at least 32 MagRef bits in hand once it enters the
last four patches of a block (a patch uses at most eight), and moves the
stream to the next block at that point. The buffer between the coefficient
reads and the output grew from 20 to 28 words to cover the longer lead.

``signoff run signoff/mullion_t1.toml --only design,bench`` on commit
b6ac1ff gave the figures below.

=========================  ===========  ===========
Figure                     R4 aadc5b8   R6 b6ac1ff
=========================  ===========  ===========
samples_per_cycle          7.981        7.997
workload cycles            10,851       10,828
dense_block_cycles         740          739
bench items                15 of 15     16 of 16
=========================  ===========  ===========

The longer buffer costs flops: the partition's synthesis at b6ac1ff gives
4,409 scan flops, nine more than two chains of 2,200 hold (R1), and its
placed WNS is -0.24 ns (TNS -1.61 ns) against -0.19 ns before.

The target of 8.0 is still missed by 0.04%, which is about four beat slots
in the window. Where they are lost was not traced in this run.
