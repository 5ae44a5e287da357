Run 003: whole sign-off of both levels on the closed layouts
============================================================

Both levels were rebuilt by the flow of commit 47d3812 from the RTL of
commit 818ffee (engines and solver registered for 6.45 ns) and the SRAM
input registers of commit bbc98d1, and ``signoff run`` was taken whole on
each, the tile first, with eight threads and the kit's main DRC rules. The
tile took 32 minutes and the top 23.

=============  =====================  =====================
figure         mle_tile               mle_top
=============  =====================  =====================
setup slack    +0.361 ns (slow)       +0.418 ns (slow)
hold slack     +0.081 ns (fast)       +0.115 ns (fast)
clock skew     0.12 ns                0.09 ns
utilization    66.4% of the core      42% of the west and
                                      east regions (own
                                      check)
router, DRC    0, 0                   0, 0
LVS            pass                   pass
power          168 mW                 712 mW with the tiles
static drop    0.053%                 0.28%
cells          124,512 logic cells    9,247 logic cells,
               (130,840 synthesized)  507,295 at all levels
=============  =====================  =====================

Lines of the reports::

    mle_tile  PASS  slack        39 of 39 items passed, 356 s
    mle_tile  FAIL  mutants      1 of 2 items passed, 1919 s
                    fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    mle_tile  SIGNOFF FAIL mle_tile (not signed off): 25 passed; failed: mutants; open: size
    mle_top   PASS  slack        45 of 45 items passed, 126 s
    mle_top   PASS  drc          3 of 3 items passed, 795 s
    mle_top   FAIL  gatesim      0 of 24 items passed, 160 s
              fail synth/test=workload: fails from seed2: Assertion failed in ...u_formatter.result_spacing
    mle_top   FAIL  equiv        5 of 6 items passed, 314 s
              fail macros: 17 of 3532 macro inputs differ from the synthesised netlist: u_tile_0/scan_in[0], ...
    mle_top   SIGNOFF FAIL mle_top (not signed off): 26 passed; failed: gatesim, equiv, rtl, levels

Diagnosis and fixes
-------------------

- The tile's mutation score was not yet on the pending list when the run
  started; it is now, with each survivor's cause. The tile's size stands
  open with its figure.
- The top's gate simulation failed from one random start at the first clock
  edge: the bench held the resets low from time zero, so no asynchronous
  clear saw an edge and the tiles' synchronized resets kept random values
  for a cycle, which an internal assertion judged. The bench now lets the
  resets fall 1 ps after the start (commit 4b7fbaa).
- Equivalence and the rtl check compared the tiles' scan inputs, which
  stitching rewires through the feeder. They are now listed as inserted
  ports (commit 98943fd).
- ``levels`` failed because the tile's report said FAIL; it follows the
  tile's verdict.

After the fixes
---------------

The tile run whole again (36 minutes) ended ``SIGNOFF OPEN mle_tile (not
signed off): 25 passed; open: mutants, size``. The top's gate simulation,
equivalence and rtl checks, run alone on the same layout, passed (24 of 24,
6 of 6, 6 of 6), and ``levels`` reads the tile's report as open. The
project's flat checks on sign-off's netlists and parasitics gave setup
+0.273 ns at the slow corner and hold +0.038 ns at the fast one across the
whole hierarchy, skew over 65,768 compute flops of 0.267 ns (slow) and
0.110 ns (fast), and 0.014 ns between neighbouring tiles' bus registers.
The skew script first stopped on an end point without a register clock
pin, which it now skips. The top's whole run was not repeated.
