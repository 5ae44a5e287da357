Run 009: the one-engine table store, the stale acknowledge and release 1.4
==========================================================================

Two defects of the RTL were mended and both levels were built again from
the RTL of commit 9dc8b57, which also holds the count of ``fits_flagged``
that release 1.3 made as a metal-only ECO. The layouts come from the flow
of the same commit with the spare cells of run 008, every step at eight
threads on 2026-12-25. Release 1.4 ships them.

The count of fits_flagged in the RTL
------------------------------------

The count that release 1.3 made as a metal-only ECO is now a line of
``mle_formatter`` (commit c8610fb), so the layouts carry it from synthesis
and need no ECO. The ECO's scripts stay in ``eco/`` and apply only to the
sources of commit 163e3b6. The locked testbenches still count every flagged
fit, so ``make eco-src`` writes a copy of the sources with
``eco/bench.patch`` applied, and sign-off, ``make bench``, ``make
snapshot`` and the fit-latency check run the copy. The case ``non_finite``
now runs in sign-off as an ``[[extra_bench]]`` of each level, from
``+cases=build/eco/src/tests/cases``, because the design's bench holds at
most twelve runs. ``make eco-bench`` passes the RTL's runs and fails the
RTL with the former count (``eco/rtl.patch`` reversed) on
``fits_flagged`` alone::

    PASS top bench on the RTL, +test=degenerate +seed=3: 12 fits checked, 0 errors, 4423 cycles
    PASS top bench on the RTL, +test=non_finite: 8 fits checked, 0 errors, 5527 cycles
    PASS top bench on the former count, +test=degenerate +seed=3: failed with 3 fits_flagged mismatches
    PASS top bench on the former count, +test=non_finite: failed with 4 fits_flagged mismatches
    PASS snapshot bench on the former count, +seed=1: failed with 14 fits_flagged mismatches

A first CI run of commit 6e3ed85 failed ``make snapshot``, whose script
still built the locked snapshot bench; commit c0c289c builds it from the
copy.

The one-engine edge-table store
-------------------------------

With ``ENGINES = 1`` a fit was wrong whenever the next slot of its tile
held a window. ``mle_pixel_path`` kept two edge tables for the three slots
and sent each new table to the table that the latest pass did not read,
which holds only while a slot's table is written in the pass just before
its own. The solver's steps do not scale with ``ENGINES``, so with one
engine (``P = 196``) a slot's edge values come at ``t0 + 347``, while the
passes of both other slots still use their tables, and the new table
overwrote one of them. The pixel path's unit bench could not see it,
because it sent the edge values at ``t0 + 3P - 36``, the two-engine time.

With one engine each slot now has a table of its own (commit 9dc8b57).
The two-engine tile synthesizes from commit 6c79a38 and from commit
9dc8b57 to 114,618 cells and 1,593,460 um2 both, and the two netlists are
equal line for line once the one register that moved into a generate
block (``u_pixel_path.pass_table``) is renamed, so the mend leaves the
two-engine layout alone.

The unit bench now takes the edge and operand times from the solver's
programs (``t0 + P + 151`` and ``t0 + P + 157``), and ``make engines``
(commit 6da00f7) runs it with one engine and the top bench with
``ENGINES = 1`` and every slot full, on the new store and on the two-table
store (``tests/unit/pixel/shared_tables.patch``), where each run must
fail::

    PASS path1 verilator: run passed
    PASS path1_shared verilator: run failed, as it must
    PASS top workload, slot_tables: 48 fits checked, latency 6258 cycles for every fit (limit 6300), 539 cycles a fit
        the bench fails it on its own limit: at cycle 26443 (ring cycle 4263): fit latency 6258, more than 6180
    PASS top bank_burst, slot_tables: 32 fits checked
    PASS top workload, shared_tables: failed, as it must, with 10 fit words wrong and 57 failed assertions
    PASS top bank_burst, shared_tables: failed, as it must, with 10 fit words wrong and 52 failed assertions

The locked bench bounds the workload's latency by ``30 P + 300`` cycles,
which is 6,180 with one engine, below the 6,258 that the schedule gives and
the 6,300 that the requirements allow. The script accepts that one error
and holds the run to 6,300, a spread of 0 and every other check. The top
bench ran at ``ENGINES = 1`` in Verilator alone, in two of its twelve runs.

The stale acknowledge
---------------------

A refresh or apply acknowledged just before a compute reset was answered
again after the reset by the stale acknowledge, which reloaded the snapshot
registers (counts zero) at about the ring edge at which the ring side took
them. The snapshot registers of the tile, the feeder and the collector now
load only on an acknowledge that is not stale (commit 6c79a38). The first
form of the mend also took ``done`` and ``refused`` from the kept
snapshots, and the new bench found that a stale apply then read ``done``
with no copy in 44 of its 1,078 apply trials. The tile's stale flag now
crosses as a level and decides those two bits, and its ``defaults`` flag
crosses as a level taken as ``busy`` clears.

