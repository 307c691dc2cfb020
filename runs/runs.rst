.. ============================================================================
.. runs.rst
.. Table of implementation and verification runs
.. ============================================================================

=====================
Mullion-T1 Run Table
=====================

Each row is one run that decided something. Slack is at ss_100C_1v60 with
5% OCV and the setup uncertainty, and hold at ff_n40C_1v95, with ideal
clocks before the tree and propagated clocks from the tree on. The flow's
own figures use estimated wires up to global routing, the platform's
nominal extraction once routed up to R13, and from R14 on the kit's
maximum and minimum extraction, as the sign-off does. Rows of the stage sign-off are the sign-off
command's, with its slow corner at maximum RC. Area is the standard-cell
area of the stage. DRC is the detailed router's count, or the kit's deck
in a sign-off row. A dash means the stage did not produce the figure.

=====  =======  ===========  ===========  =======  =======  ========  ========  =====  ============  ==================================
Run    Commit   Level        Stage        WNS ns   TNS ns   Hold ns   Overflow  DRC    Area um2      Record
=====  =======  ===========  ===========  =======  =======  ========  ========  =====  ============  ==================================
R1     4feff87  mullion_dec  synthesis    --       --       --        --        --     238,555       trial synthesis and sizing
R1     4feff87  mullion_t1   synthesis    --       --       --        --        --     109,000 est.  trial synthesis and sizing
R2     aadc5b8  mullion_dec  placement    -0.19    -1.67    +0.05     --        --     261,836       partition placement
R3     aadc5b8  mullion_t1   placement    +1.67    0        +0.05     --        --     4,453,992     top placement (with macros)
R4     aadc5b8  mullion_t1   RTL bench    --       --       --        --        --     --            bench figures and throughput
R5     2ce9fc1  mullion_t1   RTL mutants  --       --       --        --        --     --            RTL as the sign-off reads it
R6     b6ac1ff  mullion_t1   RTL bench    --       --       --        --        --     --            refinement stream hand-over
R6     b6ac1ff  mullion_dec  placement    -0.24    -1.61    +0.05     --        --     267,732       refinement stream hand-over
R7     b6ac1ff  mullion_t1   RTL mutants  --       --       --        --        --     --            mutant runs
R8     f02ffa3  mullion_t1   RTL bench    --       --       --        --        --     --            partition flops and last beat slots
R9     f02ffa3  mullion_dec  placement    -0.37    -5.44    +0.05     --        --     266,182       partition clock tree and routing
R9     f02ffa3  mullion_dec  clock tree   -0.07    -0.15    +0.09     --        --     283,164       (slack on placement estimates)
R9     f02ffa3  mullion_dec  global rte   -1.27    -79.24   +0.06     0         --     292,254       (slack on routing estimates)
R9     f02ffa3  mullion_dec  detail rte   --       --       --        --        0      --            (before the last antenna pass)
R10    ea350e9  mullion_t1   RTL bench    --       --       --        --        --     --            unpacker block end, bench cases
R11    07aad2b  mullion_t1   placement    -0.30    -0.53    -0.92     --        --     4,481,894     top placement, trunk and routing
R11    07aad2b  mullion_t1   clock tree   -0.32    -0.32    +0.06     --        --     4,499,231     (slack on placement estimates)
R11    07aad2b  mullion_t1   global rte   -2.26    -14.26   -0.12     44,496    --     4,499,231     (before repair; overflow allowed)
R11    07aad2b  mullion_t1   global rte   -1.66    --       -0.05     1,819     --     4,505,945     (margins of 150 um, before repair)
R12    ea350e9  mullion_dec  placement    -0.22    -2.08    +0.05     --        --     266,340       routed partition, whole sign-off
R12    ea350e9  mullion_dec  clock tree   +0.01    0        +0.10     --        --     284,300       (slack on placement estimates)
R12    ea350e9  mullion_dec  global rte   -0.50    -7.15    +0.10     0         --     292,040       (slack on routing estimates)
R12    ea350e9  mullion_dec  routed       -0.02    -0.04    +0.09     --        0      292,118       (flow's nominal extraction)
R12    ea350e9  mullion_dec  sign-off     -0.325   -14.49   +0.09     --        0      292,118       (whole run, slow corner max RC)
R13    ea350e9  mullion_dec  ECO, routed  +0.09    0        +0.08     --        0      292,543       ECO on sign-off parasitics
R13    ea350e9  mullion_dec  sign-off     -0.222   -2.06    +0.089    --        --     292,543       (slack, antenna, routing, LVS only)
R14    e2807b0  mullion_dec  routed       -0.32    -14.49   +0.09     --        0      292,118       partition ECO, corner extraction
R14    e2807b0  mullion_dec  sign-off     -0.190   -1.10    +0.050    --        0      292,792       (whole run after a first skew ECO)
R15    38a3eb1  mullion_dec  routed       -0.09    -0.32    +0.01     --        0      292,770       partition ECO, second skew step
R15    38a3eb1  mullion_dec  sign-off     -0.090   -0.32    +0.008    --        0      292,770       (whole run)
R17    7e743b9  mullion_dec  routed       -0.20    -1.11    +0.07     --        0      292,820       partition ECO, skew buffer drive
R17    7e743b9  mullion_dec  sign-off     -0.202   -1.12    +0.070    --        0      292,820       (whole run; one antenna net)
R16    e2807b0  mullion_t1   placement    +1.13    0        -1.00     --        --     4,491,910     top pins, channels and crossings
R16    e2807b0  mullion_t1   clock tree   +0.15    0        +0.07     --        --     4,514,332     (slack on placement estimates)
R16    e2807b0  mullion_t1   global rte   -4.12    -15.03   -0.42     1,599     --     4,514,332     (forty rounds, no repair at the top)
R16    38a3eb1  mullion_t1   global rte   --       --       --        2,049     --     4,514,332     (the same route again)
R16    38a3eb1  mullion_t1   detail rte   --       --       --        --        182    --            (64 iterations; 943 antenna nets)
R18    be8e2ce  mullion_dec  routed       -0.03    -0.03    +0.08     --        0      --            partition ECO, skew step margin
R18    be8e2ce  mullion_dec  sign-off     -0.032   -0.03    +0.077    --        0      284,758       (whole run; stale antenna row)
R19    be8e2ce  mullion_dec  ECO round 1  -0.01    -0.01    +0.10     --        0      --            partition ECO in two rounds
R19    be8e2ce  mullion_dec  routed       +0.10    0        +0.10     --        0      293,175       (after the second round)
R19    be8e2ce  mullion_dec  sign-off     +0.104   0        +0.104    --        0      285,123       (whole run: SIGNOFF PASS)
R20    be8e2ce  mullion_t1   placement    +1.67    0        -1.00     --        --     --            top capture flops and column gap
R20    be8e2ce  mullion_t1   clock tree   +0.11    0        +0.06     --        --     --            (slack on placement estimates)
R20    be8e2ce  mullion_t1   global rte   -5.10    -21.76   -0.77     3,092     --     --            (59.56 um gap, before repair)
R20    be8e2ce  mullion_t1   detail rte   --       --       --        --        1,841  --            (stopped after 24 iterations)
R20    be8e2ce  mullion_t1   global rte   -4.52    -31.62   -1.79     764       --     --            (trial with a 73.36 um gap)
R21    9626f16  mullion_dec  placement    -0.17    -3.62    +0.05     --        --     267,121       rebuild and first routed top
R21    9626f16  mullion_dec  clock tree   -0.08    -0.09    +0.09     --        --     284,977       (slack on placement estimates)
R21    9626f16  mullion_dec  global rte   -0.67    -24.02   +0.10     0         --     291,522       (slack on routing estimates)
R21    9626f16  mullion_dec  routed       -0.80    -30.65   +0.10     --        0      291,572       (corner extraction, before the ECO)
R21    9626f16  mullion_dec  sign-off     +0.115   0        +0.102    --        1      284,639       (whole run: clock slew, npc.2)
R21    8fce7ba  mullion_dec  routed       +0.12    0        +0.10     --        0      292,666       (skew drive and abutment stage)
R21    8fce7ba  mullion_dec  sign-off     +0.121   0        +0.102    --        0      284,614       (whole run: SIGNOFF PASS)
R21    9626f16  mullion_t1   placement    +1.51    0        -1.07     --        --     4,492,515     (on the partition's clock-tree views)
R21    9626f16  mullion_t1   clock tree   +0.69    0        +0.08     --        --     4,511,684     (slack on placement estimates)
R21    9626f16  mullion_t1   global rte   -3.14    -10.80   -1.13     1,717     --     4,511,684     (forty rounds; 1,600 with a hundred)
R21    9626f16  mullion_t1   detail rte   -3.39    -28.94   -0.05     --        242    4,519,882     (two routes around the diodes; extracted)
R21    63748c4  mullion_t1   sign-off     -3.388   -28.8    -4.836    --        0      4,519,882     (whole run on the route, no ECO round)
R21    63748c4  strip        flat timing  -3.388   -75.82   -4.836    --        --     --            (all three modes, both levels flat)
R22    87d0eb4  mullion_dec  placement    +0.59    0        --        --        --     261,269       specification and RTL for closure
R22    4e046d4  mullion_t1   RTL bench    --       --       --        --        --     --            (16 of 16, mutants 28/30 and 19/20)
R23    dad34f6  mullion_dec  placement    +0.32    0        +0.05     --        --     261,301       partition rebuilt, top placed and routed globally
R23    dad34f6  mullion_dec  clock tree   +0.12    0        +0.10     --        --     276,430       (built tree, slack on placement estimates)
R23    dad34f6  mullion_dec  global rte   -0.02    -0.02    +0.11     0         --     280,345       (slack on routing estimates)
R23    dad34f6  mullion_dec  routed       -0.61    -4.10    +0.10     --        0      280,418       (corner extraction, before the ECO)
R23    1a619a3  mullion_dec  ECO round 1  +0.11    0        +0.11     --        297    --            (estimated after repair; route left 297)
R23    dad34f6  mullion_t1   placement    +2.25    0        -1.02     --        --     4,485,917     (merger by data flow, checkers, reset stages)
R23    dad34f6  mullion_t1   clock tree   +0.59    0        +0.10     --        --     4,509,538     (new trunk; slack on placement estimates)
R23    dad34f6  mullion_t1   global rte   +0.12    0        -0.91     305       --     4,509,538     (before repair)
R23    dad34f6  mullion_t1   global rte   -0.31    -0.87    -0.23     409       --     4,535,917     (repaired on the routes, routed again)
R23    fef6396  mullion_t1   global rte   -0.53    -0.88    -0.12     406       --     4,535,616     (trial: trunk's wide rule on met5 only)
R24    d584820  mullion_dec  ECO round 1  +0.01    0        +0.10     --        0      280,557       ECO routes, partition sign-off, routed top
R24    d584820  mullion_dec  ECO round 2  +0.12    0        +0.10     --        0      280,582       (extracted; routed again on kept guides)
R24    fbb6cbb  mullion_dec  sign-off     +0.116   0        +0.103    --        0      272,530       (whole run: OPEN, clock-pin slew at tt)
R24    3965a41  mullion_t1   global rte   -0.42    -3.31    -1.03     366       --     4,536,688     (test pins level with the south margin)
R24    d584820  mullion_t1   global rte   -1.16    -4.33    -0.15     236       --     4,539,774     (merger's word gates cloned)
R24    d584820  mullion_t1   detail rte   --       --       --        --        0      --            (seven iterations; 91 antenna nets left)
R24    d584820  mullion_t1   routed       -2.80    -17.03   -0.10     --        0      4,546,785     (extracted, before the ECO; lane crossing)
R24    782cf10  mullion_dec  RTL bench    --       --       --        --        --     --            partition testbench, BIST faults, capture
R25    939cfd4  mullion_t1   global rte   -1.34    -1.34    -0.49     187       --     4,541,035     top through ECO and sign-off
R25    939cfd4  mullion_t1   routed       -1.52    -4.20    -0.16     --        0      4,547,228     (extracted, before the ECO)
R25    939cfd4  mullion_t1   ECO round 2  -0.19    -0.20    +0.09     --        0      --            (extracted; read-back lane bound at 40 ns)
R25    939cfd4  mullion_t1   sign-off     -0.192   --       +0.094    --        0      266,720       (whole run: FAIL, 20 checks pass, DRC and LVS clean)
R25    939cfd4  strip        flat timing  -1.231   -10.29   +0.094    --        --     --            (all three modes; insertion 6.026 ns, skew 0.572 ns)
R25    0c549e3  mullion_dec  clock tree   --       --       --        --        --     --            (leaf buffer behind each gate; 2.40 to 2.67 ns)
R25    1f0523d  mullion_dec  global rte   -0.60    -12.26   +0.09     0         --     282,268       (no antenna repair at global route)
R25    1f0523d  mullion_dec  routed       -1.15    -11.49   +0.10     --        0      283,279       (extracted, before the ECO)
R25    1f0523d  mullion_dec  ECO round 1  -0.16    -0.60    +0.10     --        0      283,519       (extracted; two antenna passes)
R26    5449328  both         RTL bench    --       --       --        --        --     --            reset-guarded assertions; rebuild on ordered pins
R26    da37dda  mullion_t1   global rte   +0.27    0        +0.02     90        --     --            (repaired; early partition views, tap groups)
R26    da37dda  mullion_t1   routed       +0.14    --       -0.01     --        0      --            (extracted, before the ECO; 117 antenna nets)
R26    31f795f  mullion_dec  global rte   -1.12    -67.64   +0.09     0         --     --            (repaired; before repair -1.54 / -123.95)
R26    46f0db5  mullion_dec  routed       -1.40    -97.25   +0.08     --        0      --            (extracted, before the ECO; 36 antenna nets)
R26    46f0db5  mullion_dec  ECO round 1  -0.63    -5.91    +0.11     --        0      --            (extracted; antenna passes in place 38, 1, 0)
R26    46f0db5  mullion_dec  ECO round 2  --       --       --        --        --     --            (stopped: DRT-0352 after 16 diodes)
R27    c1a6b9d  mullion_dec  global rte   -0.27    -1.83    +0.10     0         --     280,602       resistance-aware routes, ECO in place
R27    c1a6b9d  mullion_t1   global rte   +0.27    0        +0.02     22        --     4,525,965     (repaired; clock-tree views of the partition)
R27    aa377ea  mullion_t1   detail rte   --       --       --        --        0      --            (146 antenna nets left to the ECO)
R27    aa377ea  mullion_dec  routed       -1.50    -70.25   +0.10     --        0      281,500       (extracted, before the ECO; 37 antenna nets)
R27    aa377ea  mullion_dec  ECO round 2  -0.43    -9.50    +0.10     --        0      --            (extracted; both rounds routed again whole)
R27    7a586e7  mullion_dec  ECO round 1  -0.73    -21.89   +0.10     --        0      281,938       (extracted; routed in place)
R27    7a586e7  mullion_dec  ECO round 2  -0.38    -6.66    +0.10     --        0      282,044       (extracted; routed in place)
R27    7a586e7  mullion_dec  sign-off     -0.384   -6.66    +0.104    --        0      273,990       (whole run: FAIL on setup, 27 checks pass)
R27    ea8e758  mullion_dec  ECO round 3  +0.26    0        --        --        0      --            (estimated; routed in place; rounds 1 and 2 held)
R27    d4bbe84  mullion_dec  sign-off     -0.426   -1.47    +0.104    --        0      --            (after a fourth round, taken out)
R27    1508e3e  mullion_dec  sign-off     -0.039   -0.07    +0.104    --        0      274,195       (whole run: FAIL on setup only, 28 checks pass)
R28    78ede7c  mullion_dec  ECO round 3  -0.04    -0.07    +0.10     --        0      --            window leaf; rounds 1 to 3 by make, as R27's
R28    9332140  mullion_dec  final        +0.02    0        +0.10     --        0      --            (extracted; window registers on one leaf)
R28    9332140  mullion_dec  sign-off     +0.0225  0        +0.104    --        0      274,195       (whole run: SIGNOFF PASS, 29 checks)
R28    8efd520  mullion_t1   global rte   +0.27    0        -0.01     34        --     --            (repaired; partition's clock-tree views)
R28    8efd520  mullion_t1   ECO round 1  +0.20    0        +0.09     --        0      --            (extracted; routed whole, 519 cells)
R28    8efd520  mullion_t1   final        +0.21    0        +0.10     --        0      --            (extracted; 7 antenna nets)
R28    8efd520  mullion_t1   sign-off     +0.2055  0        +0.096    --        0      253,552       (whole run: FAIL on port skew, slews, antennas)
R28    8efd520  both         flat         +0.023   0        -0.083    --        --     --            (insertion 7.063 ns, skew 1.715 ns at ss)
R29    1c2864d  mullion_dec  release      +0.0225  0        +0.104    --        0      274,195       release 1.0: make signoff, clean clone (SIGNOFF PASS)
R29    1c2864d  mullion_t1   release      +0.2055  0        +0.096    --        0      253,552       (--release FAIL: antenna, clocks, electrical, record)
R30    d4b0dd1  mullion_t1   ECO round 1  --       --       --        --        --     --            (stopped: segfault in repair_design, slew margin 50%; R28 record, section 9)
R31    59f0ded  mullion_t1   ECO round 1  +0.18    0        +0.08     --        0      --            top clock sinks matched on extracted wires
R31    59f0ded  mullion_t1   ECO round 2  +0.23    0        +0.08     --        0      --            (top sinks 5.244-5.661 ns before it; 8 antenna nets)
R31    59f0ded  mullion_t1   sign-off     +0.285   0        +0.076    --        0      253,410       (whole run: OPEN, 28 pass; slews, antennas)
R31    59f0ded  both         flat         -0.116   -2.82    +0.076    --        --     --            (insertion 5.899 ns, skew 0.546 ns; shift: test-mode reset)
R32    --       mullion_t1   ECO round 1  -1.82    -10.18   +0.08     --        0      --            (trial: wires cut at 500 um, partition outputs buffered; stopped)
R33    --       mullion_t1   final        -0.26    -0.26    +0.08     --        0      --            last slew and antenna stage (trial; read-back lane)
R34    --       mullion_t1   final        +0.38    0        +0.07     --        0      --            (trial: sign-off stopped, 6 trunk nets open; 182 slew pins)
R35    --       mullion_t1   final        +0.29    0        +0.08     --        0      --            (trial: no slew repair; the same 6 trunk nets open; 4 antenna nets)
R36    0d3ea8a  mullion_t1   final        -0.32    -0.32    +0.08     44        0      --            reset lane alone (flow report; not signed off)
R37    0d3ea8a  mullion_t1   sign-off     +0.199   0        +0.065    39        0      249,850       reset lane and partition input buffers (OPEN: slew 163 pins; 0 antenna)
R37    0d3ea8a  both         flat         +0.023   0        +0.065    --        --     --            (all modes pass; shift +1.225 ns; insertion 5.979 ns, skew 0.524 ns)
R38    c193aa6  mullion_t1   final        -0.23    -0.27    +0.01     129       0      --            slow-corner estimates from the maximum rules (flow; not kept)
R38    c193aa6  mullion_t1   sign-off     -0.233   --       -0.046    129       0      --            (FAIL: slack; OPEN: slew 104 pins at ss; record r38_estimates)
R39    2811cf2  mullion_dec  release      +0.0225  0        +0.104    --        0      274,195       make signoff, clean clone, R37's flow (SIGNOFF PASS)
R39    2811cf2  mullion_t1   release      +0.199   0        +0.065    39        0      249,850       (OPEN: slew 163 pins; final.odb identical to R37's)
R39    2811cf2  both         flat         +0.023   0        +0.065    --        --     --            (all modes pass; record r39_release)
R40    --       mullion_t1   global rte   +0.47    0        +0.07     17        --     --            global routes over the blocks on met5 (R37's flow: 39)
R40    --       mullion_t1   detail rte   +0.46    0        +0.06     --        9      --            (extracted; 165 slew pins, R37's flow 174; 79 minutes)
R40    --       mullion_t1   ECO round 1  --       --       --        --        --     --            (stopped: whole route 6 violations after 70 minutes, 200 on its reroute)
R41    --       mullion_dec  global rte   --       --       --        1,596     --     336,419       0.5 ns slew limit, 96-bit window, R39's placement settings
R41    --       mullion_dec  global rte   --       --       --        0         --     323,130       (repair on the final placement only, to the limit; setup -0.57 after repair)
R41    e7a951d  mullion_dec  global rte   -3.00    -292.74  +0.04     8         --     325,731       (120-bit window; before repair; stopped in the repair)
R41    e7a951d  mullion_t1   global rte   -0.01    -0.01    -0.06     129       --     --            (on the 120-bit partition's clock-tree views; 101 before repair)
R41    e7a951d  mullion_t1   detail rte   --       --       --        --        0      --            (routed; no ECO round, extraction or sign-off)
R42    65e4f91  mullion_dec  global rte   --       --       --        1         --     --            new layout of the mended RTL (record r42_new_layout); R39's settings, stopped
R42    --       mullion_dec  global rte   -1.30    -25.12   +0.09     0         --     288,801       (R39's placement, congestion allowed, repair in place; not kept)
R42    --       mullion_dec  global rte   -2.15    -376.70  +0.09     0         --     289,240       (placement repairs not kept; before repair, stopped in it on GRT-0183)
R42    024aa23  mullion_dec  global rte   -1.13    -35.37   +0.10     0         --     293,134       (placement repairs not kept; repair, then routed whole)
R42    024aa23  mullion_dec  routed       -2.80    -247.59  +0.09     --        0      --            (extracted, before the ECO; 45 antenna nets after 368 diodes)
R42    024aa23  mullion_dec  ECO round 1  -0.77    -15.81   +0.11     --        0      --            (extracted; 306 cells, routed whole)
R42    024aa23  mullion_dec  ECO round 2  -0.59    -3.45    +0.11     --        0      --            (extracted; 159 cells in place, then shift hold)
R42    024aa23  mullion_dec  ECO round 3  -1.30    -45.82   +0.11     --        0      --            (extracted; 166 cells, 183 nets in place; sign-off -1.2963, taken out)
R42    9408ba9  mullion_dec  final        -0.59    -3.45    +0.11     --        0      295,476       (window leaf after round 2; flow's extraction)
R42    024aa23  mullion_t1   global rte   -0.07    -0.12    -0.02     93        --     --            (on the partition's clock-tree views; 60 before repair)
R42    024aa23  mullion_t1   detail rte   --       --       --        --        0      --            (2,147 diodes; 113 antenna nets left for the ECO)
R42    9408ba9  mullion_dec  sign-off     -0.589   -3.45    +0.110    --        0      287,424       (whole run: OPEN, 27 pass; slack, electrical)
R42    9408ba9  mullion_t1   routed       -1.50    -6.58    +0.02     --        0      --            (extracted, before the ECO)
R42    9408ba9  mullion_t1   ECO round 1  -1.05    -4.41    +0.05     --        0      --            (extracted; 1,085 cells, routed whole)
R42    9408ba9  mullion_t1   ECO round 2  -1.07    -4.58    +0.09     --        0      --            (extracted; 175 cells, routed whole; bist and shift hold)
R42    9408ba9  mullion_t1   sign-off     -1.066   -4.58    +0.088    93        0      252,970       (whole run: OPEN once listed; slack, electrical 236 pins)
R42    9408ba9  both         flat         -1.066   -18.38   +0.088    --        --     --            (hand-off sessions, func at ss; shift +1.291)
R43    --       mullion_dec  global rte   --       --       --        1,876     --     --            (region for the loop's registers and fan-in; stopped, not kept)
R43    --       mullion_dec  global rte   --       --       --        18,793    --     --            (73 um box for the context registers, second placement; stopped)
R43    --       mullion_dec  global rte   --       --       --        1,793     --     --            (same box after a placement by wire length; stopped)
R43    885471f  mullion_t1   global rte   +0.55    0.00     --        93        --     --            (lane gates in the margins, on R42's partition views; trial)
R43    06bae5f  mullion_dec  global rte   -0.79    -28.84   +0.09     0         --     --            lane and estimates (record r43_lane_and_estimates); slow-corner estimates
R43    06bae5f  mullion_dec  routed       -3.31    -405.18  +0.09     --        0      --            (extracted, before the ECO; 404 cells of the antenna pass)
R43    06bae5f  mullion_dec  ECO round 1  -1.27    -66.64   +0.11     --        0      --            (extracted; 294 cells, routed whole)
R43    06bae5f  mullion_dec  ECO round 2  -0.52    -12.64   +0.10     --        0      --            (extracted; 76 cells in place, then shift hold)
R43    06bae5f  mullion_dec  final        -0.54    -13.62   +0.10     --        0      296,045       (window leaf after round 2; flow's extraction)
R43    06bae5f  mullion_dec  sign-off     -0.541   -13.62   +0.104    --        0      287,994       (whole run: OPEN, 28 pass; slack)
R43    06bae5f  mullion_t1   global rte   +0.20    0.00     -0.15     149       --     --            (lane gates in the margins; 120 before repair)
R43    06bae5f  mullion_t1   routed       +0.22    0.00     +0.05     --        6      --            (extracted, before the ECO; 6 shorts at u_coefmem0)
R43    06bae5f  mullion_t1   ECO round 1  +0.80    0.00     +0.06     --        0      --            (extracted; 580 cells, routed whole)
R43    06bae5f  mullion_t1   ECO round 2  -0.49    -0.49    +0.02     --        0      --            (extracted; 82 cells, routed whole; coef_ready delay cell)
R43    06bae5f  mullion_t1   sign-off     -0.376   -0.38    -0.017    149       0      251,725       (whole run: OPEN, 27 pass; slack, electrical 239 pins)
R43    06bae5f  both         flat         -0.541   -54.73   -0.067    --        --     --            (func at ss; hold at ff on 2 ends; shift +1.451)
R44    e51521a  mullion_t1   port stage   +0.39    0.00     +0.08     --        0      --            port-path ECO (record r44_port_eco); flow's extraction of the final; 5 cells
R44    e51521a  mullion_t1   sign-off     +0.513   0.00     +0.094    149       0      251,803       (whole run: OPEN, 28 pass; electrical 236 pins, levels)
R44    e51521a  both         flat         -0.541   -54.49   +0.054    --        --     --            (func at ss: the partitions' context loops; shift +1.385)
R44    --       mullion_dec  ECO round 2  -0.26    -1.28    --        --        --     --            (context unit trial RTL, flow's extraction; not on main)
R45    84a1d56  mullion_dec  synthesis    --       --       --        --        --     251,299       row-write context (record r45_row_write); 32,101 cells
R45    84a1d56  mullion_dec  global rte   -0.90    -17.78   +0.11     0         --     --            (after repair, slow-corner estimates)
R45    84a1d56  mullion_dec  routed       -2.93    -109.02  +0.10     --        0      --            (extracted, before the ECO)
R45    84a1d56  mullion_dec  ECO round 1  -0.94    -10.28   +0.11     --        0      --            (extracted; 331 cells, routed whole)
R45    84a1d56  mullion_dec  ECO round 2  -0.26    -1.28    +0.11     --        0      --            (extracted; 139 cells in place, then shift hold)
R45    84a1d56  mullion_dec  window leaf  -0.33    -1.60    +0.11     --        0      --            (extracted)
R45    d642778  mullion_dec  final        +0.02    0.00     +0.11     --        0      294,814       (after the drive stage: 2 buffers, 4 cells sized up, 19 nets in place)
R45    d642778  mullion_dec  sign-off     +0.020   0.00     +0.110    --        0      286,763       (whole run: PASS, 29 pass)
R45    d642778  mullion_t1   global rte   +0.61    0.00     +0.01     106       --     --            (78 before repair; on the row-write partition's views)
R45    d642778  mullion_t1   routed       +0.64    0.00     +0.05     --        0      --            (extracted, before the ECO)
R45    d642778  mullion_t1   ECO round 1  -0.29    -0.97    -0.05     --        0      --            (extracted; 628 cells, routed whole)
R45    d642778  mullion_t1   ECO round 2  -0.11    -0.17    +0.08     --        0      --            (extracted; 122 cells, routed whole; coef_ready delay cell)
R45    d642778  mullion_t1   port stage   +0.59    0.00     +0.08     --        0      --            (1 delay cell replaced, routed whole; flow's extraction of the final)
R45    d642778  mullion_t1   sign-off     +0.527   0.00     +0.077    106       0      252,445       (whole run: OPEN, 29 pass; electrical 201 pins)
R45    d642778  both         flat         +0.020   0.00     +0.041    --        --     --            (setup met in every mode; insertion 6.618 ns, skew 1.099 ns at ss)
R46    a2da59b  mullion_t1   port stage   +0.63    0.00     +0.08     --        0      --            sizing in the port stage (record r45_row_write); 37 cells, routed whole
R46    a2da59b  mullion_t1   sign-off     +0.563   0.00     +0.077    106       0      252,699       (whole run: OPEN, 29 pass; electrical 155 pins)
R46    a2da59b  both         flat         +0.020   0.00     +0.038    --        --     --            (setup met in every mode; insertion 6.057 ns, skew 0.560 ns at ss)
R47    43fb928  mullion_dec  global rte   -0.60    -12.00   +0.10     0         --     --            output buffers beside their pins (record r47_output_buffers)
R47    43fb928  mullion_dec  routed       -2.02    -56.32   +0.09     --        0      --            (extracted, before the ECO)
R47    43fb928  mullion_dec  ECO round 1  -0.64    -8.33    +0.10     --        0      --            (extracted)
R47    43fb928  mullion_dec  ECO round 2  -0.23    -1.13    +0.10     --        0      --            (extracted)
R47    43fb928  mullion_dec  window leaf  -0.19    -0.91    +0.10     --        0      --            (extracted)
R47    43fb928  mullion_dec  final        -0.21    -1.05    +0.10     --        0      295,212       (after one drive pass: 14 cells sized up)
R47    43fb928  mullion_dec  sign-off     -0.212   -1.05    +0.104    --        0      287,160       (whole run: FAIL on slack alone, 7 window endpoints)
R47    43fb928  mullion_t1   global rte   +0.51    0.00     +0.06     125       --     --            (89 before repair)
R47    43fb928  mullion_t1   final        +0.98    0.00     +0.02     --        0      --            (flow's extraction; GDS antenna check: no net over the rule)
R48    f55b7aa  mullion_dec  final        +0.02    0.00     +0.10     --        0      --            drive stage in two passes; 3 cells sized up in the second
R48    f55b7aa  mullion_dec  sign-off     +0.023   0.00     +0.104    --        0      287,173       (whole run: PASS, 29 pass)
R48    f55b7aa  mullion_t1   sign-off     +1.135   0.00     -0.030    125       0      253,250       (whole run: FAIL; hold from seg_last at ff, 142 slew pins; lvs and levels met the partition's run mid-way)
R49    1482ecc  mullion_t1   port stage   +0.32    0.00     +0.06     --        0      --            hold repair ahead of the sizing: 3 hold buffers, 30 cells sized up; routed whole
R49    1482ecc  mullion_t1   sign-off     +0.467   0.00     +0.012    125       0      253,267       (whole run: OPEN, 29 pass; electrical 161 pins; GDS antenna check: no net over)
R50    bdae281  mullion_t1   global rte   --       --       --        25        --     --            blocks read as core cells, met5 open over them (trial, record r50_trunk_on_met5; 16 before repair)
R50    bdae281  mullion_t1   detail rte   --       --       --        --        4      --            (trial: met5 shorts of net20385 across a strap pair after the antenna pass; stopped later)
R50    fa96a49  mullion_t1   global rte   --       --       --        125       --     --            trunk guides on met5 over the blocks, on R47's global route (record r50_trunk_on_met5)
R50    fa96a49  mullion_t1   routed       +0.20    0.00     -0.01     --        0      --            (extracted, before the ECO; 127 antenna nets after 2,201 diodes)
R50    fa96a49  mullion_t1   ECO round 1  +0.10    0.00     +0.03     --        0      --            (extracted; 474 cells, routed whole; partition pins 1.878 to 1.966 ns)
R50    fa96a49  mullion_t1   ECO round 2  +0.24    0.00     +0.07     --        0      --            (extracted; 180 cells, routed whole; bist and shift hold)
R50    fa96a49  mullion_t1   port stage   +0.24    0.00     +0.09     --        0      --            flat reference 0.065 ns earlier: 2 hold buffers; 12 repeaters, 30 cells sized up; routed whole
R50    fa96a49  mullion_t1   sign-off     +0.222   0.00     +0.099    125       0      252,994       (whole run: OPEN, 29 pass; electrical 87 pins, worst 0.706 ns)
R50    fa96a49  both         flat         +0.023   0        +0.099    --        --     --            (all modes pass; shift +1.591 ns; insertion 4.880 ns, skew 0.503 ns)
R50    fa96a49  mullion_dec  sign-off     +0.023   0.00     +0.104    --        0      287,173       (R48's layout on R50's tree: PASS, 29 pass)
R50    fa96a49  mullion_t1   sign-off     +0.222   0.00     +0.099    125       0      252,994       (second run, record in the tree: OPEN, 29 pass; electrical 87 pins)
=====  =======  ===========  ===========  =======  =======  ========  ========  =====  ============  ==================================

Rows of R3, R11 and R16 count the SRAMs and the partitions in the area. The placed top's hold figure is
with ideal clocks, which the clock tree replaces.
