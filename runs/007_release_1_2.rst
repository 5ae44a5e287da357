Run 007: latch stores, new outlines and release 1.2
===================================================

Release 1.1's tile held 16,890 registers, and most of its area and power
went to stores kept in scan flops with enable multiplexers that a pass
writes a few times. The tile's stores became latch arrays (commits e9dbb2a
to f0282ab, ``doc/recovery.rst``): the pixel store, the edge tables
(written by address, two tables for the three slots), the settings' three
copies, the solver's files and parameters and the pass headers, 6,396
latches in all. The outlines were derived again from the new cell area
(``scripts/outline.py``, commit 71aafaf). Both levels were built from the
RTL frozen at commit f0282ab by the flow files of commit 71aafaf,
at eight threads, on 2026-12-23.

Flow
----

=======================  =====================  =====================
figure                   mle_tile               mle_top
=======================  =====================  =====================
die (sign-off)           1,343.52 x 2,052.54    6,310.08 x 2,101.68
                         um, 2,757,628.54 um2   um, 13,261,768.93 um2
utilization (own check)  68.0% of the core      62.3% of the west and
                                                east regions
global route overflow    0                      0 on every layer
router violations        0                      0
ECO, before and after    setup 0.000, 0.000     setup +0.836, +0.836
                         ns (latches); hold     ns; hold +0.050,
                         +0.054, +0.115 ns;     +0.137 ns; 467 nets
                         172 nets rerouted      rerouted
hold buffers (own)       0.13% of cell area     1.00% of cell area
memory clock lead        -                      1.858 ns slow, 0.624
                                                fast (clock tree stage)
pin offset (own)         -                      0 um
channels (own)           -                      14.88 um, all three
=======================  =====================  =====================

A positive latch opens at the rising edge and takes its write register's
value launched at the same edge, so every path into a latch borrows time
and ends with a slack of exactly zero. The worst setup slack of the tile's
flop paths is +0.101 ns (stage B's FP units, sign-off's timing table at the
slow corner), and the paths out of the latches carry the borrowed time to
their readers, which all meet the period.

The first build, at run 006's outline, placed 1,859,851 um2 of cells at
56.7% of the old core. From that area ``scripts/outline.py`` sized the tile
at 68% with the block three times as long as tall (541 rows, 2,787 sites),
and the top's regions at 62% (a west region of 782.4 um).

Whole runs
----------

