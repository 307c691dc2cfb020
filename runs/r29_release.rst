.. ============================================================================
.. r29_release.rst
.. Release 1.0: make signoff from a clean checkout
.. ============================================================================

============================
R29 Release 1.0 Build
============================

R29 is release 1.0: ``make signoff`` on a clean clone of the repository
whose build folder began empty. The clone was made at commit 4d91604, and
``make final-dec views-dec`` built the partition there from its sources.
The clone was then brought to commit 1c2864d, which changed only run
records, the README and ``signoff/pending``, none of which the flow
reads, and ``make signoff`` built the top from its sources, the GDS of
both levels and the hand-off, ran the sign-off command on both levels and
then the project's own checks. ``signoff run ... --release`` then ran at
both levels in the same clone.

1 Layouts
=========

Both levels came out byte-identical to those of R28: the partition's
``5_4_leaf.odb``, ``final.odb`` and ``final.def``, and the top's
``final.odb``, ``final.def`` and ``final.v``. Every figure of R28 therefore
holds for the release, and the layout pictures of R28's record
(``img/r28_mullion_dec_final.png``, ``img/r28_mullion_t1_final.png``)
show the release's layouts.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS mullion_dec: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF OPEN mullion_t1 (not signed off): 27 passed; open: antenna, clocks,
                electrical, record; not applicable: frozen, rebuilt, faults

The top's record check is open at 1c2864d because ``runs/signoff.csv``
then held the top's figures of R21; R28's second run renewed them
afterwards (commit 2491913). The other open checks are R28's: 7 antenna
nets, port skew 1.070 ns and clock-pin slew 188.11 ps at tt, and 230 slew
pins at ss.

With ``--release``:

.. code-block:: text

   SIGNOFF PASS mullion_dec: 30 passed; not applicable: frozen, macros, rebuilt, levels
   SIGNOFF FAIL mullion_t1 (not signed off): 27 passed; failed: antenna, clocks,
                electrical, record; not applicable: frozen, rebuilt, faults

A release run holds every open item as a failure, so the top fails there
on the same four checks.

3 Hand-off and own checks
=========================

``make handoff`` built the hand-off and its checks passed. Of the own
checks, the floorplan checks (10 of 10 and 35 of 35), the IR split
(0.767 % of 3 %), the scan shift of both levels and the partition's
capture run passed, and the flat timing failed with the figures of R28,
line for line (hold -0.083 ns at ff on 35 input ports, insertion
7.063 ns, skew 1.715 ns at ss). Because the flat timing failed, ``make
signoff`` ends with an error, as it must while a miss stands. The
strip's capture run and the four-state reset run passed, and the fault
runs of shift, capture and reset failed as each must. The whole ``make
signoff`` took from 00:23 to 03:00 on this machine, beside other runs,
after the partition's build in the same folder.
