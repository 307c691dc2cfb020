.. ============================================================================
.. r19_partition_two_rounds.rst
.. Partition ECO in two rounds with locked cells
.. ============================================================================

=========================================
R19 Partition ECO in Two Rounds
=========================================

R18 missed setup by 31 ps on one endpoint after its ECO had repaired that
path to +0.060 ns, because the routing of the 761 changed nets took the
margin away. Three changes to the ECO stage followed, and the partition
ran from its routed database of R12 through both rounds, final, GDS and
views by make.

* Cells that the repair leaves as they were are LOCKED while the new and
  resized cells are legalized, and PLACED again after, so that no settled
  cell moves.
* The flow's extraction is read over a placement estimate, so that nets
  which the repair adds or changes carry an estimated wire instead of
  none. Every other net keeps its extracted wire: the stage read -0.32 ns
  before the repair, the sign-off's figure of R12.
* A second round (``5_4_eco``) extracts the first round's result and runs
  the same script on it.

Rounds
======

The table gives what each round did.

=============================  ==============  ==============
Figure                         round 1         round 2
=============================  ==============  ==============
slack read before the repair   -0.32 ns        -0.01 ns
registers delayed (leaf nets)  167 (33)        37 (18)
registers kept                 17              8
repair's last slack            +0.014 ns       +0.108 ns
hold buffers                   21              13
nets routed again              506             203
antenna nets, diodes           2, 2            1, 1
antenna nets after the pass    0               0
=============================  ==============  ==============

With the cells locked, the first round routed 506 nets again instead of
761 in R18. The flow's extraction of the final database reads WNS
+0.10 ns and hold +0.10 ns.

Result
======

The whole sign-off run (``signoff run signoff/mullion_dec.toml -j 8
--record``, 15 minutes) passes every check, the antenna and slack checks
included, once the two partition rows of the pending list were removed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 179 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  drc          3 of 3 items passed, 853 s
   SIGNOFF PASS mullion_dec: 27 passed; not applicable: frozen, macros, rebuilt, levels,
         goals, faults, record

The figures of the three last runs follow.

====================  ============  ============  ============
Figure                R17           R18           R19
====================  ============  ============  ============
setup, ss, func       -0.202 ns     -0.032 ns     +0.104 ns
endpoints failing     8             1             0
hold, ff              +0.070 ns     +0.077 ns     +0.104 ns
clock-pin slew, tt    112 ps        120.65 ps     144.46 ps
port-register skew    0.251 ns      0.245 ns      0.244 ns
clock skew            0.975 ns      0.987 ns      1.346 ns
clock latency, ss     2.64 ns       2.64 ns       2.64 ns
antenna nets          1             0             0
power, tt             24.99 mW      25.02 mW      25.10 mW
utilization           --            60.5%         60.5%
====================  ============  ============  ============

DRC (0), LVS, equivalence, crossings, the gate-level bench (24 of 24),
coverage, mutants (93.3% of all, 85% of control) and IR drop (0.008%)
pass as before. The useful skew of both rounds raised the partition's
clock skew to 1.346 ns, against its 0.3 ns share of the strip's 0.7 ns,
which the sign-off does not judge and the pending list keeps. The
clock-pin slew stands at 144.46 ps against the limit of 150 ps. The five
surviving mutants are those of R17, in the stream fetch and the
refinement's clock-gate enables.

The scan shift simulation through all ten chains (the partition's final
netlists in the top's clock-tree netlist of R20) passes, as does the
four-state reset run of that top.

.. image:: img/r19_mullion_dec_final.png