``signoff run`` whole at each level with six threads and ``--record``, the
tile first (58 minutes, beside the tile's extra-rules run and the
equivalence jobs) and the top on the tile's report (71 minutes, beside the tile's release run, the own checks and a clean clone's CI for its last part)::

    mle_tile  PASS  slack        39 of 39 items passed, 445 s
    mle_tile  PASS  lvs          9 of 9 items passed, 833 s
    mle_tile  PASS  drc          3 of 3 items passed, 1130 s
    mle_tile  PASS  coverage     3 of 3 items passed, 1572 s
    mle_tile  PASS  power        4 of 4 items passed, 1978 s
    mle_tile  PASS  ir           2 of 2 items passed, 2174 s
    mle_tile  PASS  gatesim      24 of 24 items passed, 2414 s
    mle_tile  OPEN  mutants      1 of 2 items passed, 3477 s
                    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    mle_tile  OPEN  goals        2 of 3 items passed, 0 s
                    fail cell_area_um2: 1.8608e+06 (at most 1.677e+06)
    mle_tile  SIGNOFF OPEN mle_tile (not signed off): 26 passed; open: mutants, goals

    mle_top   PASS  slack        45 of 45 items passed, 108 s
    mle_top   PASS  lvs          11 of 11 items passed, 681 s
    mle_top   PASS  ir           2 of 2 items passed, 902 s
    mle_top   PASS  drc          3 of 3 items passed, 1028 s
    mle_top   PASS  gatesim      24 of 24 items passed, 1809 s
    mle_top   PASS  mutants      2 of 2 items passed, 4245 s
    mle_top   OPEN  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/mle_tile/report.json says OPEN [open: listed at the block's level]
    mle_top   SIGNOFF OPEN mle_top (not signed off): 29 passed; open: levels

=====================  =====================  =====================
figure                 mle_tile               mle_top
=====================  =====================  =====================
setup slack, slow      0.000 ns (latches)     +0.784 ns
hold slack, fast       +0.091 ns              +0.109 ns
static drop            0.078% (0.93 mV)       0.169% (2.03 mV), tiles
                                              as abstracts
power, workload        121.9 mW               528 mW with the tiles
cell area              1,860,800 um2          322,590 um2
synthesized cells      115,094                9,885
mutants                25 of 30 (open),       28 of 30, control 17
                                              of 20
                       control 17 of 20
coverage               lines 98.98%,          lines 99.10%,
                                              branches 98.01%
                       branches 97.73%
=====================  =====================  =====================

The project's own checks (``make check-floorplan``, then ``make checks``)
on the same layouts, with sign-off's netlists and parasitics where they need
them: all passed (9 of 9, and the floorplan check at both levels).

=====================  ==================================================
check                  figure
=====================  ==================================================
flat timing            setup 0.000 ns (latches) and hold +0.359 ns at the
                       slow corner, setup 0.000 ns and hold +0.091 ns at
                       the fast corner, four tiles flat
clock skew             0.358 ns slow, 0.147 ns fast, over all compute
                       flops; neighbouring tiles 0.090 and 0.029 ns
utilization            tile 68.0%, top 62.3%
channels               14.88 um
hold buffers           0.13% (tile), 1.00% (top)
pin offset             0 um
four-state reset       89 controls, 0 unknown
scan flush             tile 17 chains of 183 to 628 flops, top 17 chains
                       of 1,059 to 2,694 flops, 0 broken
fit latency            3,282 cycles, spread 0
floorplan              tile (chains of 628 flops, ring chain 183) and top
                       PASS
=====================  ==================================================

A first whole run of the tile failed ``lvs``: the GDS files were those of
run 006, because only the DEF targets had been built after the RTL change.
``make eco-tile eco-top`` wrote the GDS again (28 s) and the runs above
started afresh. ``make signoff`` builds both files from a clean checkout.

The tile's surviving mutants
----------------------------

The draw on the new RTL leaves five survivors, four of them the same
expressions as run 006's (0, 1, 7 and 13, which was 14, and 16, which was
17). Run 006's survivor 28, the pixel clock gate stuck on, is no longer
drawn, and its proof left ``make proofs`` with it. Sign-off's prover
stopped each survivor's proof at 20 s of CPU.

``make proofs`` (5 minutes 30 seconds)::

    engine_valid           PASS proved             81s  property-directed reachability; registers 3478 merged to 23
    sum_bit                FAIL undecided         330s  no answer within 300 s
    formatter_slot         PASS proved             22s  property-directed reachability; registers 693 merged to 340
    add_infinity           PASS proved              5s  k-induction at depth 4, base case 24 frames; registers 398 merged to 116
    edge_clamp             PASS proved             69s  k-induction at depth 5, base case 24 frames; registers 1576 merged to 405
    engine_valid-bad       PASS counterexample     26s  frame 3
    sum_bit-bad            PASS counterexample     90s  frame 0
    formatter_slot-bad     PASS counterexample     80s  frame 148
    add_infinity-bad       PASS counterexample      2s  frame 3
    edge_clamp-bad         PASS counterexample     39s  frame 8
    add_infinity-open      PASS counterexample      2s  frame 3

