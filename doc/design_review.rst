.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

===============================
Mullion-T1 Plan Review Results
===============================

1 Method
========

The plan was given, with the requirements alone, to reviewers who had no
part in it. They worked concrete cases through it and reported only faults
that a case shows. A second reading of the plan and the requirements added
DR-11 to DR-14. Each fault was fixed in the plan before the RTL was
written, and the last column names the test or run that shows the fix.

2 Findings
==========

The findings and their fixes are listed below.

=====  ==============================================  ========  ===============================================  ==========================================
ID     Failing case                                    Severity  Fix                                              Covered by
=====  ==============================================  ========  ===============================================  ==========================================
DR-1   BIST start crossed as a toggle: a reset of      serious   four-phase request and acknowledge, run only     bench run bist_resets
       either domain alone after a completed run                 on a rising edge of the synchronized request,
       made an edge and started BIST unasked                     the level after reset taken as the previous
DR-2   DONE stayed set for two register cycles after   serious   DONE cleared by an accepted START and by the     bench run bist (reads right after START
       a new START, so a poll read the old result                synchronized core-reset flag, set only by a      and after core reset)
                                                                 completion event; results read zero until DONE
DR-3   a segment past 256 words or with lengths over   serious   half is the top address bit of every access,     bench run malformed, fetch assertion on
       1,024 bytes reached the other half                        excess words dropped, lengths clamped, flagged   the half bit
DR-4   the header cycle makes 129 input cycles per     serious   bound counts the header, next header in the      bench run workload, FIGURE
       128-word block, 7.94 samples per cycle                    cycle after seg_last, workload of at most 112    samples_per_cycle
                                                                 words on average
DR-5   the half was released when MagRef read its      serious   release when the block's last sample leaves      bench run workload (three-pass and
       first word, while MagSgn still read the half,             the refinement, for every pass count             cleanup-only mix), dispatcher assertion
       and never for a cleanup-only block
DR-6   five streams starting together wait up to 8     moderate  4-cycle bound from the issued request, the       fetch assertion, FIGURE
       cycles for data                                           arbitration wait stated separately               read_latency_cycles
DR-7   a stream of depth 2 sustains 0.4 words per      moderate  PREFETCH_DEPTH of at least 4, denser regions     bench run dense, trial synthesis record
       cycle, too few for a dense block                          decoded correctly at a lower rate
DR-8   capture flops inside the partition put about    serious   capture flops of both ports in the SRAM          sign-off electrical and slack at the top,
       600 um of wire on each data-out net, over the             wrapper beside the pins, on the SRAM's tap       floorplan check
       pin's 27.6 fF
DR-9   margins of 58 um gave 100 tracks for up to      moderate  strip about 1,065 um high, north margin 75 um,   top global route, congestion map
       147 wires                                                 south margin 105 um, met5 for long buses
DR-10  the plan's pin sides for coefmem MY did not     moderate  pin map restated from the LEF, pin sides found   floorplan check in CI
       match the LEF                                             by query from the placed macro
DR-11  a START written during core reset was           serious   START refused while CORE_RESET is set, and a     bench runs bist and bist_resets
       acknowledged and then lost, and DONE never                request already high when core reset ends is
       came                                                      answered as refused
DR-12  the weight of a sample's LSB was undefined,     serious   fixed alignment: LSB is bit-plane 0 of the       model tests, every bench run that
       so blocks of one subband could differ by a                subband, PLANES gives the cleanup plane p,       compares samples
       factor of two                                             refinement adds plane p-1
DR-13  a segment shorter than its header lengths was   serious   SHORT flag, words beyond the last payload word   bench run malformed
       decoded with an earlier block's bytes                     read as zero
DR-14  after core reset in mid-segment a held payload  moderate  core reset discards unfinished blocks, the       bench run resets_core
       word became a header and later tags shifted               parser resumes with a header, numbering
                                                                 restarts at 0 on both sides
=====  ==============================================  ========  ===============================================  ==========================================

One further case was examined and does not hold. It claimed that the
coefficient outputs lose the clock's insertion delay from their 5.4 ns
budget. Port delays count from the mean clock arrival at the registers that
serve the port, as for the neighbors, so the insertion delay does not
shorten the path (plan section 9.4). The sign-off's port timing and the
project's flat timing check it.

3 Review of the closure changes
===============================

The changes made after the first full pass (clock budget split, per-port
BIST checkers and their register map, reset distribution, context loop
structure, merger placement) were given, with the requirements alone, to a
reviewer who had no part in them. The findings are listed below in the
same form. DR-15 to DR-17 were found in the plan before the changes were
written into this specification, DR-18 to DR-24 in the reading of the
changed specification, before the RTL was changed.

