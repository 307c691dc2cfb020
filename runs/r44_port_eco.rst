.. ============================================================================
.. r44_port_eco.rst
.. Port-path ECO stage on the routed top of R43
.. ============================================================================

==================================================
R44 Port-Path ECO Stage on the Top
==================================================

R44 is R43's layout with one more stage on the routed top (e51521a). The
partition is R43's: its final database, rebuilt by make because
``final.tcl`` changed, is byte-identical to the one that R43 signed off
(sha256 7c7f025a308e...).

1 Cause
=======

R43's top missed setup by 0.376 ns at ss on ``coef_ready`` and hold by
17 and 11 ps at ff on ``seg_last`` and ``seg_valid``. The setup miss
comes from the second ECO round. Its setup repair ran first and met the
margin. Its hold repair then put a dlygate4sd3_1 behind the
``coef_ready`` input buffer, on a path that starts 5.4 ns into the cycle.
On the estimates of the changed nets that cell seemed harmless. The
extracted route read -0.49 ns on the flow's extraction and -0.376 ns at
sign-off.

An STA session on R43's final top with the sign-off's parasitics tried
each cell in its place. Func and bist gave the same figures, and hold in
shift the same; setup in shift keeps more than 21 ns.

================  ===============  ================
Cell              Setup, ss        Hold, ff
================  ===============  ================
dlygate4sd3_1     -0.376 ns        +0.400 ns
dlygate4sd2_1     +0.286 ns        +0.173 ns
clkdlybuf4s15_1   +0.473 ns        +0.153 ns
dlygate4sd1_1     +0.328 ns        +0.162 ns
buf_1             +0.658 ns        +0.097 ns
================  ===============  ================

The path needed no delay cell at all (+0.097 ns of hold with a buf_1).
The hold misses at ff run from the input buffers through three gates
into ``u_dispatch.end_on_header_reg`` and ``u_dispatch.end_seen_reg``,
which are clocked 0.26 ns after the mean arrival that the port budgets
count from.

2 Stage
=======

``flow/mullion_t1/ports.tcl`` (stage ``5_6_ports``) reads the extracted
wires of the abutment stage and routes the top again whole, as after
every repair of the top. Between these steps it does two things:

- It repairs hold to 0.05 ns. Two hold buffers went in.
- It gives each delay cell on a path that misses setup the first cell
  of its list, of the same width, that meets setup and hold by 0.05 ns.
  For a dlygate4sd3_1 the list holds clkdlybuf4s15_1 ahead of
  clkdlybuf4s25_1, which is slower, so the choice is not the slowest
  cell that would meet both. ``hold22452`` became clkdlybuf4s15_1, and
  clkdlybuf4s25_1 was not tried.

Two trial runs outside make stopped before the stage worked. The first
read a timing path after a cell had been replaced and hit an assertion
in the timer. The second ran the hold repair after the replacement and
stopped on ``EST-0104`` (inconsistent parasitics state). The stage now
lists the cells first and repairs hold before the replacement.

