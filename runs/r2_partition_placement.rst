.. ============================================================================
.. r2_partition_placement.rst
.. Placement of the decoder partition
.. ============================================================================

==================================
R2 Partition Placement
==================================

``make place-dec`` (commit aadc5b8) placed the partition on an outline set
from 50% utilization of the synthesized area and as tall as the SRAM column:
540.96 x 897.60 um (0.486 mm2), core 535.44 x 892.16 um. Memory pins are on
the west edge, ``block_`` pins on the north edge and ``out_`` pins on the
south edge, with none on the east.

.. image:: img/r2_mullion_dec_place.png
   :width: 240

The figures before and after the placement repair are given below.

==========================  ==================  ==================
Figure                      Global placement    Detailed placement
==========================  ==================  ==================
WNS at ss_100C_1v60         -1.30 ns            -0.19 ns
TNS                         -128 ns             -1.67 ns
hold at ff_n40C_1v95        --                  +0.05 ns
utilization of the core     52%                 54.7%
slew and capacitance        --                  0 violations
==========================  ==================  ==================

The worst path runs from the VLC decoder's bit count through the window
shift, the CxtVLC table and the context logic into the line-pair context::

    Startpoint: u_vlc.bit_count[2]_reg
    Endpoint:   u_context.above[0]_reg
    -0.188   slack (VIOLATED)

This is the quad context loop, about 37 logic levels, with the MEL
decoder's run register and the significance ring next at -0.15 ns. The
target for this stage, -0.6 ns, is met. The loop is the expected critical
path and the next change is to take the bit-count update out of it.

The early sign-off run on this database passed lock, placement (taps),
constrained, exceptions and sdc, and the placement and grid checks passed
with ``-D stage=3_place``. The floorplan check passed 8 of 9 items and
lists the unstitched scan chains as pending.

Not checked here: timing with a built clock tree, routing, IR drop.
