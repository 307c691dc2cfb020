.. ============================================================================
.. r50_trunk_on_met5.rst
.. Clock trunk on met5, flat port reference, repeaters
.. ============================================================================

=====================================================
R50 Clock Trunk on met5, Flat Hold and Long Nets
=====================================================

R50 lays the top out again from its global route on the partition of
R48, which is unchanged. It mends the strip's flat hold at ff and its
clock insertion through the hierarchy, which R49 missed, and brings the
top's slew back within the figures listed for it before the RTL mends
(163 pins at ss, worst 1.611 ns), though not to 0.5 ns. The top's
global-route overflow is unchanged. A trial that routed the top over the
blocks on met5 met the overflow figure and was not kept, because its
detailed routes did not converge (section 4).

R50 was built by make in a build folder of its own that took R47's
stages up to the top's clock tree, whose stamps matched, and R47's
global route, whose recipe gained only the trunk step of section 2.1,
run on it. Every later stage of the top ran on the flow of commit
fa96a49. The first ECO round ran a second time by make in that folder,
and every later stage's stamp matched its database.

1 Causes
========

1.1 Clock insertion
-------------------

The trunk's nets route on met3 and met4 round the partitions. Read from
R49's final database (wire per layer, um):

.. code-block:: text

   clock_root         met3=1634 met4=1039
   clock_repeater     met3=1555 met4=1030
   clock_half_slice0  met3=725  met4=910
   clock_half_slice1  met3=828  met4=1111
   clock_half_slice3  met3=734  met4=8

Every trunk net but slice 3's tap net went down to a margin and back,
about 1 mm of met4 each. Those that cross a partition did so because the
global router counts every layer over a block as full (R40), and slice
1's tap net left its crowded column gap. Slice 3's inverter drove 0.145
pF where the other tap inverters drove 0.275 to 0.337 pF, and u_dec3's
pin arrived 0.26 ns before u_dec1's, which set the strip's insertion at
6.048 ns.

1.2 Flat hold
-------------

Every port delay counts from the register nearest the mean clock arrival
of clk_core. At the top's own sign-off and in its port stage the
partitions are blocks and their registers are left out of that mean, and
the flat run takes them in. On R49 at ff the flat mean was 0.036 ns earlier
than the top's, and 0.096 ns at ss, so a short input path that met hold
at the top by 0.012 ns missed it flat by 0.032 ns (coef_ready into
``u_merge.coef_valid_reg``).

1.3 Slew
--------

Of R49's 158 pins over 0.5 ns on the flow's final extraction, 92 lay on
four nets that carried 16 to 34 antenna diodes each, three of them
driven by a buf_16 and one by a clkbuf_16. The worst pins sat on
two-pin nets between gates of a column gap that the router had taken
round an SRAM: ``_01069_``, 354 um between its pins, 2,322 um of wire,
1.88 ns. Their drivers were already the strongest of their kind.

2 Changes
=========

2.1 Trunk guides
----------------

``flow/mullion_t1/trunk_routes.tcl`` runs after the top's global route.
It takes the eight trunk nets (the nets of the ``clock_trunk`` rule that
span over 200 um), finds the free met5 between the two straps round the
trunk's pins, and writes each net's guides again: a stack from li1 to
met4 over three GCells at each pin, and a met5 band from the westmost to
the eastmost pin in the five GCell rows between the straps.

.. code-block:: text

   trunk_routes: band rows 83 to 87 (572.70 to 607.20 um)
   trunk_routes: clock_root on met5 from 0.0 to 1587.0 um
   trunk_routes: clock_middle_east on met5 from 3049.8 to 4457.4 um

After the detailed route, wire per layer (um):

.. code-block:: text

   clock_root         met1=5   met2=6   met3=6   met5=1556
   clock_middle_west  met1=8   met2=6   met4=23  met5=1371
   clock_half_slice0  met1=30  met2=34  met3=17  met4=4  met5=655
   clock_half_slice1  met1=186 met2=3   met3=452 met4=36 met5=85

``clock_half_slice1`` took a diode in the detailed router's antenna pass,
and with it fresh guides, which run straight along the column gap on
met3 rather than on met5.

2.2 Port stage
--------------

``flow/mullion_t1/ports.tcl`` counts the strip's flat mean clock
arrival: the top's registers, plus four times the partition's 4,394
registers at their clock pin's arrival and the mean latency behind the
pin. ``flow/mullion_t1/partition_latency.tcl`` measures that latency in
OpenSTA on the partition's netlist and parasitics, 2.431 ns at ss and
0.886 ns at ff. The inputs on clk_core are repaired for hold with their
minimum delay moved earlier by the larger difference, and the SDC's
delay is then set again from the reference pin picked on the extracted
wires.

.. code-block:: text

   ports: slow mean clock arrival 4.439 ns at the top, 4.374 ns flat
   ports: fast mean clock arrival 1.677 ns at the top, 1.649 ns flat
   ports: inputs on clk_core repaired for hold 0.065 ns earlier
   [INFO RSZ-0032] Inserted 2 hold buffers.

A driver over the limit that is already the strongest of its kind now
gets a buf_16 repeater for the far half of its loads, placed at the far
load nearest it, or halfway to a single load. Clock nets are left alone.
All nets are read before the first buffer goes in, since a net changed
by ``replace_cell`` stopped the next insertion on EST-0104.

