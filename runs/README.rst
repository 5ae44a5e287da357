Runs
====

Every run that decided something, with its record. Timing is at the slow
corner for setup and the fast corner for hold, with 5% derates. Rows marked
flow are the flow's own reports; rows marked sign-off are ``signoff run``.

===  ======  ==============  =========  =========  ==========  ==============  =====  ===========
run  level   stage reached   WNS (ns)   TNS (ns)   hold (ns)   overflow        DRC    cell area
===  ======  ==============  =========  =========  ==========  ==============  =====  ===========
001  tile    GDS (flow)      +0.09      0                      109 edges       0      2.24 mm2
001  top     GDS (flow)      -2.99      -664                   4,812 edges     0      0.32 mm2
002  tile    sign-off        +0.050     0          +0.099                      0      2.24 mm2
003  tile    sign-off        +0.361     0          +0.081      0               0      2.23 mm2
003  top     sign-off        +0.418     0          +0.115      1 edge          0      0.32 mm2
004  tile    sign-off        +0.254     0          +0.107      0               0      2.24 mm2
004  top     sign-off        +0.663     0          +0.116      0               448    0.31 mm2
005  tile    sign-off        +0.254     0          +0.107      0               0      2.24 mm2
005  top     sign-off        +0.545     0          +0.098      0               0      0.32 mm2
006  tile    sign-off        +0.254     0          +0.101      0               0      2.24 mm2
006  top     sign-off        +0.565     0          +0.124      0               0      0.32 mm2
007  tile    sign-off        0.000      0          +0.091      0               0      1.86 mm2
007  top     sign-off        +0.784     0          +0.109      0               0      0.32 mm2
008  tile    sign-off        0.000      0          +0.105      0               0      1.89 mm2
008  tile    ECO sign-off    0.000      0          +0.105      0               0      1.89 mm2
008  top     sign-off        +0.931     0          +0.129      0               0      0.32 mm2
008  top     ECO sign-off    +0.931     0          +0.129      0               0      0.32 mm2
009  tile    sign-off        0.000      0          +0.099      0               0      1.89 mm2
009  top     sign-off        +0.718     0          +0.130      0               0      0.32 mm2
===  ======  ==============  =========  =========  ==========  ==============  =====  ===========

Records: ``001_first_layouts.rst``, ``002_tile_signoff_1.rst``,
``003_final_signoff.rst``, ``004_new_outlines_signoff.rst``,
``005_release_1_0.rst``, ``006_release_1_1.rst``, ``007_release_1_2.rst``,
``008_release_1_3.rst``, ``009_release_1_4.rst``, and
``010_locked_benches.rst``, which repeats run 009's function checks with
the testbenches of the tree on the same layouts. The tile WNS of runs 007
to 009 is that of the paths into its latches, which borrow time up to zero
slack; the worst flop path has +0.101 ns in run 007, +0.333 ns in run 008
and +0.316 ns in run 009 (``make latch-borrow``). Run 004's top DRC count is
that of its run on the second build, at commit 63253c4 (rule NW.b1).
``signoff.csv`` holds the main figures of the last recorded sign-off of each
level, which sign-off's ``record`` check compares later runs with.