Run 004: the new outlines at 68% and 62%
=========================================

Both levels were rebuilt on the new outlines by the flow of commit d48bc84
from the RTL frozen at commit 818ffee: the tile at 68% (commit ca2b9f2) and
the top's west region with the SRAMs in four upright bank columns (commit
64ff763), with the ECO stage in the chain, on 2026-12-22. The layouts were
built twice, the second time from an empty build folder at commit 63253c4,
whose flow files are those of d48bc84. Flow, views and sign-off figures came
out the same both times at six threads.

Flow
----

=======================  =====================  =====================
figure                   mle_tile               mle_top
=======================  =====================  =====================
die                      1,486.08 x 2,222.64    6,805.92 x 2,271.78
                         um, 3,303,016 um2      um, 15,461,610 um2
utilization (own check)  68.2% of the core      62.3% of the west and
                                                east regions
global route overflow    0                      0 on every layer
router violations        0                      0
setup, hold after ECO    +0.264, +0.115 ns      +0.948, +0.144 ns
hold buffers (own)       0.04% of cell area     0.97% of cell area
memory clock lead        -                      1.888 ns slow, 0.625
                                                fast (clock tree stage)
pin offset (own)         0 um, 261 pairs, 783 meetings
channels (own)           14.88 um, 14.88 um, 14.88 um
=======================  =====================  =====================

Sign-off
--------

``signoff run`` whole at the tile, eight threads, ``--record`` (33 minutes,
the same figures on both builds)::

    mle_tile  PASS  size         2 of 2 items passed
    mle_tile  PASS  slack        39 of 39 items passed
    mle_tile  PASS  drc          3 of 3 items passed
    mle_tile  PASS  lvs          9 of 9 items passed
    mle_tile  OPEN  mutants      1 of 2 items passed
                    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    mle_tile  SIGNOFF OPEN mle_tile (not signed off): 27 passed; open: mutants

Setup +0.254 ns at the slow corner, hold +0.107 ns at the fast one, 167.6 mW
on the workload, static drop 0.055%, 130,840 synthesized cells.

The top's whole run on the first build recorded its figures in
``signoff.csv`` (setup +0.663 ns, hold +0.116 ns, 710.2 mW), but its report
was not kept, and its DRC result is not known. The whole run on the second
build (commit 63253c4) of the same layout failed on DRC and was stopped
there::

    mle_top   FAIL  drc          3 of 4 items passed, 600 s
              fail rule/NW.b1: 448 of '5.1.NW.b1 : Min. PWell width between NWell regions
              (different net) is 1.8 um' at (419.86, 1897.56) in mle_top, ...

The kit's extra DRC rules at the tile (``signoff/mle_tile_extra_rules.toml``,
``--only decks``): the run on the first build passed (drc 3 of 3, 7,195 s;
lvs pass). The run on the second build's GDS is recorded in run 005.

Cause and fix
-------------

- NW.b1 at the top. The markers are strips of 1.71 um between the east
  (pin) edges of banks 0 and 2 and the first rows of their pin channels,
  223 a bank. The memory's NWell reaches 0.225 um past its pin edge (its GDS
  extends to y = -0.225 um under a LEF outline that starts at 0), and a
  cell's NWell reaches 0.24 um past the end of its row. With rows 2 um from
  the macro, snapped to 2.18 um by the site grid, 1.71 um of PWell remained
  against the rule's 1.8. Banks 1 and 3 face their channels with the
  mirrored edge, where the row ends 1.94 um from the NWell and passed. The
  rows now keep 2.5 um from the macros' west and east edges (commit
  0b26969), which leaves 2.2 um of PWell; run 005.
- Mutants, 23 to 24 of 30: the degenerate run now holds faint noise-free
  spots whose Fisher matrix rounds to a negative pivot, which catches the
  pivot compare's mixed-sign mutant, and the result port is checked in every
  cycle between words. The six survivors and the attempts on them stand in
  ``signoff/pending``.
- The tile views that the flow writes for the top took the nominal
  parasitics at every corner, which read up to 0.39 ns more setup slack at
  the slow corner across the tiles' edges than the flat netlists. They now
  take the corner-scaled parasitics of the hand-off views, which agree within
  11 ps (commit d48bc84).
- Run 003's one global-route overflow edge lay at a strap column of the old
  west region. The redesign took the memories' Metal5 strap columns out
  (TopMetal1 crosses the turned memories' Metal4 supply pins directly), and
  the top routes with no overflow on any layer. The old edge's cause was not
  isolated further.

Before and after
----------------

====================  =======================  =======================
figure                run 003                  run 004
====================  =======================  =======================
tile die              3,383,040 um2, 66.4%     3,303,016 um2, 68.2%
tile setup, hold      +0.361, +0.081 ns        +0.254, +0.107 ns
top die               16.67 mm2                15.46 mm2
top utilization       42%                      62.3%
top overflow          1 edge                   0
tile mutants          23 of 30                 24 of 30
====================  =======================  =======================
