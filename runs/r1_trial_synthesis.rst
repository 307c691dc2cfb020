.. ============================================================================
.. r1_trial_synthesis.rst
.. Trial synthesis and the prefetch depth
.. ============================================================================

================================
R1 Trial Synthesis and Sizing
================================

Both levels were synthesized at full size by ``make synth-dec synth-top``
(commit 4feff87, repeated on aadc5b8 after the fetch unit's loop variables
were split), with flip-flops mapped to their scan twins and ABC mapping for
delay at ss_100C_1v60.

The counts are given below against the plan.

=====================  ========  ==========  ==========  ===========  ===============
Level, commit          Cells     Plan        Ceiling     Scan flops   Clock gates
=====================  ========  ==========  ==========  ===========  ===============
mullion_dec, aadc5b8   30,306    17,000      34,000      4,265        60
mullion_dec, b6ac1ff   30,975    17,000      34,000      4,409        64
mullion_t1, aadc5b8    9,969     12,000      24,000      2,715        57
=====================  ========  ==========  ==========  ===========  ===============

The b6ac1ff row comes from the test command's run of that commit, after
the refinement buffer grew from 20 to 28 words (R6). Its 4,409 flops
exceed the 4,400 that two chains of 2,200 allow by nine, which is a miss
to be recovered in the back end's buffers.

The partition is 1.8 times its planned size. By unit, from a synthesis of
each on its own, the fetch unit is about 6,150 cells (its five streams about
720 each), the VLC decoder 5,750 with 3,100 in the CxtVLC table, the MEL
decoder 1,280, and the back end the rest. The flop count is 4,265 of the
4,400 that two chains of 2,200 allow.

PREFETCH_DEPTH stays at 4. It is the floor for throughput (a stream of
depth D sustains D/5 words per cycle, and 0.8 words per cycle covers 12.8
MagSgn bits per sample), so the parameter cannot bring the partition
nearer 17,000 cells without cutting the rate. A larger depth only adds:
a depth of 8 adds four 32-bit words to each of five FIFOs, 640 flops,
and 4,265 + 640 exceeds the flop limit. Depth 8 was not synthesized. The excess
is therefore listed as a miss of the estimate and not as a limit: the
locked ceiling of 34,000 cells holds, with 11% to spare.

The mapping for delay (``-noabc`` style, no full-adder extraction) gave
+2.93 ns of slack before placement against -2.23 ns with the default
script, for 25% more cells and 3% more area.

What was not checked: equivalence of the synthesized netlist with the RTL,
and the size after scan stitching and the clock tree.
