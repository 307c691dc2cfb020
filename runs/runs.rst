.. ============================================================================
.. runs.rst
.. Table of implementation and verification runs
.. ============================================================================

=====================
Mullion-T1 Run Table
=====================

Each row is one run that decided something. Slack is at ss_100C_1v60 with
5% OCV and the setup uncertainty, and hold at ff_n40C_1v95, both with ideal
clocks before the tree. Area is the placed standard-cell area. A dash
means the stage did not produce the figure.

=====  =======  ===========  ===========  =======  =======  ========  ========  =====  ============  ==================================
Run    Commit   Level        Stage        WNS ns   TNS ns   Hold ns   Overflow  DRC    Area um2      Record
=====  =======  ===========  ===========  =======  =======  ========  ========  =====  ============  ==================================
R1     4feff87  mullion_dec  synthesis    --       --       --        --        --     238,555       trial synthesis and sizing
R1     4feff87  mullion_t1   synthesis    --       --       --        --        --     about 109,000 trial synthesis and sizing
R2     aadc5b8  mullion_dec  placement    -0.19    -1.67    +0.05     --        --     261,836       partition placement
R3     aadc5b8  mullion_t1   placement    +1.67    0        +0.05     --        --     4,453,992     top placement (with macros)
R4     aadc5b8  mullion_t1   RTL bench    --       --       --        --        --     --            bench figures and throughput
R5     2ce9fc1  mullion_t1   RTL mutants  --       --       --        --        --     --            RTL as the sign-off reads it
R6     b6ac1ff  mullion_t1   RTL bench    --       --       --        --        --     --            refinement stream hand-over
R6     b6ac1ff  mullion_dec  placement    -0.24    -1.61    +0.05     --        --     267,732       refinement stream hand-over
R7     b6ac1ff  mullion_t1   RTL mutants  --       --       --        --        --     --            mutant runs
=====  =======  ===========  ===========  =======  =======  ========  ========  =====  ============  ==================================

No level has been through the clock tree, routing or a whole sign-off
run yet, so overflow and DRC counts do not exist.