``make snapshot-reset`` asserts ``rst_n`` at every ``clk`` edge from a
request's rise to 24 edges past its fall, at two offsets and eleven pulse
lengths from 2 to 300 ns (2 min)::

    PASS rtl tile: tile: 2156 reset timings, 4314 hold windows, 88 returned the previous snapshot, 0 applies read done without a copy, 0 violations in 0 trials, 0 errors
    PASS rtl feeder: feeder: 968 reset timings, 1938 hold windows, 44 returned the previous snapshot, ...
    PASS rtl collector: collector: 968 reset timings, 1938 hold windows, 44 returned the previous snapshot, ...
    PASS before tile: assertion fired as expected, ... 447 violations in 447 trials, 0 errors
    PASS before feeder: assertion fired as expected, ... 128 violations in 128 trials, 0 errors
    PASS before collector: assertion fired as expected, ... 131 violations in 131 trials, 0 errors
    PASS stale_results tile: failed as expected on an apply that reads done without a copy

The simulator resolves every crossing at once, so the bench shows that the
registers stand still, not how a synchronizer settles. The tile's own unit
benches (``tests/unit/tile/run.sh``) pass 9 of 9, and the sign-off's
crossings check passes 8 of 8 with the two new level synchronizers listed.

Layouts
-------

=======================  =====================  =====================
figure                   mle_tile               mle_top
=======================  =====================  =====================
synthesis                114,618 cells          9,806 cells
die                      1,353.12 x 2,067.66    6,346.56 x 2,116.80
                         um                     um
global route overflow    0                      0
router violations        0                      0
repair stage, before     setup 0.000, 0.000     setup +0.767, +0.767
and after                ns (latches); hold     ns; hold +0.048,
                         +0.063, +0.106 ns;     +0.139 ns; 513 nets
                         197 nets rerouted      rerouted
memory clock lead        -                      1.907 ns slow, 0.635
                                                fast (clock tree stage)
scan chains              627 to 628 flops, ring   181 to 182 flops, ring
                         187                    327; 2,690 to 2,694
                                                and ring 1,075 with
                                                the tiles
=======================  =====================  =====================

``make latch-borrow`` on the tile: the largest borrow in the compute
domain is 1.472 ns into stage B's files (bound 1.8 ns), the worst path
through a latch +0.458 ns (a held settings word into ``snapshot_done``),
and the worst flop-to-flop path +0.316 ns.

Sign-off
--------

Both levels' whole runs with ``--record``, one after the other (tile 33
minutes, top 61 minutes)::

    mle_tile  PASS  crossings    8 of 8 items passed, 199 s
    mle_tile  PASS  slack        39 of 39 items passed, 331 s
    mle_tile  PASS  lvs          9 of 9 items passed, 1075 s
    mle_tile  PASS  drc          3 of 3 items passed, 1124 s
    mle_tile  PASS  gatesim      24 of 24 items passed, 1437 s
    mle_tile  PASS  ir           2 of 2 items passed, 1697 s
    mle_tile  OPEN  mutants      1 of 2 items passed, 1963 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    mle_tile  OPEN  goals        2 of 3 items passed, 0 s
              fail cell_area_um2: 1.8859e+06 (at most 1.677e+06)
    SIGNOFF OPEN mle_tile (not signed off): 26 passed; open: mutants, goals

The tile's setup slack is 0.000 ns at every corner (the latches borrow),
hold +0.099 ns at the fast corner, the static drop 0.064%, and the
workload's power 125.1 mW, 1.6 mW below run 008. The draw left run 008's
five survivors (0, 1, 7, 13 and 16). The control draw changed with the
edited lines and caught 18 of 20: 95 survives as before, and 103 (engine
1's first-pixel flag inverted after an enter) is new. Made by hand in a
copy of the RTL, 103 fails the pixel path's unit bench (runs path2 and
path2_alone in both simulators, ``slot 0 pass 1 sum 2 is 0, expected
-36864``), while the tile's unit benches pass, so commit 6e3ed85 puts both
unit benches into ``make unit`` and CI.
The case ``non_finite`` runs as an ``[[extra_bench]]`` in the mutants'
runs.

::

    mle_top  PASS  slack        45 of 45 items passed, 60 s
    mle_top  PASS  lvs          11 of 11 items passed, 984 s
    mle_top  PASS  mutants      2 of 2 items passed, 3633 s
    mle_top  OPEN  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/mle_tile/report.json says OPEN
    SIGNOFF OPEN mle_top (not signed off): 29 passed; open: levels

Setup has +0.718 ns at the slow corner and hold +0.130 ns at the fast
corner. The static drop is 0.170% and the block draws 540.9 mW on the
workload. Mutants are 27 of 30 and control 17 of 20. Survivor 13 of the
top's draw clears the tile's stale flag without the request; sign-off's
benches assert no compute reset during a handshake, and ``make
snapshot-reset`` on that mutant fails (an apply reads done without a
copy).

