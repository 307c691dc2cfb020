.. ============================================================================
.. r7_mutants.rst
.. Mutant runs of the testbench
.. ============================================================================

=====================
R7 Mutant Runs
=====================

``signoff run signoff/mullion_t1.toml --only lock,design,bench,mutants``,
as the test command runs it, drew 30 mutants over all modules and 20 in
control logic. The results before and after the bench gained its BUSY,
test-mode and throughput checks are given below.

=========  ==============================  ==============================
Draw       commit aadc5b8                  commit b6ac1ff
=========  ==============================  ==============================
all        25 of 30, 83.3% (bar 85%)       25 of 30, 83.3% (bar 85%)
control    13 of 20, 65% (bar 70%)         passes
=========  ==============================  ==============================

A second run on the same RTL as aadc5b8 caught 24 of 30 (80%) in the draw
over all modules and passed the control draw. Mutants whose proof is still
undecided after about a minute count as survivors, and the runs here
shared the machine with the flow, so verdicts near the limit vary from run
to run. The pending row therefore names the whole check.

The BUSY check (STATUS polled through a BIST run with the core clock slowed
to a third of the register clock, since at the nominal ratio the core
answers within one register cycle) and the test-mode run, in which a reset
pin must act at once, caught the two survivors they were written for. The
draw moved with the RTL, so new expressions entered it. The survivors of
the draw over all modules at b6ac1ff are::

    rtl/top/mullion_bist_collar.v:84      march_addr[2] inverted
    rtl/dec/mullion_dec_fetch_stream.v:224  position bit 1 stuck at 0
    rtl/dec/mullion_dec_fetch.v:136       slot release term stuck at 1
    rtl/dec/mullion_dec_unpack.v:356      '!x_phase' stuck at 1
    rtl/dec/mullion_dec_sigprop.v:67      active stuck at 1

The first permutes the addresses of a March C- run, which a fault-free SRAM
answers alike, so no test at the ports can see it. The others change when
a unit issues or releases and gave identical samples and cycle counts in
all twelve runs. Each needs a directed test that reaches the corner it
guards, which is open, and the bar for the draw over all modules stands in
the pending list. The throughput bound added to the workload (11,008
cycles) caught none of the listed survivors.
