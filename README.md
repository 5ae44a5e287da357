# Trachyte-MLE

Trachyte-MLE is the maximum-likelihood spot fitter of an sCMOS camera
processor, built as a hard macro in IHP SG13G2 at 155 MHz. It takes 7x7
pixel windows over a 64-bit credit link, fits a two-dimensional Gaussian
(position, photon count, background and width) by ten Newton steps on the
Poisson likelihood with the sCMOS variance term, and returns each fit with
its Cramer-Rao bounds as six 64-bit words. Four identical fitting tiles run
three windows each, fed from sixteen SRAMs at the west end; results leave at
the east end in arrival order, one fit every 275 cycles, each 3,282 cycles
after its dispatch.

![routed top](runs/mle_top_routed.png)

The routed top, 6,346.56 x 2,116.80 um: the sixteen SRAMs in four upright
bank columns at the west end, the four tiles, and the collector at the east
end (run 009).

## Status

The block is **not signed off**. Both levels are routed to GDS from
committed scripts, with spare cells, from the RTL of commit 9dc8b57, which
holds the count of `fits_flagged` (register 0x13), the edge-table store of
the one-engine tile and the snapshot registers that a stale acknowledge
leaves alone. These layouts ship as release 1.4. Every target of the
specification below is met except two items of the tile: its mutation
score (25 of the tile's 30 mutants are caught, against at least 26) and its
cell-area target (1,885,860 um2 with the spares, against 1,677,000). The
tile's sign-off therefore ends `SIGNOFF OPEN`, and the top's `levels`
check, which follows the tile's verdict, cannot pass either.

The figures come from run 009 (`runs/009_release_1_4.rst`): the layouts
built by the flow of commit 9dc8b57 on 2026-12-25, sign-off's whole runs
of both levels with `--record`, and the own checks on the same layouts.
Sign-off's function checks (the bench on the RTL and the netlists,
coverage and mutants) were run again at both levels in run 010
(`runs/010_locked_benches.rst`), at commit b965b47 on the same layouts,
with the testbenches and vectors of the tree, which every check now runs;
their figures are run 009's.