=====  ==============================================  ========  ===============================================  ==========================================
ID     Failing case                                    Severity  Fix                                              Covered by
=====  ==============================================  ========  ===============================================  ==========================================
DR-15  a split of 3.4 ns at the top and 2.3 ns in the  serious   top trunk at most 3.2 ns to every partition      flat insertion and skew script at ss and
       partition lay below both trees as measured:               pin, partition at most 2.4 ns to its latest      ff on the routed strip, partition clock
       a trunk of 3.55 ns and a partition of 2.6 ns              register, 5.6 ns planned; the partition tree     report at placement
       give 6.15 ns, and top sinks 0.2 ns after the              made shorter, not only balanced; top sinks
       partitions' mean reach 6.2 ns                             within the partitions' register range
DR-16  a per-slice reset register is a scan flop;      serious   each stage is cleared by the synchronizer's      scan shift simulation through all ten
       a 0 shifted into it pulls a partition's reset             output and followed by a test_mode mux that      chains on the final netlist
       low and clears its chains in mid-shift                    selects the rst_core_n pin
DR-17  skew sub-budgets left no room for 5% OCV: a     moderate  0.7 ns is the nominal spread with extracted      flat skew script, nominal and derated,
       dispatcher register in the west writing                   parasitics, OCV applies in every timing check;   at ss and ff
       segmem3 has about 3.6 ns of unshared clock                sub-budgets aim at 0.4 ns nominal, the script
       path on each side, 0.36 ns more when derated              also reports the derated spread
DR-18  a BIST request still high across a core reset   moderate  none needed, the sequencer already takes the     bench run bist_resets
       was read as a new rising edge once the                    first valid level after reset as the previous
       synchronizer refilled, starting a run                     one; stated in plan section 3.3
DR-19  with no common clock path, a nominal spread     moderate  0.7 ns applies to the nominal spread only, the   flat skew script, nominal and derated
       of 0.4 ns becomes 0.94 ns derated, so the                 derated spread is reported, and OCV is in
       claim that 0.4 ns leaves room for OCV fails               every timing check (plan section 8)
DR-20  the trunk measured 3.55 ns against a 3.2 ns     moderate  trunk change judged at the top's clock-tree      top clock-tree stage report, flat
       budget with no change stated to save 0.35 ns              stage; if above 3.2 ns the partition takes the   insertion script
                                                                 rest of 5.6 ns (plan section 8)
DR-21  the loop text omitted the MEL symbol for        moderate  the look-ups take the current MEL symbol, the    bench, every run that decodes
       context 0 and the pair's U-VLC bits, so the               late select decides the MEL advance, and the
       next pair's first quad would read U-VLC bits              U-VLC bits are skipped from a registered
       as a codeword                                             offset (plan section 2.8)
DR-22  one reset stage for all the top's logic still   moderate  the top's stage stands in the middle of the      sign-off recovery and removal at the top,
       reaches 5.7 mm of strip in one cycle                      strip, so its buffered fan-out spans at most     flat timing
                                                                 half of it (plan section 4)
DR-23  a stage cleared before the test-mode bypass     minor     each stage is cleared by the synchronizer's      scan shift simulation through all ten
       would be cleared by a 0 shifted into the                  output after the bypass, the pin in test mode    chains
       synchronizer in mid-shift                                 (plan section 4)
DR-24  a header taken in the cycle in which a BIST     moderate  the sequencer holds seg_ready low, waits until   bench run bist (start while busy)
       request is first seen would meet the March                the idle flags have seen it, then decides, so
       test at the input mux                                     the request is refused (plan section 3.3)
DR-25  the reset stages stand halfway up the strip,    serious   the test-mode reset runs along the south         flat timing in shift
       so the test-mode reset from the west pin is               margin level with its pin, one buffer below
       estimated straight across the partitions and              each stage (plan section 7)
       routed round each one (R31: -0.116 ns flat)
DR-26  partition inputs carry 0.06 um2 of gate area,   moderate  each north and south input is driven by a        top antenna and slew checks of the sign-off
       and the router placed their diodes round the              buffer at the top beside the pin (plan
       partition's outline (R31: 8 antenna nets, 77              section 7)
       diodes on one net)
DR-27  the flow's wire estimates take the platform's   moderate  open: slow-corner resistance from the maximum    top slew check of the sign-off (R38: 104
       layer resistance, about half the slow                     rules was tried and not kept (setup and hold     pins at ss, R37 163; setup -0.233 ns)
       corner's extracted one (R37: 0.43 ns of slew              missed, run record R38); long nets need met3
       estimated, 1.61 ns extracted on one pin)                  and met4 before a repair with the true figures
