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

![top placement](runs/mle_top_place.png)

## Status

The block is **not signed off**. Both levels are routed to GDS from committed
scripts and the RTL is frozen at commit 818ffee (the bench and the
configuration have changed since, the RTL has not). The figures below come
from run 003 (`runs/003_final_signoff.rst`): the layouts of the flow at
commit 47d3812, signed with `signoff run` whole at each level.

| target | required | measured | state |
| --- | --- | --- | --- |
| compute clock, slow corner | 6.45 ns | setup +0.361 ns (tile), +0.418 ns (top) | met |
| hold, fast corner | >= 0 | +0.081 ns (tile), +0.115 ns (top) | met |
| ring clock | 40 ns, asynchronous | in the slack above; crossings pass | met |
| modes | func and shift, full scan, clock gating | 16 chains on clk, 1 on ring_clk, every chain flushed (`make check-scan`) | met |
| sustained throughput | 275 cycles a fit | 275 (bench `workload`) | met |
| fit latency | <= 3,300 cycles, one value | 3,282, spread 0 | met |
| utilization, tile | 68% | 66.4% | met |
| utilization, top regions | 62% | 42% | open: the tile is 3.8 times the plan and the die is held near 3:1 |
| channels between tiles | <= 15 um | 14.88 um | met |
| east/west pin offset | 0 | 0 um, 261 pairs, 783 meetings | met |
| skew, all compute flops | <= 0.6 ns | 0.267 ns slow, 0.110 ns fast (flat, sign-off parasitics); neighbouring tiles 0.014 ns against 0.15 | met |
| flat timing, top with four tiles | >= 0 | setup +0.273 ns slow, hold +0.038 ns fast | met |
| hold buffers | < 2% of cell area | 0.03% (tile), 0.54% (top) | met |
| static IR drop | 3% (2% tile, 1% top) | 0.053% (tile), 0.28% (top), supplies ideal at the pins | met |
| DRC, LVS | clean | 0 markers and LVS pass at both levels (main rules) | met |
| cells | about 138,000 | 507,295 at all levels, 124,512 logic cells a tile against a bar of 105,000 | open |
| mutation score | 26 of 30 | 23 of 30 (tile), pass (top) | open |

The tile's second whole run ends `SIGNOFF OPEN` (25 checks pass; size and
mutants open), and the top's gate simulation, equivalence and rtl checks
pass on the fixes that run 003 called for, with `levels` open on the tile's
verdict. Open items stand in `signoff/pending` with their figures and
causes. `make ci` passed on a clean clone in 22 minutes (12 steps passed, 2
failed as listed).

## Documents

- `doc/spec.rst`: the specification, with the number formats, the erf
  table, the engines' arithmetic, the solver's operation order, the
  schedule, clocks, floorplan and power grid.
- `doc/interface.rst`: ports, buses, registers and protocols.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided
  something.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, KLayout and Python 3. The synthesis, place-and-route, simulation
and equivalence tools and how each step uses them are described in
`tools/README.rst`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench and mutation checks at both levels, the flow at full size through detailed routing at both levels, the early sign-off checks, equivalence of the last netlists and the floorplan check |
| `make bench` | the top-level testbench runs in Verilator and the four-state simulator |
| `make synth` | synthesis of both levels |
| `make gds-tile gds-top` | both levels to GDS, one stage at a time |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make model` | the reference model's checks and the test vectors |
