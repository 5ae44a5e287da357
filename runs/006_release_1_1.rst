Run 006: corner parasitics in the ECO stage, builds under make -j, and release 1.1
===================================================================================

The ECO stage had timed the routed layouts with sign-off's parasitics when a
sign-off folder was named, and with one nominal extraction at both corners
otherwise, so the final layouts followed what the build folder held. From
commit 09479b2 it extracts once and scales the capacitance for each corner
(1.12 slow, 0.88 fast), by the procedure that writes the hand-off views'
SPEF. The tile's ECO repairs changed slightly, and the top was rebuilt from
its floorplan on the new tile views. Both were built at six threads on
2026-12-22 from the RTL frozen at commit 818ffee.

The same commit makes every call of the flow serial. Under ``make -j2`` the
route rule's one call with four stage targets had run fill before routing
had written its database, and the flow's own floorplan, place, finish and
GDS targets hand several steps to one make call as well.

Flow
----

=======================  =====================  =====================
figure                   mle_tile               mle_top
=======================  =====================  =====================
die (sign-off)           1,486.08 x 2,222.64    6,805.92 x 2,271.78
                         um, 3,303,020.85 um2   um, 15,461,552.94 um2
utilization (own check)  68.2% of the core      62.6% of the west and
                                                east regions
global route overflow    0                      0 on every layer
router violations        0                      0
ECO, before and after    setup +0.256, +0.256   setup +0.713, +0.713
                         ns; hold +0.103,       ns; hold +0.074,
                         +0.111 ns; 24 nets     +0.136 ns; 539 nets
                         rerouted               rerouted
hold buffers (own)       0.03% of cell area     1.15% of cell area
memory clock lead        -                      1.905 ns slow, 0.668
                                                fast (clock tree stage)
pin offset (own)         0 um, 261 pairs, 783 meetings
channels (own)           14.88 um, 14.88 um, 14.88 um
=======================  =====================  =====================

Whole runs
----------

``signoff run`` whole at each level with eight threads and ``--record``,
the tile first (28 minutes) and the top on the tile's report (15 minutes)::

    mle_tile  PASS  slack        39 of 39 items passed, 314 s
    mle_tile  PASS  lvs          9 of 9 items passed, 1102 s
    mle_tile  PASS  routing      6 of 6 items passed, 1308 s
    mle_tile  PASS  ir           2 of 2 items passed, 1355 s
    mle_tile  PASS  gatesim      24 of 24 items passed, 1364 s
    mle_tile  OPEN  mutants      1 of 2 items passed, 1498 s
                    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    mle_tile  PASS  drc          3 of 3 items passed, 1642 s
    mle_tile  SIGNOFF OPEN mle_tile (not signed off): 27 passed; open: mutants

    mle_top   PASS  slack        45 of 45 items passed, 87 s
    mle_top   PASS  ir           2 of 2 items passed, 220 s
    mle_top   PASS  drc          3 of 3 items passed, 568 s
    mle_top   PASS  lvs          11 of 11 items passed, 581 s
    mle_top   PASS  mutants      2 of 2 items passed, 870 s
    mle_top   OPEN  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/mle_tile/report.json says OPEN
    mle_top   SIGNOFF OPEN mle_top (not signed off): 29 passed; open: levels

=====================  =====================  =====================
figure                 mle_tile               mle_top
=====================  =====================  =====================
setup slack, slow      +0.254 ns              +0.565 ns
hold slack, fast       +0.101 ns              +0.124 ns
static drop            0.055% (0.65 mV)       0.166% (2.00 mV), tiles
                                              as abstracts
power, workload        167.6 mW               710 mW with the tiles
synthesized cells      130,840                9,885
mutants                24 of 30 (open)        28 of 30, control 16
                                              of 20
=====================  =====================  =====================

The project's own checks (``make check-floorplan``, then ``make checks``,
8 minutes) on the same layouts, with sign-off's netlists and parasitics
where they need them: all passed.

=====================  ==================================================
check                  figure
=====================  ==================================================
flat timing            setup +0.362 ns and hold +0.333 ns at the slow
                       corner, setup +2.265 ns and hold +0.101 ns at the
                       fast corner, 65,768 compute flops, four tiles flat
clock skew             0.353 ns slow, 0.148 ns fast, over all compute
                       flops; neighbouring tiles 0.034 and 0.012 ns
