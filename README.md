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
end (run 008).

## Status

The block is **not signed off**. Both levels are routed to GDS from committed
scripts with spare cells in their base layers, and the change of
`fits_flagged` (register 0x13) is made on them as a metal-only ECO, whose
layouts ship as release 1.3. Every target of the specification below is met
except two items of the tile: its mutation score (25 of the tile's 30
mutants are caught, against at least 26) and its cell-area target
(1,889,800 um2 with the spares, against 1,677,000). The tile's sign-off
therefore ends `SIGNOFF OPEN` and its release run `SIGNOFF FAIL`, and the
top, whose `levels` check follows the tile's verdict, cannot pass either.
At the top, sign-off's `[frozen]` check cannot judge the ECO's unchanged
layout, and an own check stands in (`signoff/pending`).

The figures come from run 008 (`runs/008_release_1_3.rst`): the base built
by the flow of commit 0723156 from the RTL frozen at commit f0282ab, and
the ECO of commit a9d2be4 on it, built again from an empty build folder at
commit adb14ef. Sign-off figures are those of the ECO's release runs, which
equal the base's whole runs, and the rest are the own checks on the ECO's
layouts. `make signoff` on a clean checkout of commit 3e9d9d9, with an
empty build folder and an empty HOME, built the same layouts (equal DEFs)
and gave the same verdicts and figures, with every own check passing.