| target | required | measured (run 009) | state |
| --- | --- | --- | --- |
| compute clock, slow corner | 6.45 ns | setup 0.000 ns at the tile (latches borrow within their bounds, largest 1.472 ns in the compute domain; worst path through a latch +0.458 ns, `make latch-borrow`), +0.718 ns (top) | met |
| hold, fast corner | >= 0 | +0.099 ns (tile), +0.130 ns (top) | met |
| ring clock | 40 ns, asynchronous, clk at least four times as fast | in the slack above; crossings pass | met |
| modes | func and shift, full scan, clock gating | 16 chains on clk (2,690 to 2,694 flops), 1 on ring_clk (1,075), every chain flushed (`make check-scan`); the stores' 6,396 latches are tested through their write registers and read multiplexers; the spare flops stand outside the chains | met |
| sustained throughput | 275 cycles a fit | 275 (bench `workload`, FIGURE cycles_per_fit) | met |
| fit latency | <= 3,300 cycles, one value | 3,282, spread 0 (FIGURE fit_latency_cycles, fit_latency_spread_cycles) | met |
| one-engine tile | every fit right, <= 6,300 cycles | `make engines`: every fit right with all slots full, 6,258 cycles, spread 0, 539 cycles a fit | met |
| tile size | 131,000 cells planned | 114,618 synthesized | met |
| tile cell area | <= 1,677,000 um2 | 1,885,860 um2 with 27,434 um2 of spare cells (sign-off's cell_area_um2; run 008 1,889,800) | open |
| tile power, workload | <= 134 mW | 125.1 mW (sign-off's power_mw, typical corner; run 008 126.7) | met |
| spare cells | 1 to 2% of each level's cell area | 1.45% of the tile (112 clusters), 1.68% of the top (22 clusters) | met |
| tile outline | die <= 3,310,000 um2 | 1,353.12 x 2,067.66 um, 2,797,792 um2 (sign-off's die_area_um2) | met |
| top outline | die <= 15,510,000 um2, about three times as long as tall | 6,346.56 x 2,116.80 um, 13,434,398 um2 (sign-off's die_area_um2), 3.0 | met |
| utilization, tile | 68% | 67.9% | met |
| utilization, top regions | 62% | 61.8% | met |
| channels between tiles | <= 15 um | 14.88 um | met |
| east/west pin offset | 0 | 0 um | met |
| skew, all compute flops | <= 0.6 ns | 0.385 ns slow, 0.143 ns fast (flat, sign-off parasitics); neighbouring tiles 0.131 ns against 0.15 | met |
| flat timing, top with four tiles | >= 0 | setup 0.000 ns slow (latches), hold +0.099 ns fast | met |
| SRAM clock lead | >= 1.2 ns slow, 0.5 ns fast | 1.907 ns, 0.635 ns (flow, clock tree stage) | met |
| hold buffers | < 2% of cell area | 0.12% (tile), 1.09% (top) | met |
| static IR drop | 3% (2% tile, 1% top) | 0.064% (tile), 0.170% (top), supplies ideal at the pins | met |
| power, block | reported | 540.9 mW the block (typical corner) | reported |
| DRC, LVS, main rules | clean | 0 markers and LVS pass at both levels | met |
| DRC, kit's extra rules | clean | drc 3 of 3 and lvs 9 of 9 at the tile, drc 3 of 3 (862 rules) and lvs 11 of 11 at the top with the tiles as black boxes (`--only decks`, `extra_rules` on, `runs/009_release_1_4.rst`) | met |
| global route | no overflow | 0 at both levels | met |
| mutation score | 26 of 30 (85%) | 25 of 30 (tile), 27 of 30 (top), runs 009 and 010 | open at the tile |

Open items stand in `signoff/pending`, each with its best figure, cause and
attempts. The tile's five surviving mutants change no output for any input
that the interface allows, so no test can catch them: the project's own
proofs (`make proofs`, `tests/formal/`) show it for survivors 0, 7 and 16
with every input of their unit free, and bounds on the values that reach
them show it for 13 (the stage B adder meets no two infinities) and 1 (the
N-N Fisher sum stays below 2^27, so its bit 37 is never set). Sign-off's
own prover stops each proof at 20 s of CPU, which `patience` does not
lengthen, so the row starts with `tool:`. The proof of survivor 1 gives no
answer within 300 s and stands as a listed miss under `proofs`. The cell
area misses its target after three attempts (`doc/recovery.rst`, Result):
the arithmetic that the fit needs is 61% of the tile, and the spare cells
add 1.5%.

The tile's control draw (18 of 20) leaves 95, which changes no output from
reset (`runs/007_release_1_2.rst`), and 103, engine 1's first-pixel flag
inverted after an enter, which sign-off's benches do not reach and the
pixel path's unit bench catches (`make unit`, a sum of the first pass reads
0). The top's draw leaves 13 (the stale flag's clear taken without the
request), which sign-off's benches do not reach because they assert no
compute reset during a handshake; `make snapshot-reset` fails on it (an
apply reads done without a copy).

`.ci/run` on a clean clone of commit a8dd536 with an empty HOME took 118
minutes beside run 010's function checks: 17 steps passed (the model, the
snapshot bench, the snapshot registers under compute resets, the one-engine
tile, the unit benches, sign-off's design, bench and coverage checks at
both levels, synthesis, the flow and its results at both levels, the early
checks, `make equiv`, the floorplan check and the top's mutants) and 2
failed as `signoff/pending` lists (the unit proofs and the tile's mutants).
Later commits change only documents, `runs/` and the text of a row of
`signoff/pending`.

![tile placement by unit](runs/mle_tile_units.png)

The tile's placement (run 009), cells coloured by unit and the 112 spare
clusters in white (`make picture-tile-units`): the solver in the south, the
pixel engines and sums in the east half around the start estimate, the
edge unit and the settings in the north-west, the bus registers behind the
west pins, and the latch words of the pixel store and the edge tables in
grey between them. The routed tile and the top's west region are drawn by
`make picture-tile-routed` and `make picture-top-west`
(`runs/mle_tile_routed.png`, `runs/mle_top_west.png`).

## Release 1.4

Release 1.4 ships the layouts of run 009, built by the flow of commit
9dc8b57 from the RTL of the same commit. Against release 1.3 it mends two
defects of the RTL. With `ENGINES = 1` each slot now has an edge table of
its own, so every fit of the one-engine tile is right with all slots
occupied; the two-engine netlist is unchanged. After a compute reset during
a handshake, a stale acknowledge no longer reloads the snapshot registers
while the ring side may take them, and the tile's `defaults` and stale
flags cross as levels (`doc/interface.rst`, Resets). The count of
`fits_flagged` that release 1.3 made as a metal-only ECO is now in the RTL,
and the ECO's scripts in `eco/` apply only to the sources of commit 163e3b6.
It is **not signed off**:

- the tile's whole run with `--record` ends `SIGNOFF OPEN` (26 passed;
  open: mutants, goals);
- the tile's `signoff run --release` ends `SIGNOFF FAIL` (27 passed,
  record 18 of 18 among them; failed: mutants, 25 of 30, and goals, the
  cell area);
- the top's whole run with `--record` ends `SIGNOFF OPEN` (29 passed; open:
  levels, which follows the tile);
