Runs
====

Each row is one run of the flow. Slack figures are at the SS corner with 5% derates and the
33 ps setup uncertainty. Before clock tree synthesis the clock is ideal, and hold is then only
indicative. Area is the standard-cell area with scan, taps and repair buffers.

=== ======================== ======== ============ ============== ============ ========== ========= =================
Run Design                   Stage    WNS (ps)     TNS (ps)       Hold (ps)    Overflow   DRC       Cell area (um2)
=== ======================== ======== ============ ============== ============ ========== ========= =================
1   64 and 48 slots          synth    not timed    not timed      not timed    n/a        n/a       15,838 and 14,146
2   64 slots, 147 x 294 um   place    -395.4       -4,394         -9.4         5.7% tiles not run   18,057
3   48 slots, 159.4 x 318.8  place    -19.6        -19.6          -9.6         2.4% tiles not run   15,563
4   48 slots, 158.5 x 317.0  place    +22.3        0              not read     none (1)   not run   15,511
4                            cts      +0.6         0              -0.6 (2)     n/a        n/a       17,515
4                            grt      +1.4         0              0 (2)        none       n/a       not read
4                            route    not read     not read       not read     none       21,227    not read
=== ======================== ======== ============ ============== ============ ========== ========= =================

Run 4: setup at placement is in the functional constraints (the flow's own read -49.2 ps, all
on ``scan_enable``). (1) Global route of the placement before the tree. (2) Against the 15 ps
hold margin of the flow. The route row is the full route, stopped during its third iteration.