| target | required | measured (run 008) | state |
| --- | --- | --- | --- |
| compute clock, slow corner | 6.45 ns | setup 0.000 ns at the tile (latches borrow within their bounds, largest 1.538 ns; worst path through a latch +0.557 ns, `make latch-borrow`), +0.931 ns (top) | met |
| hold, fast corner | >= 0 | +0.105 ns (tile), +0.129 ns (top) | met |
| ring clock | 40 ns, asynchronous | in the slack above; crossings pass | met |
| modes | func and shift, full scan, clock gating | 16 chains on clk (2,693 to 2,694 flops), 1 on ring_clk (1,059), every chain flushed (`make check-scan`); the stores' 6,396 latches are tested through their write registers and read multiplexers; the spare flops stand outside the chains | met |
| sustained throughput | 275 cycles a fit | 275 (bench `workload`, FIGURE cycles_per_fit) | met |
| fit latency | <= 3,300 cycles, one value | 3,282, spread 0 (FIGURE fit_latency_cycles, fit_latency_spread_cycles) | met |
| tile size | 131,000 cells planned | 115,301 synthesized (base), 114,885 (the ECO's patched RTL) | met |
| tile cell area | <= 1,677,000 um2 | 1,889,800 um2 with 27,434 um2 of spare cells (sign-off's cell_area_um2; run 007 1,860,800) | open |
| tile power, workload | <= 134 mW | 126.7 mW (sign-off's power_mw, typical corner; run 007 121.9) | met |
| spare cells | 1 to 2% of each level's cell area | 1.47% of the tile (112 clusters), 1.67% of the top (22 clusters) | met |
| ECO, metal only | no cell added or moved, at most 6 nets rerouted | 0 cells added, removed, resized or moved, 3 nets rerouted, Via4 to TopMetal2 and every base layer unchanged (sign-off's frozen, tile); the top's DEF, netlist and SDC unchanged (`make check-top-unchanged`, since sign-off's frozen refuses the unchanged top) | met at the tile, open at the top (tool) |
| ECO equivalence | patched layout equal to the patched RTL | sign-off's equiv and rtl pass on the ECO's tile | met |
| tile outline | die <= 3,310,000 um2 | 1,353.12 x 2,067.66 um, 2,797,790 um2 (sign-off's die_area_um2) | met |
| top outline | die <= 15,510,000 um2, about three times as long as tall | 6,346.56 x 2,116.80 um, 13,434,398 um2 (sign-off's die_area_um2), 3.0 | met |
| utilization, tile | 68% | 68.1% | met |
| utilization, top regions | 62% | 61.8% | met |
| channels between tiles | <= 15 um | 14.88 um | met |
| east/west pin offset | 0 | 0 um | met |
| skew, all compute flops | <= 0.6 ns | 0.377 ns slow, 0.140 ns fast (flat, sign-off parasitics); neighbouring tiles 0.029 ns against 0.15 | met |
| flat timing, top with four tiles | >= 0 | setup 0.000 ns slow (latches), hold +0.072 ns fast | met |
| SRAM clock lead | >= 1.2 ns slow, 0.5 ns fast | 1.842 ns, 0.580 ns (flow, clock tree stage) | met |
| hold buffers | < 2% of cell area | 0.09% (tile), 1.16% (top) | met |
| static IR drop | 3% (2% tile, 1% top) | 0.061% (tile), 0.161% (top), supplies ideal at the pins | met |
| power, block | reported | 547.0 mW the block (typical corner) | reported |
| DRC, LVS, main rules | clean | 0 markers and LVS pass at both levels | met |
| DRC, kit's extra rules | clean | drc 3 of 3 and lvs 9 of 9 on the ECO's tile, drc 3 of 3 (862 rules) and lvs 11 of 11 at the top with the tiles as black boxes (`--only decks`, `extra_rules` on, `runs/008_release_1_3.rst`) | met |
| global route | no overflow | 0 at both levels | met |
| mutation score | 26 of 30 (85%) | 25 of 30 (tile, base and ECO), 28 of 30 (top) | open at the tile |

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
add 1.5%. The ECO's release run draws the same survivors from the patched
RTL.

The control draw leaves 95 and 104, which change no output from reset
(`runs/007_release_1_2.rst`), and the bench `tests/snapshot/` (`make
snapshot`, an extra bench of the tile's sign-off, now in four runs that
time 77 refreshes next to a fit) catches 106, a snapshot retaken after the
acknowledge. Control mutants are 18 of 20 with it and 17 of 20 with the
locked bench alone, which is what a release counts, so 106 survives in the
ECO's release run.

`.ci/run` on a clean clone of commit 163e3b6 with an empty HOME, on a new
machine, took 135 minutes beside a run of `make signoff`: 17 steps passed
(the model, the snapshot bench, `make eco-bench`, sign-off's design, bench
and coverage checks on the base and the design and bench checks on the ECO
at both levels, synthesis, the flow and its results at both levels, the
early checks, `make equiv`, the floorplan check and the top's mutants) and
2 failed as `signoff/pending` lists (the unit proofs and the tile's
mutants).

![tile placement by unit](runs/mle_tile_units.png)

The base tile's placement (run 008), cells coloured by unit and the 112
spare clusters in white (`make picture-tile-units`): the solver in the
south, the pixel engines and sums in the east half around the start
estimate, the edge unit and the settings in the north-west, the bus
registers behind the west pins, and the latch words of the pixel store and
the edge tables in grey between them. The routed tile and the top's west
region after the ECO are drawn by `make picture-tile-routed` and `make
picture-top-west` (`runs/mle_tile_routed.png`, `runs/mle_top_west.png`).

## Release 1.3

Release 1.3 ships the layouts of the `fits_flagged` ECO of run 008: the base
built by the flow of commit 0723156 from the RTL frozen at commit f0282ab,
with spare cells at both levels, and the ECO of commit a9d2be4 on it
(`eco/`, `make change`). Register 0x13 now counts fits flagged `singular` or
`non_finite` alone (`doc/interface.rst`). The ECO re-ties two inputs of one
gate in the tile to a spare tie-low net and reroutes three nets; no cell is
added, removed or moved. It is **not signed off**:

- the base tile's whole run ends `SIGNOFF OPEN` (27 passed; open: mutants,
  goals);
- the ECO tile's `signoff run --release` ends `SIGNOFF FAIL` (28 passed,
  frozen, equiv, rtl and record among them; failed: mutants, 25 of 30, and
  goals, the cell area);
- the base top's whole run ends `SIGNOFF OPEN` (29 passed; open: levels,
  which follows the tile);
- the ECO top's `signoff run --release` ends `SIGNOFF FAIL` (29 passed,
  record among them; failed: levels, which follows the tile's release, and
  frozen and goals, which sign-off cannot judge on the top's unchanged
  layout, so they stand as `tool:` rows in `signoff/pending`).

`make signoff` from a clean checkout of commit 3e9d9d9 (3 h 51 min, empty
build folder and HOME) ran the four runs without `--release`: base tile
`SIGNOFF OPEN` (27 passed; open: mutants, goals), base top `SIGNOFF OPEN`
(30 passed; open: levels), ECO tile `SIGNOFF OPEN` (28 passed; open:
mutants, goals) and ECO top `SIGNOFF OPEN` (29 passed; open: frozen,
levels, goals), each open item on its pending row, then `make
check-floorplan` and the ten own checks, which all passed. Its layouts'
DEFs equal run 008's byte for byte. `signoff lock` passes. On a new machine
`make signoff` ran again at commit 163e3b6 from an empty build folder and
HOME (4 h 18 min, beside CI) and gave the same verdicts, figures and open
items, with the `record` check 18 of 18 in each run and every own check
passing.

Items that stay open:

- the tile's mutation score, 25 of 30 against 26, with the sign-off
  prover's fixed CPU limit, and the one survivor proof that gives no
  answer within 300 s (`signoff/pending`);
- the tile's cell area, 1,889,800 um2 against 1,677,000 (`signoff/pending`,
  `doc/recovery.rst`);
- the ECO changes seven masks, not the five first planned: the freed pin of
  `flags[1]` lay under that net's own Metal2 wire, so the net was routed
  again below Metal4 and lost one Metal4 wire and two Via3
  (`doc/design_review.rst`, E7);
- no locked vector holds a fit flagged `non_finite`, which the reference
  model sets only when the settings hold `N` near the largest
  single-precision value. The ECO's own case `non_finite` does
  (`make eco-bench`, `+test=non_finite`), but sign-off's runs of the ECO
  do not include it;
- the top's `[frozen]` check: sign-off stops with "frozen.start is the
  final layout itself", because the ECO leaves the top's DEF byte for byte
  as the base's, and it cannot read the base's database. `make
  check-top-unchanged` stands in, on the DEF, netlist and SDC;
- the ECO tile's release run counted control mutants 104 and 106 as hung,
  at sign-off's CPU limit, on a loaded machine. The runs of `make signoff`,
  alone on the machine, left 104 surviving and caught 106 in the base and
  the ECO alike;
- the control survivors 95 and 104 rest on reasoning;
- the top's sign-off slack and static drop rest on the tiles' abstracts;
  the flat timing of the whole hierarchy is the project's own check;
- the static drop is taken with supplies ideal at the block's pins, and the
  power with activity from a run without cell delays;
- the cycle behaviour of the changed modules against release 1.1 rests on
  the testbenches (`make equiv-release`, `doc/recovery.rst`).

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
| `make ci` | the test command: the reference model's checks, the unit proofs, the tile's snapshot bench, the ECO's patched benches, sign-off's lock, design, bench and mutation checks at both levels, the flow at full size through detailed routing at both levels, the early sign-off checks, equivalence of the last netlists and the floorplan check |
| `make bench` | the top-level testbench runs in Verilator and the four-state simulator |
| `make model` | the reference model's checks and the test vectors |
| `make synth` | synthesis of both levels |
| `make eco-tile eco-top` | the base: both levels to GDS with their spare cells, one stage at a time, with the repair stage on the routed layout |
| `make change` | the `fits_flagged` ECO on the base's routed tile, the tile's views written again, and the top's GDS merged with the changed tile |
| `make eco-bench` | the ECO's patched testbenches on the patched RTL, then on the frozen RTL, where they must fail on `fits_flagged` |
| `make views` | the hand-off views of the ECO's layouts at both levels, and their read-back |
| `make latch-borrow` | the latch stores' borrow by group and the worst paths through a latch on the base tile |
| `make signoff` | both levels from a clean checkout to GDS, the ECO, then the sign-off command on the base and on the ECO at each level and the project's own checks on the ECO's layouts |
| `make snapshot` | the tile's snapshot testbench, then the same bench expecting the snapshot at the request's fall, which must fail |
| `make equiv-release` | each changed module of the tile against release 1.1's, from reset |
| `make proofs` | proofs on the units that each of the tile's surviving mutants changes no output, with a bad-input run for each |
| `make pictures` | pictures of the routed tile, the tile's placement by unit and the top's west region, into `build/pictures/` |
| `make checks` | the project's own checks alone: flat timing, skew, utilization, channels, hold buffers, pin offset, four-state reset, scan flush, fit latency and the top's own layout against the base's after the ECO |

Layout stages are redone when the content of their inputs changes, so a
kept `build/` beside a new checkout rebuilds only what the changes reach.
The flow runs at eight threads; its results repeat exactly at that count.
