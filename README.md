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

The routed top, 6,310.08 x 2,101.68 um: the sixteen SRAMs in four upright
bank columns at the west end, the four tiles, and the collector at the east
end (run 007).

## Status

The block is **not signed off**. Both levels are routed to GDS from committed
scripts, and every target of the specification below is met except two
items of the tile: its mutation score (25 of the tile's 30 mutants are
caught, against at least 26) and its cell-area target (1,860,800 um2
against 1,677,000). The tile's whole sign-off therefore ends `SIGNOFF
OPEN`, and the top's, whose `levels` check follows the tile's verdict, ends
`SIGNOFF OPEN` too. Release 1.2 (below) was cut from these layouts with
those items open.

The figures come from run 007 (`runs/007_release_1_2.rst`): the layouts of
the flow at commit 71aafaf, built from the RTL frozen at commit
f0282ab and signed with `signoff run` whole at each level, the tile first.
The tile's stores are latch arrays since release 1.1, which takes its cells
from 2,236,400 to 1,860,800 um2 and its power from 167.6 to 121.9 mW
(`doc/recovery.rst` gives the tile by unit, the plan and its review).

| target | required | measured (run 007) | state |
| --- | --- | --- | --- |
| compute clock, slow corner | 6.45 ns | setup 0.000 ns at the tile (latches borrow up to their closing edge, worst flop path +0.101 ns), +0.784 ns (top) | met |
| hold, fast corner | >= 0 | +0.091 ns (tile), +0.109 ns (top) | met |
| ring clock | 40 ns, asynchronous | in the slack above; crossings pass | met |
| modes | func and shift, full scan, clock gating | 16 chains on clk (2,693 to 2,694 flops), 1 on ring_clk (1,059), every chain flushed (`make check-scan`); the stores' 6,396 latches are tested through their write registers and read multiplexers | met |
| sustained throughput | 275 cycles a fit | 275 (bench `workload`, FIGURE cycles_per_fit) | met |
| fit latency | <= 3,300 cycles, one value | 3,282, spread 0 (FIGURE fit_latency_cycles, fit_latency_spread_cycles) | met |
| tile size | 131,000 cells planned | 115,094 synthesized | met |
| tile cell area | <= 1,677,000 um2 | 1,860,800 um2 (sign-off's cell_area_um2; run 006 2,236,400) | open |
| tile power, workload | <= 134 mW | 121.9 mW (sign-off's power_mw, typical corner; run 006 167.6) | met |
| tile outline | die <= 3,310,000 um2 | 1,343.52 x 2,052.54 um, 2,757,628.54 um2 (sign-off's die_area_um2) | met |
| top outline | die <= 15,510,000 um2, about three times as long as tall | 6,310.08 x 2,101.68 um, 13,261,768.93 um2 (sign-off's die_area_um2), 3.0 | met |
| utilization, tile | 68% | 68.0% | met |
| utilization, top regions | 62% | 62.3% | met |
| channels between tiles | <= 15 um | 14.88 um | met |
| east/west pin offset | 0 | 0 um | met |
| skew, all compute flops | <= 0.6 ns | 0.358 ns slow, 0.147 ns fast (flat, sign-off parasitics); neighbouring tiles 0.090 ns against 0.15 | met |
| flat timing, top with four tiles | >= 0 | setup 0.000 ns slow (latches), hold +0.091 ns fast | met |
| SRAM clock lead | >= 0.8 ns slow, 0.5 ns fast | 1.858 ns, 0.624 ns (flow, clock tree stage) | met |
| hold buffers | < 2% of cell area | 0.13% (tile), 1.00% (top) | met |
| static IR drop | 3% (2% tile, 1% top) | 0.078% (tile), 0.169% (top), supplies ideal at the pins | met |
| power, block | reported | 528 mW the block (typical corner) | reported |
| DRC, LVS, main rules | clean | 0 markers and LVS pass at both levels | met |
| DRC, kit's extra rules | clean | drc 3 of 3 and lvs pass at both levels (`--only decks`, `extra_rules` on) | met |
| global route | no overflow | 0 at both levels | met |
| mutation score | 26 of 30 (85%) | 25 of 30 (tile), 28 of 30 (top) | open at the tile |

Open items stand in `signoff/pending`, each with its best figure, cause and
attempts. The tile's five surviving mutants change no output for any input
that the interface allows, so no test can catch them: the project's own
proofs (`make proofs`, `tests/formal/`) show it for survivors 0, 7 and 16
with every input of their unit free, and bounds on the values that reach
them show it for 13 (the stage B adder meets no two infinities) and 1 (the
N-N Fisher sum stays below 2^27, so its bit 37 is never set). Sign-off's
own prover stops each proof at 20 s of CPU, which `patience` does not
lengthen (seen again with signoff 1.6d at `patience = 15`), so the row
starts with `tool:`. The proof of survivor 1 gives no
answer within 300 s and stands as a listed miss under `proofs`. The cell
area misses its target after three attempts (`doc/recovery.rst`, Result):
the arithmetic that the fit needs is 61% of the tile.

The control draw leaves 95 and 104, which change no output from reset
(`runs/007_release_1_2.rst`), and the bench `tests/snapshot/` (`make
snapshot`, an extra bench of the tile's sign-off) catches 106, a snapshot
retaken after the acknowledge. Control mutants are 18 of 20 with it and 17
of 20 with the locked bench alone, which is what a release counts.

`.ci/run` on a clean clone of commit 3f9c242 with an empty HOME, in 81
minutes: 13 steps passed (the snapshot bench among them), 2 failed as
listed (the unit proofs and the tile's mutants), and `function-tile`
stopped at once because its output folder held files of an earlier CI run
that had been stopped in the same build folder. The same command with a
fresh `--out` passed lock, design, bench and coverage, the snapshot bench
included. A clean clone of commit ace9de5 gave the same routed databases as
run 007, byte for byte at both levels. `make signoff` in a fresh clone of
commit a468765 with an empty build folder and an empty HOME gave the
verdicts and figures above (tile and top `SIGNOFF OPEN`, every figure equal
to run 007's, the floorplan check and all 9 own checks passing) in 119
minutes after the layouts, and `signoff lock` passes.

![tile placement by unit](runs/mle_tile_units.png)

The tile's placement (run 007), cells coloured by unit (`make
picture-tile-units`): the solver in the south, the pixel engines and sums in
the east half around the start estimate, the edge unit and the settings in
the north-west, the bus registers behind the west pins, and the latch words
of the pixel store and the edge tables in grey between them. The routed
tile and the top's west region with its bank columns and pin channels are
drawn by `make picture-tile-routed` and `make picture-top-west`
(`runs/mle_tile_routed.png`, `runs/mle_top_west.png`).

## Release 1.2

Release 1.2 is commit 6ac258b. Its layouts are those of run 007,
built by the flow files of commit 71aafaf from the RTL frozen at
commit f0282ab. It is **not signed off**: `signoff run --release` ends
`SIGNOFF FAIL` at `mle_tile` (27 passed; failed: mutants, 25 of 30, and
goals, the cell area), on the same layouts as the whole runs, with `record`
finding every figure unchanged (`runs/007_release_1_2.rst`). The top's
release run, on the same layouts and the tile's release report, ends
`SIGNOFF FAIL` (30 passed; failed: levels) because the tile's release
fails; every check of its own passes.
Every figure in the table above comes from run 007's whole runs and own
checks.

A release of over 10,000 cells leaves the kit's extra DRC rules out. They
were run on each level's final GDS in a run of their own (`--only decks`
with `extra_rules` on), with the tiles and SRAMs as black boxes in the
top's run: drc 3 of 3 and lvs passed at the tile (1,959 s) and at the top
(1,043 s).

Items that stay open:

- the tile's mutation score, 25 of 30 against 26, with the sign-off
  prover's fixed CPU limit, and the one survivor proof that gives no
  answer within 300 s (`signoff/pending`);
- the tile's cell area, 1,860,800 um2 against 1,677,000 (`signoff/pending`,
  `doc/recovery.rst`);
- the control survivors 95 and 104 rest on reasoning: a miter on the pixel
  path gave no answer for either within 600 s;
- the snapshot bench times 8 of its 36 refreshes next to a fit in its
  default run, which its 10 s budget allows;
- the top's sign-off slack and static drop rest on the tiles' abstracts;
  the flat timing of the whole hierarchy above is the project's own check
  (`make checks`) on sign-off's netlists and parasitics;
- the static drop is taken with supplies ideal at the block's pins, and the
  power with activity from a run without cell delays;
- the cycle behaviour of the changed modules against release 1.1 rests on
  the testbenches, since the equivalence tool proved none of them (`make
  equiv-release`, `doc/recovery.rst`);
- the apply handshake finishes one ring cycle later than in release 1.1
  (`doc/interface.rst`, Apply handshake).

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
| `make ci` | the test command: the reference model's checks, the unit proofs, the tile's snapshot bench, sign-off's lock, design, bench and mutation checks at both levels, the flow at full size through detailed routing at both levels, the early sign-off checks, equivalence of the last netlists and the floorplan check |
| `make bench` | the top-level testbench runs in Verilator and the four-state simulator |
| `make model` | the reference model's checks and the test vectors |
| `make synth` | synthesis of both levels |
| `make eco-tile eco-top` | both levels to GDS, one stage at a time, with the ECO stage |
| `make views` | the hand-off views of both levels, and their read-back |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at each level and the project's own checks |
| `make snapshot` | the tile's snapshot testbench, then the same bench expecting the snapshot at the request's fall, which must fail |
| `make equiv-release` | each changed module of the tile against release 1.1's, from reset |
| `make proofs` | proofs on the units that each of the tile's surviving mutants changes no output, with a bad-input run for each |
| `make pictures` | pictures of the routed tile, the tile's placement by unit and the top's west region, into `build/pictures/` |
| `make checks` | the project's own checks alone: flat timing, skew, utilization, channels, hold buffers, pin offset, four-state reset, scan flush and fit latency |

Layout stages are redone when the content of their inputs changes, so a
kept `build/` beside a new checkout rebuilds only what the changes reach.
The flow runs at six threads; its results repeat exactly at that count.
