Run 005: whole sign-off of both levels and release 1.0
=======================================================

The layouts of release 1.0: the tile of run 004, unchanged, and the top
rebuilt by the flow of commit 0b26969, whose rows keep 2.5 um from the
memories' pin edges (run 004's NW.b1 miss). Both were built from an empty
build folder at six threads, with the ECO stage in the chain, and ``signoff run``
was taken whole at each level with eight threads and ``--record``, the tile
first (33 minutes) and the top on the tile's report (15 minutes).

Flow
----

=======================  =====================  =====================
figure                   mle_tile               mle_top
=======================  =====================  =====================
die                      1,486.08 x 2,222.64    6,805.92 x 2,271.78
                         um, 3,303,016 um2      um, 15,461,610 um2
utilization (own check)  68.2% of the core      62.8% of the west and
                                                east regions
global route overflow    0                      0 on every layer
router violations        0                      0
setup, hold after ECO    +0.264, +0.115 ns      +0.813, +0.134 ns
hold buffers (own)       0.04% of cell area     1.10% of cell area
memory clock lead        -                      1.901 ns slow, 0.638
                                                fast (clock tree stage)
pin offset (own)         0 um, 261 pairs, 783 meetings
channels (own)           14.88 um, 14.88 um, 14.88 um
=======================  =====================  =====================

Whole runs
----------

Lines of the reports::

    mle_tile  PASS  slack        39 of 39 items passed, 279 s
    mle_tile  PASS  routing      6 of 6 items passed, 1138 s
    mle_tile  PASS  drc          3 of 3 items passed, 1289 s
    mle_tile  PASS  power        4 of 4 items passed, 1340 s
    mle_tile  PASS  gatesim      24 of 24 items passed, 1389 s
    mle_tile  OPEN  mutants      1 of 2 items passed, 1512 s
                    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    mle_tile  PASS  lvs          9 of 9 items passed, 1691 s
    mle_tile  SIGNOFF OPEN mle_tile (not signed off): 27 passed; open: mutants

    mle_top   PASS  slack        45 of 45 items passed, 81 s
    mle_top   PASS  ir           2 of 2 items passed, 196 s
    mle_top   PASS  drc          3 of 3 items passed, 561 s
    mle_top   PASS  lvs          11 of 11 items passed, 601 s
    mle_top   PASS  mutants      2 of 2 items passed, 870 s
    mle_top   OPEN  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/mle_tile/report.json says OPEN
    mle_top   SIGNOFF OPEN mle_top (not signed off): 29 passed; open: levels

=====================  =====================  =====================
figure                 mle_tile               mle_top
=====================  =====================  =====================
setup slack, slow      +0.254 ns              +0.545 ns
hold slack, fast       +0.107 ns              +0.098 ns
static drop            0.055% (0.65 mV)       0.160% (1.92 mV), tiles
                                              as abstracts
power, workload        167.6 mW               710 mW with the tiles
synthesized cells      130,840                9,885
mutants                24 of 30 (open)        28 of 30, control 16
                                              of 20
=====================  =====================  =====================

The project's own checks (``make checks`` and ``make check-floorplan``) on
the same layouts, with sign-off's netlists and parasitics where they need
them: all passed.

=====================  ==================================================
check                  figure
=====================  ==================================================
flat timing            setup +0.362 ns (slow), hold +0.107 ns (fast),
                       65,768 compute flops and four tiles flat
clock skew             0.331 ns slow, 0.132 ns fast, over all compute
                       flops; neighbouring tiles 0.030 and 0.011 ns
utilization            tile 68.2%, top 62.8%
channels               14.88 um
hold buffers           0.04% (tile), 1.10% (top)
pin offset             0 um
four-state reset       89 controls over 400 cycles, 0 unknown
scan flush             17 chains of 4,109 to 5,023 flops, 0 broken
fit latency            3,282 cycles, spread 0
floorplan              tile and top PASS
=====================  ==================================================

The kit's extra DRC rules
-------------------------

Each level's final GDS was run once with ``extra_rules`` on, in a run of
its own (``signoff/mle_LEVEL_extra_rules.toml``, ``--only decks``, two
threads)::

    mle_tile  PASS  lvs          9 of 9 items passed, 1166 s
    mle_tile  PASS  drc          3 of 3 items passed, 5893 s
    mle_top   PASS  lvs          11 of 11 items passed, 631 s
    mle_top   PASS  drc          3 of 3 items passed, 2176 s

The top's run checks the top's own shapes, with the tiles (passed in the
tile's report) and the kit's SRAMs as black boxes. In the wells deck of the
top's whole run, 1,040 NW.b1 markers lie inside the array halves of the eight memories
of banks 0 and 3, which sign-off sets aside as inside the kit's macro; the
same cell in banks 1 and 2 shows none. The cause (how the deck joins the
array's NWell strips into nets) was not isolated.

Release runs
------------

``signoff run --release`` at each level on the same layouts, the tile
first (four threads, 45 minutes; a first try at eight threads beside both
extra-rules runs ran out of memory and was stopped by the kernel) and the
top on the tile's release report (eight threads, 18 minutes)::

    mle_tile  FAIL  mutants      1 of 2 items passed, 2704 s
                    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    mle_tile  PASS  record       18 of 18 items passed, 0 s
    mle_tile  SIGNOFF FAIL mle_tile (not signed off): 28 passed; failed: mutants

    mle_top   FAIL  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/release_tile/report.json says FAIL
    mle_top   PASS  record       18 of 18 items passed, 0 s
    mle_top   SIGNOFF FAIL mle_top (not signed off): 30 passed; failed: levels

A release admits no open item, so the tile's mutation score, open in the
whole run, fails it, and the top's ``levels`` check follows the tile. Every
other check passed at both levels, and ``record`` found every figure equal
to the whole runs' within its tolerance. Over 10,000 cells the release
leaves the kit's extra DRC rules out; their runs are given above.

Before and after
----------------

====================  =======================  =======================
figure                run 004                  run 005
====================  =======================  =======================
top DRC (main rules)  448 markers (NW.b1)      0
top setup, hold       +0.663, +0.116 ns        +0.545, +0.098 ns
top utilization       62.3%                    62.8%
top hold buffers      0.97%                    1.10%
====================  =======================  =======================

The rows that moved away from the memories' pin edges lost one site each
beside banks 0 and 2; repair then placed 79 more hold buffers in the top
(437 against 358), which gives the higher utilization and hold-buffer
share. The top's setup slack fell by 0.12 ns. Its worst path in run 005 is
the input from ``win_data[42]`` to the ingress register under the link's
2.9 ns port budget; run 004's worst path was not kept.