- the top's `signoff run --release` ends `SIGNOFF FAIL` (30 passed, record
  18 of 18 among them; failed: levels, because the tile's release fails).

Items that stay open:

- the tile's mutation score, 25 of 30 against 26, with the sign-off
  prover's fixed CPU limit, and the one survivor proof that gives no
  answer within 300 s (`signoff/pending`);
- the tile's cell area, 1,885,860 um2 against 1,677,000 (`signoff/pending`,
  `doc/recovery.rst`);
- the tile's control survivor 95 rests on reasoning, and the tile's 103
  and the top's 13 are caught by the project's unit benches (`make unit`,
  `make snapshot-reset`) but not by sign-off's;
- the top bench ran at `ENGINES = 1` in two of its thirteen runs
  (`workload`, `bank_burst +seed=13`), in Verilator alone;
- a sign-off design holds twelve runs, so the bench's thirteenth,
  `traffic +seed=17`, is an extra bench at both levels: the gate-level
  simulation does not run it, and at a release coverage and mutants leave
  it out (`make bench` runs it);
- a simulator resolves every crossing at once, so `make snapshot-reset`
  shows that the snapshot registers stand still while the ring side may
  take them, not how a synchronizer settles;
- the top's sign-off slack and static drop rest on the tiles' abstracts;
  the flat timing of the whole hierarchy is the project's own check;
- the static drop is taken with supplies ideal at the block's pins, and the
  power with activity from a run without cell delays.

## Release 1.3

Release 1.3 is commit 1c075ba. It shipped the layouts of the `fits_flagged`
ECO of run 008 (`runs/008_release_1_3.rst`): a base built by the flow of
commit 0723156 from the RTL frozen at commit f0282ab, with spare cells at
both levels, and the metal-only ECO of commit a9d2be4 on it. It was not
signed off: the tile's release run ended `SIGNOFF FAIL` (failed: mutants,
25 of 30, and goals, the cell area) and the top's `SIGNOFF FAIL` (failed:
levels, and frozen and goals, which sign-off could not judge on the top's
unchanged layout).

## Release 1.2

Release 1.2 is commit 6ac258b, without spare cells. Its layouts are those of run 007,
built by the flow files of commit 71aafaf from the RTL frozen at
commit f0282ab. It is **not signed off**: `signoff run --release` ends
`SIGNOFF FAIL` at `mle_tile` (27 passed; failed: mutants, 25 of 30, and
goals, the cell area), on the same layouts as the whole runs, with `record`
finding every figure unchanged (`runs/007_release_1_2.rst`). The top's
release run, on the same layouts and the tile's release report, ends
`SIGNOFF FAIL` (30 passed; failed: levels) because the tile's release
fails; every check of its own passes.
Its figures are run 007's (`runs/007_release_1_2.rst`): tile cell area
1,860,800 um2 and 121.9 mW, top setup +0.784 ns and 527.84 mW.