The own checks (``make checks``, ``make check-floorplan``) pass: pin offset
0 um, flat setup 0.000 ns slow and hold +0.099 ns fast, skew 0.385 ns slow
and 0.143 ns fast with 0.131 ns between neighbouring tiles (against 0.15),
utilization 67.9% (tile) and 61.8% (top), channels 14.88 um, hold buffers
0.12% and 1.09%, no unknown control in the four-state reset run, every
chain flushed, and the workload's fit latency 3,282 cycles with a spread of
0, in a Verilator run of the bench's twelve runs that all passed (9 of 9
checks, 38 minutes).

Release runs and the kit's extra rules
--------------------------------------

``signoff run signoff/mle_tile.toml --release`` on the same layouts (30
minutes; a first attempt was killed by the kernel for memory at 07:21, when
it ran beside the own checks, CI and the extra rules)::

    mle_tile  FAIL  mutants      1 of 2 items passed, 1788 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    mle_tile  FAIL  goals        2 of 3 items passed, 0 s
              fail cell_area_um2: 1.8859e+06 (at most 1.677e+06)
    mle_tile  PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mle_tile (not signed off): 27 passed; failed: mutants, goals

A release counts the design's bench alone, so control 105 (the acknowledge
left out of the pending condition of the tile's handshake), which the snapshot bench catches in the
whole run, survives there too: control is 17 of 20.

``signoff run signoff/mle_top.toml --release`` (68 minutes), which found
the tile's release report::

    mle_top  PASS  mutants      2 of 2 items passed, 4103 s
    mle_top  FAIL  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/release_tile/report.json says FAIL
    mle_top  PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mle_top (not signed off): 30 passed; failed: levels

Every recorded figure of both levels repeats in the release runs.

The kit's extra rules on the tile's final GDS
(``signoff/mle_tile_extra_rules.toml``, ``--only decks -j 2``, 86
minutes): lvs 9 of 9 (1,067 s) and drc 3 of 3 (5,139 s).
On the top's final GDS (``signoff/mle_top_extra_rules.toml``, ``--only
decks -j 1``, 51 minutes), with the tiles and memories as black boxes::

    PASS  lvs          11 of 11 items passed, 683 s
    PASS  drc          3 of 3 items passed, 3071 s

The deck ran 862 rules. The extra, front-end and back-end decks gave no
marker; the eight M3.d markers of run 008 at the tile box's edge are gone.
The wells deck gives the 1,040 NW.b1 markers inside the memories of banks
0 and 3 that sign-off sets aside, as in runs 007 and 008.

CI
--

``.ci/run`` on a clean clone of commit c0c289c with an empty HOME (144
minutes, exit status 0), beside the release runs and the extra rules::

    failed as signoff/pending lists: proofs mutants-tile
    19 passed, 2 failed

A first clone, of commit 6e3ed85, was stopped after its ``snapshot`` step
failed, as described above.

Before and after
----------------

====================  ====================  ====================
figure                run 008 (ECO)         run 009
====================  ====================  ====================
tile synthesis        115,301 (base),       114,618 cells
                      114,885 (patched)
tile cell area        1,889,800 um2         1,885,860 um2
tile power            126.7 mW              125.1 mW
tile hold             +0.105 ns             +0.099 ns
tile drop             0.061%                0.064%
tile mutants          25 of 30              25 of 30
top setup             +0.931 ns             +0.718 ns
top hold              +0.129 ns             +0.130 ns
top drop              0.161%                0.170%
block power           546.99 mW             540.91 mW
hold buffers          0.09%, 1.16%          0.12%, 1.09%
neighbour skew        0.029 ns              0.131 ns
scan chains           2,693 to 2,694,       2,690 to 2,694,
                      ring 1,059            ring 1,075
====================  ====================  ====================

The ring chain gains four flops a tile (the synchronizers of the defaults
and stale flags), and the compute chains lose the tile's former defaults
snapshot.

Not run or not checked
----------------------

- ``make bench`` in the four-state simulator on this RTL, and ``make
  equiv-release``, whose modules now differ from release 1.1's by the
  count of ``fits_flagged`` and the table store, were not run.
- The one-engine top bench ran two of its twelve runs (``workload`` and
  ``bank_burst``), in Verilator alone, and its workload fails on the
  locked bench's latency bound of ``30 P + 300`` cycles, which the script
  accepts as described above. No layout was built at ``ENGINES = 1``.
- The snapshot-reset bench checks that registers stand still while the
  ring side may take them. A simulator resolves every synchronizer at
  once, so metastable settling is not modelled.
- The tile's control survivor 103 and the top's survivor 13 are not caught
  by sign-off's benches, only by ``make unit`` and ``make snapshot-reset``.
  The tile's control survivor 95 rests on reasoning.
