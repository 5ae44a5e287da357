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
end (run 005).

## Status

The block is **not signed off**. Both levels are routed to GDS from committed
scripts and every figure below is met except the tile's mutation score: 24
of the tile's 30 mutants are caught, against at least 26. The tile's whole
sign-off therefore ends `SIGNOFF OPEN`, and the top's, whose `levels` check
follows the tile's verdict, ends `SIGNOFF OPEN` too. Release 1.0 (below)
was cut from these layouts with that item open.

The figures come from run 005 (`runs/005_release_1_0.rst`): the layouts of
the flow at commit 0b26969, built from the RTL frozen at commit 818ffee and
signed with `signoff run` whole at each level, the tile first. The tile's
layout is that of run 004 (`runs/004_new_outlines_signoff.rst`), unchanged;
the top's rows keep 2.5 um from the memories' pin edges since run 004's DRC
miss. Flow, views and sign-off's figures repeat exactly from a fresh build
at the pinned thread count.

| target | required | measured (run 005) | state |
| --- | --- | --- | --- |
| compute clock, slow corner | 6.45 ns | setup +0.254 ns (tile), +0.545 ns (top) | met |
| hold, fast corner | >= 0 | +0.107 ns (tile), +0.098 ns (top) | met |
| ring clock | 40 ns, asynchronous | in the slack above; crossings pass | met |
| modes | func and shift, full scan, clock gating | 16 chains on clk (4,109 to 4,114 flops), 1 on ring_clk (5,023), every chain flushed (`make check-scan`) | met |
| sustained throughput | 275 cycles a fit | 275 (bench `workload`, FIGURE cycles_per_fit) | met |
| fit latency | <= 3,300 cycles, one value | 3,282, spread 0 (FIGURE fit_latency_cycles, fit_latency_spread_cycles) | met |
| tile size | 131,000 cells | 130,840 synthesized | met |
| tile outline | die <= 3,310,000 um2 | 1,486.08 x 2,222.64 um, 3,303,016 um2 | met |
| top outline | die <= 15,510,000 um2 | 6,805.92 x 2,271.78 um, 15,461,610 um2 | met |
| utilization, tile | 68% | 68.2% | met |
| utilization, top regions | 62% | 62.8% | met |
| channels between tiles | <= 15 um | 14.88 um | met |
| east/west pin offset | 0 | 0 um, 261 pairs, 783 meetings | met |
| skew, all compute flops | <= 0.6 ns | 0.331 ns slow, 0.132 ns fast (flat, sign-off parasitics); neighbouring tiles 0.030 ns against 0.15 | met |
| flat timing, top with four tiles | >= 0 | setup +0.362 ns slow, hold +0.107 ns fast | met |
| SRAM clock lead | >= 0.8 ns slow, 0.5 ns fast | 1.901 ns, 0.638 ns (flow, clock tree stage) | met |
| hold buffers | < 2% of cell area | 0.04% (tile), 1.10% (top) | met |
| static IR drop | 3% (2% tile, 1% top) | 0.055% (tile), 0.160% (top), supplies ideal at the pins | met |
| power, workload | reported | 167.6 mW a tile, 710 mW the block (typical corner) | reported |
| DRC, LVS, main rules | clean | 0 markers and LVS pass at both levels | met |
| DRC, kit's extra rules | clean | drc 3 of 3 and lvs pass at both levels (`--only decks`, `extra_rules` on) | met |
| global route | no overflow | 0 at both levels | met |
| mutation score | 26 of 30 (85%) | 24 of 30 (tile), 28 of 30 (top) | open at the tile |

Open items stand in `signoff/pending`, each with its best figure, cause and
the attempts made on it. The one open item is the tile's mutation score:
the six surviving mutants were argued, with formal probes on the units,
to change no output under any input that the top can give a tile, and
directed windows at the interface's extremes did not reach them. `make ci`
passes on a clean clone with an empty HOME in 17 minutes (13 steps passed,
1 failed as listed: the tile's mutants), at commit 0b3272b.

## Release 1.0

Release 1.0 is tag `v1.0`. Its layouts are those of run 005, built by the
flow files of commit 0b26969, which the tagged commit holds unchanged; the
commits after it change documents and records only. It is **not signed
off**: `signoff run --release` ends `SIGNOFF FAIL` at `mle_tile` (28 passed;
failed: mutants, 24 of 30 caught) and `SIGNOFF FAIL` at `mle_top` (30
passed; failed: levels, which follows the tile's release verdict), on the
same layouts as the whole runs, whose figures `record` found unchanged
(`runs/005_release_1_0.rst`). Every figure in the table above comes from
run 005's whole runs and own checks.

A release of over 10,000 cells leaves the kit's extra DRC rules out. They
were run once on each level's final GDS in a run of its own (`--only decks`
with `extra_rules` on): drc 3 of 3 and lvs passed at the tile (5,893 s) and
at the top (2,176 s), with the tiles and SRAMs as black boxes in the top's
run, as in its main run.

Items that stay open:

- the tile's mutation score, 24 of 30 against 26 (the reasons above and in
  `signoff/pending`);
- the top's sign-off slack and static drop rest on the tiles' abstracts;
  the flat timing of the whole hierarchy above is the project's own check
  (`make checks`) on sign-off's netlists and parasitics;
- the static drop is taken with supplies ideal at the block's pins, and the
  power with activity from a run without cell delays.

The hand-off views (GDS, LEF, Liberty at three corners, netlists with and
without supplies, SPEF at three corners and the SDC of each mode) are built
by `make views` and described, with what was read back, in
`doc/integration.rst`.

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
| `make ci` | the test command: sign-off's lock, design, bench and mutation checks at both levels, the flow at full size through detailed routing at both levels, the early sign-off checks, equivalence of the last netlists and the floorplan check |
| `make bench` | the top-level testbench runs in Verilator and the four-state simulator |
| `make model` | the reference model's checks and the test vectors |
| `make synth` | synthesis of both levels |
| `make eco-tile eco-top` | both levels to GDS, one stage at a time, with the ECO stage |
| `make views` | the hand-off views of both levels, and their read-back |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command at each level and the project's own checks |
| `make checks` | the project's own checks alone: flat timing, skew, utilization, channels, hold buffers, pin offset, four-state reset, scan flush and fit latency |

Layout stages are redone when the content of their inputs changes, so a
kept `build/` beside a new checkout rebuilds only what the changes reach.
The flow runs at six threads; its results repeat exactly at that count.