==================================  ========  ========  =======  ======================
Stage (flow's extraction, ss)       WNS ns    TNS ns    Hold ns  Changes
==================================  ========  ========  =======  ======================
R43 final                           -0.49     -0.49     +0.02    --
Port stage and final                +0.39     0.00      +0.08    5 cells, routed whole,
                                                                 no violation
==================================  ========  ========  =======  ======================

3 Sign-off
==========

The pending row ``mullion_t1:slack`` was removed before the run, and the
top was signed off with ``signoff run signoff/mullion_t1.toml -j 8
--record``:

.. code-block:: text

   SIGNOFF OPEN mullion_t1 (not signed off): 28 passed; open: electrical, levels;
                not applicable: frozen, rebuilt, faults, record
   fail slew/func/ss_100C_1v60: 236 pins over; worst _13478_/B 2.381 ns (at most 0.5),
        place19953/A 2.373 ns (at most 0.5)
   PASS slack 69 of 69 items passed

Setup is +0.513 ns at ss and hold +0.094 ns at ff, in every mode. Slew is
over 0.5 ns on 236 pins at ss, 14 at tt and 4 at ff. The levels check
is open because the partition's own run (R43) is open. DRC, LVS,
antennas, IR drop (0.783%), the crossings (14 of 14), the bench and the
gate-level runs pass. Power is 241.91 mW.

=====================================  ===================  ===================
Figure (sign-off)                      R43                  R44
=====================================  ===================  ===================
Top setup at ss                        -0.376 ns, 1 end     +0.513 ns
Top hold at ff                         -0.017 ns, 2 ends    +0.094 ns
Top slew pins over 0.5 ns at ss        239                  236
=====================================  ===================  ===================

4 Own checks
============

=========================  ===============================================
Check                      Result
=========================  ===============================================
Flat timing, func and      setup -0.541 ns ss (232 endpoints, the four
bist                       partitions' context loops), +4.397 ns ff; hold
                           +0.465 ns ss, +0.054 ns ff (FAIL on setup)
Flat timing, shift         setup +1.385 ns ss, +8.149 ns ff; hold +0.465
                           ns ss, +0.054 ns ff; none unconstrained (PASS)
Clock through both levels  insertion 6.073 ns ss (limit 6.0, FAIL), 2.374
                           ns ff; skew 0.631 ns ss (derated 1.177 ns),
                           0.261 ns ff
Scan shift                 partition 2 chains, top 10 chains, pass; the
                           cut-chain copy fails
Four-state reset           348 samples, no unknown, pass; the planted
                           unknown fails on reg_ack
Scan capture               partition 8 patterns, top 4 patterns (10
                           chains, 2,572 outputs, 2,320 s), pass; the
                           flipped-bit and held-net copies fail
=========================  ===============================================

Floorplan and IR split were run on R43 and pass. The partition's
databases are the same, and the top's cells moved only in the port
stage. They were not run again on R44.

5 Context unit trial
====================

A copy of the RTL in which the context unit writes a quad's
significance into its rows one cycle after the quad was laid out as a
partition of its own. Nothing of it is on main. At the end of a row the
next quad is column 0, whose window, columns -1 to 2, quads 0 and 1
wrote many cycles before, so the rows need not take the quad being
decoded. The rows and the ring then leave the loop.

- The partition's bench passed 11 of 11 on that RTL. Bench cycles were
  41,199 and the dense block took 654 cycles, both as on main. Coverage
  and mutants passed as well.
- The top's bench on the same RTL passed 16 of 16, at 8 samples per
  cycle and 10,821 cycles, and so did its coverage and mutant checks.
- Synthesis gave 32,101 cells.
- On the flow's extraction after the second ECO round the partition
  read -0.26 ns, TNS -1.28 ns (R43 -0.52 ns, TNS -12.64 ns). The worst
  endpoints are ``u_context.write_rho[2]`` and the VLC decoder's
  ``left_rho`` and ``window`` registers.

- Its final partition read -0.33 ns, TNS -1.60 ns on the flow's
  extraction. A sign-off run of the trial partition, into a folder of
  its own without ``--record``, read the following:

  .. code-block:: text

     fail setup/func/ss_100C_1v60: -0.33096 ns (at least 0), u_vlc.window[0]_reg/Q to
          u_context.write_rho[2]_reg/D; 14 of 9002 endpoints miss, by 1.602 ns in all
     fail slew/func/ss_100C_1v60: 5 pins over; worst wire6104/A 1.822 ns (at most 1.5)
     fail capacitance/func/ss_100C_1v60: 2 pins over; worst _36765_/Y 106.8 fF (at most 85.15)

  Hold was +0.110 ns. The record check failed because the run was not
  recorded. DRC, LVS, antennas, equivalence and the gate-level runs
  passed.

No top was laid out on the trial partition's views.

6 Not done
==========

- No ECO for the partition's context loop (-0.541 ns) or the top's 236
  slew pins. The flat clock insertion of 6.073 ns is not mended.
- R44 was built once by make in the working area, after R43, and no
  clean clone rebuilt it.