utilization            tile 68.2%, top 62.6%
channels               14.88 um
hold buffers           0.03% (tile), 1.15% (top)
pin offset             0 um
four-state reset       89 controls over 400 cycles, 0 unknown
scan flush             17 chains of 4,109 to 5,023 flops, 0 broken
fit latency            3,282 cycles, spread 0
floorplan              tile and top PASS
=====================  ==================================================

The flat check used to print one figure a corner, the lesser of setup and
hold. At the slow corner that was the hold slack (+0.344 ns in run 005),
which read as a second setup figure beside the +0.362 ns of the same log.
From commit 6423e87 it prints setup and hold at each corner as figures of
their own. Run 005's and run 006's slow setup are both +0.362 ns.

A clean checkout under make -j4
-------------------------------

A clone of commit 09479b2 with an empty build folder and an empty HOME ran
``make -j4 signoff`` in 49 minutes. It built the same layouts as the serial
build above: the final DEF files of both levels are equal, and both whole
runs gave the figures above (``record`` passed 18 of 18 at the tile against
run 005's figures). The tile ended ``SIGNOFF OPEN`` on mutants and the top
``SIGNOFF OPEN`` on levels. The own checks ended 8 passed, 1 failed::

    fit_latency_cycles: could not check: [Errno 2] No such file or directory: 'build/bench/logs/verilator_test_workload.log'

That log came only from ``make bench``, which ``make signoff`` does not run.
From commit 0bf6baa the fit-latency check runs the testbench in Verilator
itself; on the same clone it then passed in 34 s (3,282 cycles).

The tile's surviving mutants
----------------------------

The six survivors of the tile's whole run are those of run 005, since the
draw follows the RTL's text. Sign-off's proof of each ended with an empty
log: the prover ran under ``prlimit --cpu=20`` and was stopped at 20 s of
CPU without an answer, so each is undecided, not shown to change an output.
A run with ``patience = 15`` (``--only mutants``, 331 s) gave the same
verdicts, and its proofs ran under the same 20 s limit: patience lengthens
the tools' wall-clock time-outs, not these proofs. It is therefore not set.

``make proofs`` (``tests/formal/``) decides each survivor on its unit. A
proof applies the mutation to a copy of the RTL, builds a miter of the
original and mutated unit from reset and proves it by k-induction or
property-directed reachability within 300 s; no answer counts as a fail.
Each proof has a bad-input run, a mutation that does change an output, which
must end in a counterexample::

    engine_valid           PASS proved             81s  property-directed reachability; registers 3478 merged to 23
    sum_bit                FAIL undecided         330s  no answer within 300 s
    formatter_slot         PASS proved             21s  property-directed reachability; registers 693 merged to 340
    add_infinity           PASS proved              5s  k-induction at depth 4, base case 24 frames; registers 398 merged to 116
    edge_clamp             PASS proved             68s  k-induction at depth 5, base case 24 frames; registers 1576 merged to 405
    pixel_gate             FAIL undecided         330s  no answer within 300 s
    engine_valid-bad       PASS counterexample     21s  frame 3
    sum_bit-bad            PASS counterexample     87s  frame 0
    formatter_slot-bad     PASS counterexample     92s  frame 148
    add_infinity-bad       PASS counterexample      3s  frame 3
    edge_clamp-bad         PASS counterexample     40s  frame 8
    pixel_gate-bad         PASS counterexample     79s  frame 0
    add_infinity-open      PASS counterexample      2s  frame 3

========  ======================================  ==========================================
survivor  change                                  outcome
========  ======================================  ==========================================
0         engine 1's ``in_valid`` inverted        proved: no output of ``mle_pixel_engine``
                                                  changes, every input free. The inverted
                                                  value also feeds the register's hold path,
                                                  and ``stage_valid`` samples it one cycle
                                                  after each load, where both inversions
                                                  cancel.
1         bit 37 of the N-N Fisher sum stuck      undecided after 300 s on
          at 0                                    ``mle_pixel_path`` (about 19,600 registers
                                                  in the miter)
7         the formatter's slot capture on         proved: no word, ``fit_sent`` or
          ``!result_valid``                       ``fit_slot`` that the tile uses changes,
                                                  with a real ``mle_solver`` feeding both
                                                  formatters and its results and clock gate
                                                  free. Stage A's program keeps handovers
                                                  away from every result burst.
14        the FP adder's ``b[31]`` stuck at 1     the adder's result changes when both
          in ``s1_special``                       operands are infinite (+inf plus +inf
                                                  gives NaN, the open run), and in no other
                                                  case (``add_infinity``). No tile input was
                                                  found that makes stage B add two
                                                  infinities.
17        the dE clamp constant, bit 0            proved: the clamp value is never taken in
                                                  a write cycle of ``mle_edge_unit``, every
                                                  input free. The table's slope lies in 0 to
                                                  26,179, so dE stays within 104,716.
28        the pixel clock gate stuck on           undecided after 300 s, and after 900 s in a
                                                  run of its own
========  ======================================  ==========================================

A monitor of tile 0's east pins in every cycle (window bus, result bus and
ring, against the interface specification) was written and run on the
twelve runs with sign-off's mutated design. It caught mutants that change
those pins (mutant 10 in 11 runs, mutant 23 in 10), but each of the six
survivors passed all twelve runs with it. Sign-off's design check refuses a
bench that reaches inside the design, by hierarchical names or by ``bind``,
so the monitor was not committed.

