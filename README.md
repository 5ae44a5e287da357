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

The routed top, 6,805.92 x 2,271.78 um: the sixteen SRAMs in four upright
bank columns at the west end, the four tiles, and the collector at the east
end (run 006).

## Status

The block is **not signed off**. Both levels are routed to GDS from committed
scripts and every figure below is met except the tile's mutation score: 24
of the tile's 30 mutants are caught, against at least 26. The tile's whole
sign-off therefore ends `SIGNOFF OPEN`, and the top's, whose `levels` check
follows the tile's verdict, ends `SIGNOFF OPEN` too. Release 1.1 (below)
was cut from these layouts with that item open.

The figures come from run 006 (`runs/006_release_1_1.rst`): the layouts of
the flow at commit 09479b2, built from the RTL frozen at commit 818ffee and
signed with `signoff run` whole at each level, the tile first. `make
signoff` and `make -j4 signoff` build the same layouts (equal DEF files at
both levels) and give the same sign-off figures at the pinned thread count.

| target | required | measured (run 006) | state |
| --- | --- | --- | --- |
| compute clock, slow corner | 6.45 ns | setup +0.254 ns (tile), +0.565 ns (top) | met |
| hold, fast corner | >= 0 | +0.101 ns (tile), +0.124 ns (top) | met |
| ring clock | 40 ns, asynchronous | in the slack above; crossings pass | met |
| modes | func and shift, full scan, clock gating | 16 chains on clk (4,109 to 4,114 flops), 1 on ring_clk (5,023), every chain flushed (`make check-scan`) | met |
| sustained throughput | 275 cycles a fit | 275 (bench `workload`, FIGURE cycles_per_fit) | met |
| fit latency | <= 3,300 cycles, one value | 3,282, spread 0 (FIGURE fit_latency_cycles, fit_latency_spread_cycles) | met |
| tile size | 131,000 cells | 130,840 synthesized | met |
| tile outline | die <= 3,310,000 um2 | 1,486.08 x 2,222.64 um, 3,303,020.85 um2 (sign-off's die_area_um2) | met |
| top outline | die <= 15,510,000 um2 | 6,805.92 x 2,271.78 um, 15,461,552.94 um2 (sign-off's die_area_um2) | met |
| utilization, tile | 68% | 68.2% | met |
| utilization, top regions | 62% | 62.6% | met |
| channels between tiles | <= 15 um | 14.88 um | met |
| east/west pin offset | 0 | 0 um, 261 pairs, 783 meetings | met |
| skew, all compute flops | <= 0.6 ns | 0.353 ns slow, 0.148 ns fast (flat, sign-off parasitics); neighbouring tiles 0.034 ns against 0.15 | met |
| flat timing, top with four tiles | >= 0 | setup +0.362 ns slow, hold +0.101 ns fast | met |
| SRAM clock lead | >= 0.8 ns slow, 0.5 ns fast | 1.905 ns, 0.668 ns (flow, clock tree stage) | met |
| hold buffers | < 2% of cell area | 0.03% (tile), 1.15% (top) | met |
| static IR drop | 3% (2% tile, 1% top) | 0.055% (tile), 0.166% (top), supplies ideal at the pins | met |
| power, workload | reported | 167.6 mW a tile, 710 mW the block (typical corner) | reported |
| DRC, LVS, main rules | clean | 0 markers and LVS pass at both levels | met |
| DRC, kit's extra rules | clean | drc 3 of 3 and lvs pass at both levels (`--only decks`, `extra_rules` on) | met |
| global route | no overflow | 0 at both levels | met |
| mutation score | 26 of 30 (85%) | 24 of 30 (tile), 28 of 30 (top) | open at the tile |

Open items stand in `signoff/pending`, each with its best figure, cause and
the attempts made on it. The one open item is the tile's mutation score.
Sign-off's prover gave no answer on any of the six survivors within its
fixed 20 s of CPU, which the configuration's `patience` does not lengthen.
The project's own proofs (`make proofs`, `tests/formal/`) show that three
of them (0, 7 and 17) change no output of their unit with every input free,
and that survivor 14 changes the FP adder's result only when both operands
are infinite, which no tile input was found to produce. Survivors 1 and 28
gave no answer within 300 s, and stand as a listed miss under `proofs`. No
test catches any of the six. `runs/006_release_1_1.rst` gives each outcome.

`make ci` passes on a clean clone of commit 8cd8536 with an empty HOME in
21 minutes: 13 steps passed, 2 failed as listed (the unit proofs and the
tile's mutants).

![tile placement by unit](runs/mle_tile_units.png)

The tile's placement (run 006), cells coloured by unit (`make
picture-tile-units`): the solver in the south-west, the pixel engines and
sums in the east half around the start estimate, the edge unit and the
settings in the north-west, and the bus registers behind the west pins. The
routed tile and the top's west region with its bank columns and pin
channels are drawn by `make picture-tile-routed` and `make
picture-top-west` (`runs/mle_tile_routed.png`, `runs/mle_top_west.png`).

## Release 1.1

Release 1.1 is commit 8cd8536. Its layouts are those of run 006, built by
the flow files of commit 09479b2, which the release commit holds unchanged;
the commits after it change documents and records only. It is **not signed
off**: `signoff run --release` ends `SIGNOFF FAIL` at `mle_tile` (28
passed; failed: mutants, 24 of 30 caught) and `SIGNOFF FAIL` at `mle_top`
(30 passed; failed: levels, which follows the tile's release verdict), on
the same layouts as the whole runs, whose figures `record` found unchanged
(`runs/006_release_1_1.rst`). Every figure in the table above comes from
run 006's whole runs and own checks.

A release of over 10,000 cells leaves the kit's extra DRC rules out. They
were run on each level's final GDS in a run of their own (`--only decks`
with `extra_rules` on), with the tiles and SRAMs as black boxes in the
top's run, as in its main run: drc 3 of 3 and lvs passed at the tile
(5,949 s) and at the top (2,051 s).

Items that stay open:

- the tile's mutation score, 24 of 30 against 26, and the two survivor
  proofs that give no answer within 300 s (`signoff/pending`);
- the top's sign-off slack and static drop rest on the tiles' abstracts;
  the flat timing of the whole hierarchy above is the project's own check
  (`make checks`) on sign-off's netlists and parasitics;
- the static drop is taken with supplies ideal at the block's pins, and the
  power with activity from a run without cell delays.

The hand-off views (GDS, LEF, Liberty at three corners, netlists with and
without supplies, SPEF at three corners and the SDC of each mode) are built
by `make views` and described, with what was read back, in
`doc/integration.rst`.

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
| `make ci` | the test command: the reference model's checks, the unit proofs, sign-off's lock, design, bench and mutation checks at both levels, the flow at full size through detailed routing at both levels, the early sign-off checks, equivalence of the last netlists and the floorplan check |
| `make bench` | the top-level testbench runs in Verilator and the four-state simulator |
| `make model` | the reference model's checks and the test vectors |
| `make synth` | synthesis of both levels |
| `make eco-tile eco-top` | both levels to GDS, one stage at a time, with the ECO stage |
| `make views` | the hand-off views of both levels, and their read-back |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at each level and the project's own checks |
| `make proofs` | proofs on the units that each of the tile's surviving mutants changes no output, with a bad-input run for each |
| `make pictures` | pictures of the routed tile, the tile's placement by unit and the top's west region, into `build/pictures/` |
| `make checks` | the project's own checks alone: flat timing, skew, utilization, channels, hold buffers, pin offset, four-state reset, scan flush and fit latency |

Layout stages are redone when the content of their inputs changes, so a
kept `build/` beside a new checkout rebuilds only what the changes reach.
The flow runs at six threads; its results repeat exactly at that count.
