.. ============================================================================
.. r5_rtl_reading.rst
.. RTL as the sign-off reads it
.. ============================================================================

=====================================
R5 RTL as the Sign-off Reads It
=====================================

The first mutant run (commit 4feff87) stopped before drawing a mutant::

    error run: with no mutant on, run test=workload of mullion_t1_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL block 0 (segment 0)
    stripe 0 pair 0: got 0000000a000000030001fffb0003fffe,
    expected 0000fff7000000010001fffb0003fffe

Substituting one module at a time, read through the sign-off's front end,
into the simulated RTL isolated the VLC decoder. Its U-VLC helper functions
were static and were called from two processes, so a function argument was
one variable written by both. Simulation evaluates the processes one after
the other, but synthesis builds a net with two drivers, and a later
clean-up merged them. The functions were made automatic (commit 2ce9fc1).
A proof through the same passes shows the logic of the new file equal to
the old file as read by the other front end.

The same search found a loop variable shared by two always blocks in the
fetch unit, which gave 64 two-driver warnings a partition and no failure.
Each block now has its own (commit aadc5b8).

A second baseline failure came from the SigProp decoder's left-column
register, which had no reset and kept a stale value after a core reset in
mid-block. It gave random results from random start states in the
resets_core run, and it has a reset since commit 626d9ce.