The tile's score stays at 24 of 30 in ``signoff/pending``, with the claims
that no committed script supports taken out. The two undecided proofs stand
under the key ``proofs``.

Pictures and wells
------------------

``make pictures`` draws the routed tile, the tile's placement coloured by
unit and the top's west region (``runs/mle_tile_routed.png``,
``runs/mle_tile_units.png``, ``runs/mle_top_west.png``) from these layouts.

The top's wells deck in the whole run again shows 1,040 NW.b1 markers
inside the eight memories of banks 0 and 3, which sign-off sets aside as
inside the kit's macro. ``scripts/macro_wells.py`` (65 s) ran the kit's deck
with sign-off's switches: no marker on the SRAM alone as built (N), turned
as in banks 0 and 2 (W) or as in banks 1 and 3 (FW), and none on the top's
final GDS around all sixteen memories; 1,040 in sign-off's checked GDS, in
which the memories are black boxes whose array NWell strips have no taps.
The layout needs no change.

The kit's extra DRC rules
-------------------------

Each level's final GDS was run with ``extra_rules`` on, in a run of its own
(``signoff/mle_LEVEL_extra_rules.toml``, ``--only decks``, two threads),
beside the release runs::

    mle_tile  PASS  lvs          9 of 9 items passed, 1156 s
    mle_tile  PASS  drc          3 of 3 items passed, 5949 s
    mle_top   PASS  lvs          11 of 11 items passed, 615 s
    mle_top   PASS  drc          3 of 3 items passed, 2051 s

Release runs
------------

``signoff run --release`` at each level on the same layouts, the tile
first (six threads, 32 minutes) and the top on the tile's release report
(six threads, 17 minutes)::

    mle_tile  FAIL  mutants      1 of 2 items passed, 1885 s
                    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    mle_tile  PASS  record       18 of 18 items passed, 0 s
    mle_tile  SIGNOFF FAIL mle_tile (not signed off): 28 passed; failed: mutants

    mle_top   FAIL  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/release_tile/report.json says FAIL
    mle_top   PASS  record       18 of 18 items passed, 0 s
    mle_top   SIGNOFF FAIL mle_top (not signed off): 30 passed; failed: levels

A release admits no open item, so the tile's mutation score fails it, and
the top's ``levels`` check follows the tile. Every other check passed at
both levels, and ``record`` found every figure equal to the whole runs'
within its tolerance. The tile's release run started at commit 0bf6baa,
before the mutation row of ``signoff/pending`` was rewritten, and printed
the row's earlier text; the text does not decide the verdict.

Before and after
----------------

====================  =======================  =======================
figure                run 005                  run 006
====================  =======================  =======================
tile setup, hold      +0.254, +0.107 ns        +0.254, +0.101 ns
top setup, hold       +0.545, +0.098 ns        +0.565, +0.124 ns
top utilization       62.8%                    62.6%
top hold buffers      1.10%                    1.15%
top static drop       0.160%                   0.166%
flat setup, slow      +0.362 ns                +0.362 ns
flat hold, fast       +0.107 ns                +0.101 ns
====================  =======================  =======================