Survivors 13 and 1 were worked against the specification with the
reference model. Survivor 13 changes the stage B adder only for (+inf) +
(+inf) and (-inf) + (+inf). The clamped update adds a finite parameter, a
back substitution that meets such a pair is already non-finite and is
cleared by the clamp with the same flag either way, and in the bounds every
pivot exceeds 2^-20 of its diagonal, which keeps ``|L|`` scaled by the
diagonals below 2^10 and every operand below 2^109. A search of 404 fits of
extreme windows under four accepted settings sets and 28,000 free sets of
sums met no such pair, its largest operand 2^35. Survivor 1 holds bit 37 of
the N-N Fisher sum at zero: the erf table never falls, so every addend
``Q_N * P_N`` is at least 0 and at most about 2^21, and the sum of 49
stays below 2^27. No test can catch either, so none was added, and the
tile's score stays at 25 of 30 in ``signoff/pending``, with the prover's
fixed CPU limit as a ``tool:`` row.

The prover's limit was tried again on 2026-12-23 with ``patience = 15``
in a scratch configuration that includes ``signoff/mle_tile.toml``
(``--only mutants``, four threads, 37 minutes). The result was the same,
25 of 30 with 2 proved equivalent, and every proof command again ran under
``prlimit --cpu=20`` (``--cpu=24`` for the seven proofs of spread), while
the bench runs beside them took no CPU limit at all.

The control draw left three survivors, which the bar of 14 of 20 allows
(17 caught):

- 95, bit 3 of the pixel path's ``issue_count`` set in every cycle that
  neither starts nor continues an issue. Every reader of the count is
  qualified by ``issuing``, and the count restarts at zero when issuing
  begins. The engines sample the pixel number that it gives at their
  phase-3 entries too, but only as the data of an invalid pixel, whose
  addends the sums drop. No output changes.
- 104, engine 1's ``in_first`` register taking the inverse of its next
  value. Engine 1 never issues a first pixel, so the only effect is one
  first flag in the first pixel period after reset, with its valid bit
  clear. It restarts the sums before any pass's first pixel can reach them,
  from a zero start it changes no sum register, and the first pixel of the
  first pass restarts every sum again. No output changes.
- 106, the compute side's ``pending`` left high after the acknowledge. A
  refresh then takes the snapshots again in every cycle until the request
  falls, so ``fits_done`` and ``fits_flagged`` can count a fit that left
  the tile after the acknowledge. The new bench ``tests/snapshot/`` (an
  ``[[extra_bench]]`` of the tile) times its refreshes so that a fit leaves
  a few cycles after the acknowledge, and catches the mutant: applied by
  hand to a copy of ``mle_handshake_compute``, it fails with 8 wrong
  counts in 36 refreshes (``BENCH FAIL refresh 11``). With the real design
  it passes, and ``make snapshot`` also runs it with the expected
  snapshot moved to the request's fall, which must fail (7 wrong counts).

For 95 and 104 a miter on the pixel path, with the harness of
``sum_bit``, was tried and gave no answer within 600 s, as did the bad
input of each, so neither was kept in ``make proofs``. They stand on the
reasoning above.

The kit's extra DRC rules
-------------------------

Each level's final GDS was run with ``extra_rules`` on, in a run of its own
(``--only decks``)::

    mle_tile  PASS  lvs          9 of 9 items passed, 656 s
    mle_tile  PASS  drc          3 of 3 items passed, 1959 s
    mle_top   PASS  lvs          11 of 11 items passed, 583 s
    mle_top   PASS  drc          3 of 3 items passed, 1043 s

Release runs
------------

``signoff run --release`` on the same layouts, the tile with five threads
(69 minutes, beside the top's whole run and a clean clone's CI)::

    mle_tile  FAIL  mutants      1 of 2 items passed, 4123 s
                    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    mle_tile  FAIL  goals        2 of 3 items passed, 0 s
                    fail cell_area_um2: 1.8608e+06 (at most 1.677e+06)
    mle_tile  PASS  record       18 of 18 items passed, 0 s
    mle_tile  SIGNOFF FAIL mle_tile (not signed off): 27 passed; failed: mutants, goals

A release admits no open item, so the tile's mutation score and its cell
area fail it. Every other check passed, and ``record`` found every figure
equal to the whole run's within its tolerance.

