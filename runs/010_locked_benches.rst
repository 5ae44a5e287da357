Run 010: sign-off's function checks with the corrected testbenches
==================================================================

The testbenches and vectors of the tree now count ``fits_flagged`` as the
RTL does, and every check runs them (commit b965b47): sign-off at both
levels, ``make bench``, ``make snapshot``, ``make engines`` and the
fit-latency check. The copy of the sources under ``build/eco/src``, its
patch and ``make eco-bench`` are gone. Nothing of the RTL, the
constraints, the flow or the layouts changed, so the layouts and netlists
of run 009, which release 1.4 ships, stand. This run repeats sign-off's
function checks on them, on 2026-12-25.

The testbenches
---------------

The top and snapshot testbenches count a fit in ``fits_flagged`` when its
header has ``singular`` or ``non_finite`` set. The top bench bounds the fit
latency by 3,300 cycles with two engines and 6,300 with one, and the case
``non_finite`` is one of its cases, with the run ``+test=non_finite`` in
``tb/runs.txt``. ``model/make_cases.py`` writes the case (seed 1008), and
``make model`` finds every committed vector reproduced (19 passed).

``tb/runs.txt`` holds thirteen runs, and sign-off's design check takes
twelve at most: a design file with all thirteen failed it (``fail
bench/runs: 13 runs (at most 12)``). Both design files therefore hold the
twelve other than ``+test=traffic +seed=17``, which each level's
configuration runs as an ``[[extra_bench]]``. In run 009's coverage data no
line or branch of the RTL was reached by the traffic run alone (the lines
that it alone reached were the testbench's), and in runs 009 and 010 no
caught mutant names it as its catching run. What the change costs: the
gate-level simulation no longer runs the traffic run, and at a release,
which counts the design's own runs alone, coverage and mutants leave it
out. ``make bench`` runs all thirteen.

Commands
--------

Both configurations side by side, beside ``make bench``, ``make
snapshot``, ``make engines`` and, from 14:13, CI on a clean clone::

    signoff run signoff/mle_tile.toml --only lock,design,bench,gatesim,coverage,mutants -j 4 --out build/signoff_fn_tile
    signoff run signoff/mle_top.toml --only lock,design,bench,gatesim,coverage,mutants -j 4 --out build/signoff_fn_top

The tile (69 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 1197 s
    PASS  coverage     3 of 3 items passed, 1341 s
            note: lines: 99.1% by the design's own bench alone, which is what binds at a release
            note: branches: 98.3% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 2360 s
    OPEN  mutants      1 of 2 items passed, 4117 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL mle_tile (not signed off): 5 passed; open: mutants

The top (99 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 1016 s
    PASS  coverage     3 of 3 items passed, 1085 s
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 98.5% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 2476 s
    PASS  mutants      2 of 2 items passed, 5958 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL mle_top (not signed off): 6 passed

Figures
-------

====================  =====================  =====================
figure                run 009                run 010
====================  =====================  =====================
bench runs            12 + non_finite extra  12 + traffic extra
gate-level runs       24 of 24 each level    24 of 24 each level
tile lines            99.1%                  99.1%
tile branches         98.3%                  98.3%
top lines             99.2%                  99.2%
top branches          98.5%                  98.5%
tile mutants          25 of 30               25 of 30
tile control          18 of 20               18 of 20
top mutants           27 of 30               27 of 30
top control           17 of 20               17 of 20
cycles a fit          275                    275
fit latency           3,282, spread 0        3,282, spread 0
====================  =====================  =====================

The tile's draw leaves the five survivors of runs 007 to 009 (0, 1, 7, 13
and 16), and its control draw 95 and 103, as in run 009. Every proof
command of the tile's mutants ran under ``prlimit --cpu=20`` (22 commands)
or ``--cpu=24`` (5), so the survivors' proofs end undecided as before and
the ``tool:`` row of ``signoff/pending`` stands.
The top's draw leaves run 009's survivors, 13, 27 and 30, and in control
93, 98 and 106. Control 108 (the compute side's acknowledge stuck high),
which failed ``+test=ring +seed=5`` in run 009, now hangs that run, which
also counts as caught.

Own benches
-----------

``make bench`` in Verilator (``BENCH_ONLY=verilator``), all thirteen runs
of ``tb/runs.txt``: 13 passed, the workload at 275 cycles a fit and a fit
latency of 3,282 cycles with a spread of 0, which ``scripts/fit_latency.py``
accepts (limit 3,300 with two engines). In the four-state simulator
(``BENCH_ONLY=four-state``) the same thirteen runs pass too, in 36 s
together, with the same three figures. ``make snapshot``: seeds 1, 2, 3
and 5 pass, and the late model fails each of them on mismatched counts.
``make engines`` holds the one-engine runs to every check of the bench::

    PASS top workload, slot_tables: 48 fits checked, latency 6258 cycles, spread 0, 539 cycles a fit
    PASS top bank_burst, slot_tables: 32 fits checked
    PASS top workload, shared_tables: failed, as it must, with 10 fit words wrong and 57 failed assertions
    PASS top bank_burst, shared_tables: failed, as it must, with 10 fit words wrong and 52 failed assertions

The top bench, built from ``build/bench/files.f`` with
``rtl/mle_formatter.sv`` replaced, fails the RTL with the former count of
every flagged fit (``eco/rtl.patch`` reversed) in ``+test=degenerate
+seed=3`` (3 errors) and ``+test=non_finite`` (4 errors), and the RTL with
``non_finite`` left out of the count in ``+test=non_finite`` (4 errors),
every error a read of ``fits_flagged``. These three runs were made by hand
and are not a script of the project.

CI
--

``.ci/run`` on a clean clone of commit a8dd536 with an empty HOME (118
minutes, exit status 0), beside the function checks above until 15:15::

    failed as signoff/pending lists: proofs mutants-tile
    17 passed, 2 failed

The two steps of the testbench copy (``bench-copy`` and ``eco-bench``) are
gone, so 17 steps pass where 19 passed at commit c0c289c. Later commits
change only ``doc/``, ``runs/`` and the README.

Not run
-------

The layout checks of sign-off (the layouts did not change), the release
runs, the kit's extra rules, and the one-engine top bench in runs other
than ``workload`` and ``bank_burst +seed=13``.
