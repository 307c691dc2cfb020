.. ============================================================================
.. r41_frozen_faults.rst
.. The mended RTL and the partition held to the slew limit
.. ============================================================================

==================================================
R41 Mended RTL and the Partition's Slew Limit
==================================================

R41 laid both levels out again from their sources after the five mends of
the frozen design (plan review DR-30 to DR-34). It reached the partition's
global route and the top's detailed route, and was stopped there. No
layout of this RTL has been extracted or signed off, and the figures of
record stay those of R37 and R39, whose layouts carry the RTL before
d1f12e2.

1 Function
==========

Each new test was run on the RTL before the mends and failed, then passed
on the mended RTL (sign-off bench, 16 of 16 runs, commit 65e4f91).

================================  ===========================================  ============================
Test                              Before the mends                             Mended
================================  ===========================================  ============================
resets_reg, START after an 8 ns   STATUS 0x08, not answered within 12,000      DONE 5,150 cycles after
register reset mid-run            core cycles                                  START
resets_reg, reset at a run's end  STATUS 0x08, not answered                    DONE 5,150 cycles after
bist, 1 ns core reset after DONE  STATUS 0x03 (DONE and PASS kept)             0x00, signatures zero
test-outcome, 18 reset offsets    outcome changed before the sampling edge     OUTCOME PASS, 19 answers
                                  at offsets 1 to 4
dense, band blocks alone          511 to 573 cycles (64-bit window), 510 at    508 for every width
                                  12 bits with a 96-bit window
dense, band stream                7.735 samples per cycle                      8.000
================================  ===========================================  ============================

With the tests in, ``make -f test.mk test-function`` passed on the mended
RTL: bench, coverage and mutants at the top, bench and coverage of the
partition.

2 Partition through global routing
==================================

With the 0.5 ns limit in the partition's SDC and R39's placement settings,
the timing-driven placement repaired 2,453 and then 1,547 slew violations
on its rough placements and kept the repairs (+11.0% and +4.8% area),
the repair after it worked to 0.4 ns, and the first global route
overflowed:

::

    met1             66346         50936           76.77%             6 /  1 / 204
    met2             87075         75956           87.23%             1 /  5 / 495
    met3             75952         41375           54.48%             4 /  1 / 427
    met4             56373         37604           66.71%             1 /  5 / 470
    Total           285746        205871           72.05%            12 / 12 / 1596

The overflow lay in the south-west of the partition (x 0 to 165 um,
y 0 to 270 um), over the refinement's buffer words and their gated
clocks. The trials below each changed one cause.

=======  ============  ===========  ==============  ==============  ==========
Window   Slew margin   Keep repair  Area placed     Area with tree  Overflow
=======  ============  ===========  ==============  ==============  ==========
96       20%           1.0          314,494         336,419         1,596
96       10%           1.0          312,457         333,242         1,078
96       0             1.0          311,396         331,945         811
96       10%           0            311,579         332,678         11
96       0             0            301,997         323,130         0
120      0             0            304,254         325,731         8
120      0             0.3          316,960         336,680         786
=======  ============  ===========  ==============  ==============  ==========

Keep repair is the global placement's -keep_resize_below_overflow.
Repairing once, on the final placement, to the limit itself saves 3% of
the cell area against the repairs kept during placement. The 96-bit
partition's setup on routed estimates after the repair was -0.57 ns, on
the context loop (``u_vlc.window[3]`` to ``u_vlc.window[0]``), whose
window nets now pass four buffers in a row that the slew repair put in
(R27: -0.27 ns worst at the same stage). A trial with gain-based
buffering (``repair_design -buffer_gain 4.0``) was stopped in its
placement.

The 120-bit partition kept 8 edges over by one track in the context
loop's region (x 440 to 520 um, y 300 to 480 um) after fifty rounds, so
its first route now goes on with congestion, as the top's does (e7a951d).
Its setup before the repair on the routes was -3.00 ns (TNS -292.74 ns).
The run was stopped in that repair; the partition has no detailed route,
and whether the context loop closes with the slew limit is not known.

The placed 120-bit partition with the limit is shown below (cell area
304,254 um2, commit e7a951d).

.. image:: img/r41_mullion_dec_place.png
   :width: 30%
   :alt: Placed partition held to the 0.5 ns slew limit, run R41

On the placed 120-bit partition the floorplan check of continuous
integration failed: ``FAIL  utilization/placed     62.8% of the core
(304254 of 484264 um2), band 45 to 60%``. The band keeps a placed
partition below the 68% at which met1 to met4 last routed clean, and the
trial's 8 overflows agree with it. The limit was therefore taken out of
the partition's SDCs again, with the placement settings and the first
global route of R39's flow, and the partition's slew stays a listed miss.

3 Top
=====

The top was placed, given its tree and routed on the 120-bit partition's
clock-tree views: global routing left 101 overflows, 129 after the repair
(R37: 39), with setup -0.01 ns and hold -0.06 ns on the routed estimates,
and the detailed route ended with no violation. Its ECO rounds need the
routed partition's views, so none ran.

4 Not done
==========

- The partition's repair on global routes, detailed route, ECO rounds,
  extraction and views of this RTL.
- The top's ECO rounds, extraction and final stage.
- Both sign-off runs, flat timing, the own checks, the array throughput
  on a final netlist and the partition's die area on a routed layout.