DR-28  the partition's output buffers stand 400 to     moderate  each output buffer on the free site nearest its  top slew check of the sign-off, floorplan
       540 um from their pins inside the partition,              pin, fixed before global placement (plan         check item outputs/drivers
       so 12 top nets over the slew limit start in it            section 7, DR-35)
DR-29  the global router counts every layer over a     moderate  open: the top's global routes give the blocks'   top global and detailed routes (R40),
       block as full, met5 too, and a 0.10 adjustment            masters class CORE and met5 no adjustment (R40:  top slew check of the sign-off
       takes one of met5's two tracks in each GCell,             overflow 17, setup +0.47 ns, 165 slew pins on
       so the top's long nets and its trunk go round             the routed wires against 174), but the detailed
       the partitions on met1 to met4 (R40: no guide             route took 79 minutes and left 9 violations;
       on met5 over a block, net14021 2,919 um of                not kept in the chain (run record R40)
       guides for 1,265 um)
=====  ==============================================  ========  ===============================================  ==========================================

Two further cases were examined and do not hold. One gave the partition
11.3 um of clearance at each end of the taller column, from the column's
height alone. The partition's outline includes a row of margin at top and
bottom, so it is 897.60 um tall against the column's 906.44 um and stands
4.4 um clear at each end (section 9.7 of the plan). The other counted 34
segment pins, leaving out ``seg_last``, so the 35 pins of section 9.7 stand.

4 Faults found in the frozen design
===================================

The faults below were found in the frozen RTL, constraints and layouts,
each with its failing case. DR-30 to DR-34 were mended together, and both
levels were laid out again (R45). DR-35 was found later in the GDS of R46
and mended in the partition's placement, and both levels were laid out
again (R47).

=====  ==============================================  ========  ===============================================  ==========================================
ID     Failing case                                    Severity  Fix                                              Covered by
=====  ==============================================  ========  ===============================================  ==========================================
DR-30  a START raised at once after a register reset   serious   a request is armed whenever it is seen low and   bench run resets_reg (short reset
       of 2 to 32 ns that stopped a run rose while               starts a check when high and armed, in any       mid-run, START held across it, reset at
       the run drained; IDLE waited for an edge                  state (plan section 3.3)                         the end of a run)
       already past, and BUSY stayed set
DR-31  a core reset of 1 ns fell between two clk_reg   serious   the register block catches core reset by its     bench run bist (1 ns core reset after
       samples of the core-active level; DONE, PASS              assertion in a flop that it clears, released     DONE)
       and the signatures survived it                            through two clk_reg stages and synchronized
DR-32  a core reset during the answer of a completed   moderate  the outcome holds through core reset, clears     test-outcome (probe on the crossing, core
       run cleared the outcome 50 ps before the                  only while the request is seen low, and an       resets around the answer)
       register block took it into two flops                     answer that met a core reset is a refusal
DR-33  the 64-bit MagSgn window emptied above about    moderate  a 120-bit window                                 bench run dense (band case: single blocks
       16 bits per cycle, so a band within the                                                                    and a stream)
       stream's 0.8 words per cycle took up to 574
       cycles and a stream of such blocks gave 7.77
       samples per cycle
DR-34  the partition's SDCs set no slew limit, so its  moderate  open: with 0.5 ns in both partition SDCs the     partition sign-off, electrical check
       repair and sign-off used the library's 1.5 ns             placed partition filled 62.8% of its core and
       and its outputs reached the top at up to                  kept 8 global-route overflows (R41), so the
       0.73 ns                                                   limit was taken out again
DR-35  the top's antenna check reads only the          serious   each output buffer on the free site nearest its  GDS antenna check with the macros' metal
       partition's abstract, which shows neither its             pin, fixed before global placement, so the       and gates (make antenna-gds), floorplan
       metal nor its drivers; with the output buffers            partition's part of an output net is a stub      check item outputs/drivers, antenna
       400 to 540 um inside, R46's GDS, measured with            (plan section 7)                                 check of the sign-off
       the macros' metal and gates, broke the rule on
       15 partition output nets (6,549 against 2,956
       on met4) while check_antennas passed
=====  ==============================================  ========  ===============================================  ==========================================

The context unit then takes the decoded rho into a register and writes its
row registers and the ring one cycle after the quad, so that the row
registers leave the quad context loop (plan section 2.8). That change was
given, with the requirements and the plan, to a reviewer who had no part
in it. Whole blocks with and without stalls, row ends, the change from one
block to the next, ring pushes at one and two entries, a core reset
between a quad and its write, and scan shift were worked by hand, and no
fault was shown. The plan had given the row-end read as fifteen cycles
after the write, where it is twelve, and now says so. The ring's valid flag
can drop for a cycle where a pop meets the delayed push, which delays the
refinement by at most a cycle per stripe. The workload run measures 8.000
samples per cycle with it (R45).

5 Results
=========

The covering runs and their results are given below, each with its run
record and commit.

======================================  =========================================  ==========================================
Rows                                    Run                                        Result
======================================  =========================================  ==========================================
DR-1, DR-2, DR-11                       bench runs bist and bist_resets            pass (R10, ea350e9)
DR-3, DR-13                             bench run malformed, fetch assertion       pass (R10, ea350e9)
DR-4                                    bench run workload                         8.000 samples per cycle, pass (R10,
                                                                                   ea350e9)
DR-5                                    bench run workload, dispatcher assertion   pass (R10, ea350e9)
DR-6                                    fetch assertion, FIGURE read_latency,      4 cycles on every measured segment and
                                        read probe (test-reads)                    coefficient read (4e046d4); arbitration
                                                                                   wait stated, not measured
DR-7                                    bench run dense                            pass, slowest dense block 800 cycles
                                                                                   (rows 24 to 31, R10, ea350e9)
DR-8                                    floorplan check (capture items), sign-off  capture flops within 13.1 um of their
                                                                                   pins on the final top, check passes; in
                                                                                   the top's sign-off the capture flops
                                                                                   pass, setup +4.87 ns at ss (estimate,
                                                                                   typical SRAM view) and hold +0.07 ns
                                                                                   at ff, while other paths fail (R21,
                                                                                   63748c4)
DR-9                                    top global route                           fails: 44,496 edges over with margins
                                                                                   of 75 and 105 um, 1,819 at 150 um
                                                                                   each (R11); 1,599 with 78 um channels
                                                                                   and spread pins (R16); 1,717 with a
                                                                                   73.36 um column gap, 828 of them over
                                                                                   coefmem2 (R21, 9626f16); 125 after the
                                                                                   repair on R47 to R50 (miss), 25 with
                                                                                   the blocks read as core cells (R50
                                                                                   trial, not kept)
DR-10                                   floorplan check                            pass (R3, and in CI)
DR-12                                   model tests, every bench run               pass (R10, ea350e9)
DR-14                                   bench run resets_core                      pass (R10, ea350e9)
DR-15, DR-17, DR-19, DR-20              partition clock tree at placement; flat    partition tree 2.164 to 2.378 ns, skew
                                        insertion and skew script on the routed    0.214 ns at placement (R23, 34c54d7);
                                        strip                                      top trunk 2.333 to 2.338 ns at
                                                                                   placement, 3.04 to 3.25 ns on global
                                                                                   routes (trial, R23, 9cb18aa); flat on
                                                                                   the routed strip of R28: insertion
                                                                                   7.063 ns and skew 1.715 ns at ss
                                                                                   (fail), 2.716 and 0.628 ns at ff,
                                                                                   trunk 3.157 ns to u_dec0's pin; of
                                                                                   R31 (sinks matched on extracted
                                                                                   wires): 5.899 and 0.546 ns at ss
                                                                                   (pass), 2.319 and 0.247 ns at ff; of
                                                                                   R50 (trunk on met5): 4.880 and 0.503
                                                                                   ns at ss, 1.866 and 0.228 ns at ff
                                                                                   (pass)
DR-16, DR-23                            scan shift simulation through all ten      pass on the top's clock-tree netlist
                                        chains                                     with the partition's (R23, dad34f6),
                                                                                   and on the final netlists of R28
DR-18, DR-24                            bench runs bist and bist_resets            pass (R22, 4e046d4)
DR-21                                   every bench run that decodes; port trace   pass, ports equal cycle for cycle in
                                        of the partition, old against new RTL      all twelve runs (R22, 87d0eb4)
DR-22                                   sign-off recovery and removal at the top   pass, recovery +2.813 ns and removal
                                                                                   +0.716 ns at ss, in the top's sign-off run of R28
                                                                                   (8efd520); recovery +2.963 ns and removal
                                                                                   +0.687 ns in that of R31 (59f0ded)
DR-28, DR-35                            GDS antenna check with the macros' metal   no net over the rule on R50's top and
                                        and gates; floorplan check item            R48's partition, the closest at 90% of
                                        outputs/drivers; top slew check of the     its limit; 124 of 124 outputs driven
                                        sign-off                                   from within 20 um (R48, f55b7aa); top
                                                                                   slew 87 pins at ss, worst 0.706 ns
                                                                                   (R50, miss)
======================================  =========================================  ==========================================
