.. ============================================================================
.. r3_top_placement.rst
.. Placement of the top level
.. ============================================================================

======================
R3 Top Placement
======================

``make place-top`` (commit aadc5b8) placed the top with the eight SRAMs and
the four partitions as abstracts from their placed stage (R2). The die is
5,572.44 x 1,079.84 um, 6.02 mm2 at 5.16:1. The west region is 250.2 um
wide, the channels between hard objects 59.6 to 60.3 um, each under a soft
placement blockage, and the north and south margins 75.8 and 105.9 um.
Each segment SRAM is placed MX and each coefficient SRAM MY, with the top
edges of the SRAM rows 0.8 um above a multiple of 6.9 um.

.. image:: img/r3_mullion_t1_place.png
   :width: 700

The column gap between the SRAMs is 59.56 um rather than the planned
50 um, because the SRAM rows follow the 6.9 um grid, and the partition came
out 541 um wide rather than 480 um. The strip is therefore 1,080 um tall
and 5,572 um long. Every capture flop lies within 65 um of its SRAM, and
those of port 1 within 52 um, inside the gap.

The figures at the end of placement are given below.

=====================================  ==========================
Figure                                 Result
=====================================  ==========================
WNS at ss_100C_1v60                    +1.67 ns
TNS                                    0
hold at ff_n40C_1v95, ideal clocks     +0.05 ns
utilization with macros                74%
own cells after repair                 about 17,700, of which
                                       8,300 buffers
=====================================  ==========================

The worst path enters at ``seg_valid`` and ends in the dispatcher's word
count::

    Startpoint: seg_valid (input port clocked by clk_core)
    Endpoint:   u_dispatch.word_count[7]_reg
    1.665   slack (MET)

The floorplan check passed 17 of 18 items on this level (pins by side,
orientations found from the placed macros, channels, routing layers) and
lists the unstitched scan chains as pending. It fails, as it must, when an
SRAM is turned by 180 degrees.

Not checked: paths inside the partitions (the abstracts carry only their
ports), the clock tree, routing and its congestion, IR drop.