A release of over 10,000 cells leaves the kit's extra DRC rules out. They
were run on each level's final GDS in a run of their own (`--only decks`
with `extra_rules` on), with the tiles and SRAMs as black boxes in the
top's run: drc 3 of 3 and lvs passed at the tile (1,959 s) and at the top
(1,043 s).

Its open items were the tile's mutation score and cell area, as in release
1.3, and its snapshot bench timed 8 refreshes next to a fit.

## Release 1.1

Release 1.1 is commit 8cd8536, whose layouts are those of run 006
(`runs/006_release_1_1.rst`), built by the flow files of commit 09479b2
from the RTL frozen at commit 818ffee, with the stores in flops: 2,236,400
um2 of cells and 167.6 mW a tile. It was not signed off either: `signoff
run --release` ended `SIGNOFF FAIL` at `mle_tile` (failed: mutants, 24 of
30) and at `mle_top` (failed: levels). The kit's extra DRC rules passed at
both levels in runs of their own.

## Release 1.0

Release 1.0 is commit a80be19, whose layouts are those of run 005
(`runs/005_release_1_0.rst`), built by the flow files of commit 0b26969.
It was not signed off either: `signoff run --release` ended `SIGNOFF FAIL`
at `mle_tile` (failed: mutants, 24 of 30) and at `mle_top` (failed:
levels). Its ECO stage took its parasitics from what the build folder held
(sign-off's, where a sign-off folder was named, else one nominal extraction
for both corners), so its layouts differ slightly from release 1.1's.

## Documents

- `doc/spec.rst`: the specification, with the number formats, the erf
  table, the engines' arithmetic, the solver's operation order, the
  schedule, clocks, size, floorplan and power grid.
- `doc/interface.rst`: ports, buses, registers and protocols.
- `doc/integration.rst`: notes for chip integration, and `doc/pins.rst`,
  every pin.
- `doc/design_review.rst`: the review table.
- `doc/recovery.rst`: the tile by unit, the plan that made its stores latch
  arrays, and run 006 against run 007.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: each tool's version and the steps it runs.

## Building, testing and signing off

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, KLayout and Python 3. The synthesis, place-and-route, simulation
and equivalence tools and how each step uses them are described in
`tools/README.rst`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: the reference model's checks, the unit proofs, the tile's snapshot bench, the snapshot registers under compute resets, the one-engine tile, the unit benches, sign-off's lock, design, bench, coverage and mutation checks at both levels, the flow at full size through detailed routing at both levels, the early sign-off checks, equivalence of the last netlists and the floorplan check |
| `make bench` | the top-level testbench's thirteen runs (`tb/runs.txt`) in Verilator and the four-state simulator |
| `make model` | the reference model's checks and the test vectors |
| `make synth` | synthesis of both levels |
| `make eco-tile eco-top` | both levels to GDS with their spare cells, one stage at a time, with the repair stage on the routed layout |
| `make engines` | the one-engine tile: the pixel path's unit bench and the top bench with every slot full, held to every check of the bench, then both on the two-table store, where they must fail |
| `make snapshot-reset` | the snapshot registers of the tile, the feeder and the collector under a compute reset at each cycle of a handshake, then on two copies with the former loads, which must fail |
| `make views` | the hand-off views of both levels' layouts, and their read-back |
| `make latch-borrow` | the latch stores' borrow by group and the worst paths through a latch on the tile |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at each level and the project's own checks |
| `make snapshot` | the tile's snapshot testbench, then the same bench expecting the snapshot at the request's fall, which must fail |
| `make equiv-release` | each changed module of the tile against release 1.1's, from reset |
| `make proofs` | proofs on the units that each of the tile's surviving mutants changes no output, with a bad-input run for each |
| `make pictures` | pictures of the routed tile, the tile's placement by unit and the top's west region, into `build/pictures/` |
| `make checks` | the project's own checks alone: flat timing, skew, utilization, channels, hold buffers, pin offset, four-state reset, scan flush and fit latency |

Layout stages are redone when the content of their inputs changes, so a
kept `build/` beside a new checkout rebuilds only what the changes reach.
The flow runs at eight threads; its results repeat exactly at that count.