.. code-block:: text

   ports: repeater for 1 of 1 loads of _12719_ (sky130_fd_sc_hd__nand2_8) at 3391.6 587.5 um
   ports: repeater for 1 of 1 loads of _09550_ (sky130_fd_sc_hd__nand2_8) at 691.4 594.3 um
   ports: 12 repeaters
   drive: 30 cells resized for slew and capacitance
   ports: 64 cells changed, 21083 nets routed again

3 Results
=========

The top's sign-off and the flat run on R50, against R49, are given in the
following table. Sign-off and flat figures use the sign-off's parasitics.

=============================================  ======================  ======================
Figure                                         R49                     R50
=============================================  ======================  ======================
Partition clock pins, flow extraction, ss      2.928 to 3.183 ns       1.886 to 1.964 ns
Flat insertion, ss / ff                        6.048 / 2.379 ns        4.880 / 1.866 ns
Flat skew, ss / ff (derated)                   0.597 / 0.250 (1.143)   0.503 / 0.228 (0.943)
Flat hold at ff, every mode                    -0.032 ns               +0.099 ns
Flat setup at ss, func and bist / shift        +0.023 / +1.503 ns      +0.023 / +1.591 ns
Top setup at ss, sign-off                      +0.467 ns               +0.222 ns
Top hold at ff, sign-off                       +0.012 ns               +0.099 ns
Top slew pins over 0.5 ns, ss / tt / ff        161 / 4 / 3             87 / 0 / 0
Worst top slew pin                             1.877 ns                0.706 ns
Top port skew                                  0.175 ns                0.147 ns
Top power, workload at tt                      241.96 mW               241.54 mW
Top IR drop                                    0.783%                  0.783%
Top global-route overflow after repair         125                     125
=============================================  ======================  ======================

The top's sign-off (``signoff run signoff/mullion_t1.toml --record``)
gave SIGNOFF OPEN with 28 checks passed, the record check not applicable
in a recording run, and electrical open on slew alone, at 87 pins at ss;
DRC, LVS, antennas, IR, the levels and the gate-level runs passed.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 87 pins over; worst u_coefmem3.u_check0.u_result_gate.u_gate/CLK 0.706 ns (at most 0.5)
   SIGNOFF OPEN mullion_t1 (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

A second run without ``--record``, with the record in the tree, gave
SIGNOFF OPEN with 29 checks passed, the record check among them.
 The worst pins are the
clock pins of six clock gates in column 3's gap that one clkbuf_16
drives (0.706 ns), which the repeaters leave alone, and 60 pins on five
buf_16 nets that took 12 diodes each in the port stage's own antenna
passes, after its repeaters had run.

R50's routed top, with the four partitions and eight SRAMs, is shown
below.

.. image:: img/r50_mullion_t1_final.png
   :width: 100%

Flat, every mode meets setup and hold at both corners, with the insertion
within 6.0 ns and the skew within 0.7 ns. The latest register is
``u_bist.u_collar_coefmem3.check_expected_reg`` at 4.880 ns, and the
partitions' latest registers stand between 4.700 and 4.809 ns.

4 Trials not kept
=================

4.1 Global routes over the blocks
---------------------------------

A top-level wrapper (commit bdae281, kept in the history only) gave
every global route of the top the placed blocks' masters as core cells
(R40), kept met5 at full capacity, and left the
trunk's met5 band over the partitions to the trunk. On R47's clock tree:

.. code-block:: text

   Total          1895372        407075           21.48%             2 /  2 / 16
   Total          1895424        410957           21.68%             1 /  5 / 25

that is 16 overflows before the repair and 25 after, against 89 and 125
for the chain. The first detailed route ended clean. After the antenna
pass (2,741 diodes) the route of every net again left four met5 shorts on
one net, ``net20385``, which turned up on met5 across a strap pair over
u_dec1, and two rounds of routes in place kept them. Routed alone with
met5 held to its direction (``detailed_route_set_unidirectional_layer``)
that net ended clean, but with met5 so held in every session the route
after the antenna pass stood at 35 violations after 50 iterations and was
stopped. In the run without that setting, the first ECO round's route
left the same four shorts on the same net, and the run was stopped in
that round's antenna pass when the setting was tried. Neither run reached
a final database.

4.2 Second port pass and clock-gate splits
------------------------------------------

A run with the port stage twice (commit bdae281 too), the second on the
first one's extracted routes, and with the ECO rounds' clock matching
splitting the net of any clock gate over 0.4 ns (the six gates of
section 3 among them) left 60 violations, 42 of them met5 shorts, after
52 iterations of its first ECO round's route, and was stopped. Neither
change is in the chain.

5 Own checks and hand-off
=========================

On R50's final databases with R48's partition: the floorplan checks pass
(11 of 11 and 35 of 35), scan shift passes through all ten chains, scan
capture passes (8 patterns on the partition, 4 on the strip), the four-
state reset run passes (348 samples), ``make flat-timing`` passes in
every mode and corner, the IR split passes (top 0.783%, sum 0.793%), and
the GDS antenna check finds no net over the rule at either level, the
top's closest at 90% of its limit (360 against 400 on met3). ``make
handoff`` with its ``handoff-sdc`` and ``handoff-check`` steps and
``make pin-tables PIN_RUN=R50`` passed; the pin tables are unchanged but
for the run's name.

6 Partition and rebuild
=======================

The partition was not laid out again. Its sign-off, run again on R48's
layout with the tree of this record, gave SIGNOFF PASS with 29 checks
passed. No clean clone rebuilt R50 in one run.