The top's first release run was started beside the tile's and stopped
with the session after ``gatesim``. It was run again, with no other whole
run beside it, on the same layouts and the tile's release report with six
threads (67 minutes)::

    mle_top   PASS  mutants      2 of 2 items passed, 3995 s
    mle_top   FAIL  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/release_tile/report.json says FAIL
    mle_top   PASS  goals        4 of 4 items passed, 0 s
    mle_top   PASS  record       18 of 18 items passed, 0 s
    mle_top   SIGNOFF FAIL mle_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every check of the top's own passed, with setup +0.784 ns, hold +0.109 ns
and 527.84 mW as in the whole run. Its ``levels`` check fails because the
tile's release fails.

From a clean checkout
---------------------

``make signoff`` was run on 2026-12-23 in a fresh clone of commit a468765,
with an empty build folder and an empty HOME, after the top's release run
had ended. Its layout targets were built first by the same clone (5.5
minutes), then ``make signoff`` ran the whole sign-off of each level, the
floorplan check and the own checks (119 minutes)::

    mle_tile  SIGNOFF OPEN mle_tile (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, macros, rebuilt, levels, faults
    mle_top   SIGNOFF OPEN mle_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
    floorplan tile: PASS, top: PASS
    checks    9 passed, 0 failed

The routed DEF files and final netlists of both levels equal run 007's,
and every figure of each report, run times aside, equals the whole run's. The GDS
files differ only in the time stamps of their library and structure
records. ``signoff lock`` passed.

The snapshot bench
------------------

With ``tests/snapshot/`` added as an ``[[extra_bench]]`` of the tile
(commit aae3e04), ``--only coverage,mutants`` at four threads on the same
RTL (39 minutes)::

    mle_tile  PASS  coverage     3 of 3 items passed, 467 s
    mle_tile  OPEN  mutants      1 of 2 items passed, 1915 s
                    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
                    note: control: 85.0% by the design's own bench alone, which is what binds at a release

The control draw rises to 18 of 20 (90%), with survivor 106 caught. The
five survivors of the full draw and the control survivors 95 and 104 are
unchanged. Coverage stays at 98.98% of lines and 97.73% of branches.

Before and after
----------------

====================  =======================  =======================
figure                run 006                  run 007
====================  =======================  =======================
tile cell area        2,236,400 um2            1,860,800 um2
tile power            167.6 mW                 121.9 mW
tile synthesized      130,840 cells, 16,890    115,094 cells, 6,396
                      registers                latches and 10,231 flops
tile die              1,486.08 x 2,222.64 um   1,343.52 x 2,052.54 um
top die               6,805.92 x 2,271.78 um   6,310.08 x 2,101.68 um
tile setup, hold      +0.254, +0.101 ns        0.000 (latches), +0.091 ns
top setup, hold       +0.565, +0.124 ns        +0.784, +0.109 ns
tile drop             0.055%                   0.078%
block power           710 mW                   528 mW
tile mutants          24 of 30                 25 of 30
top hold buffers      1.15%                    1.00%
====================  =======================  =======================

The tile by unit is in ``doc/recovery.rst`` (Result).

Not run or not checked
----------------------

- The top's release run did not end before this record (above).
- ``make signoff`` on a clean checkout was not run on these layouts. A
  clean clone's ``make ci`` (commit ace9de5, an empty HOME) built both
  levels through detailed routing, and its routed databases
  (``5_route.odb``) equal run 007's byte for byte at both levels; the ECO
  stage, the GDS and the sign-off runs of a clean checkout were not
  repeated.
- The changed modules were not proved equal to release 1.1's by the
  equivalence tool (``make equiv-release``: one difference outside the
  interface's rules, three without an answer, ``doc/recovery.rst``).
- ``make views`` rebuilt every hand-off view from run 007's layouts, with
  no failed read-back, and ``doc/integration.rst`` and ``doc/pins.rst``
  take run 007's figures. The wells script (``scripts/macro_wells.py``) was
  not run again, and its results in the integration notes are run 006's.
