Run 001: first layouts of both levels
=====================================

Both levels were taken from the first synthesized netlists through
placement, clock tree, global and detailed routing and GDS with the flow of
commit 406eac9, six threads, in about seven minutes together. Timing is
the flow's own report at the slow corner with 5% derates; it is not the
sign-off figure.

==================  ==========  =========  ============================  ======
stage               WNS (ns)    TNS (ns)   congestion                    DRC
==================  ==========  =========  ============================  ======
tile, placed        met         0          65.0% utilization
tile, clock tree    +0.117      0          skew 70 ps, latency 2.1 ns
tile, global route  -0.063      -0.1       109 edges over the adjusted
                                           capacity, tightest 110%
tile, final         +0.09       0                                        0
top, placed         -2.62       -40.3      40.1% utilization
top, clock tree     -4.15       -1,199
top, global route                          4,812 edges over the adjusted
                                           capacity, tightest 134% at
                                           the west pins
top, final          -2.99       -664                                     0
==================  ==========  =========  ============================  ======

Findings
--------

The tile is 3.8 times the plan's estimate: 133,663 cells, 16,413
registers and 1.89 mm2 of cells before scan, so its outline at 68% is
1,522 x 2,223 um. The plan assumed about 4,500 registers and 35,000 cells.
The pixel path alone holds 8,800 registers (the three slots' edge tables,
the pixel buffer, the sums and the multiplier pipelines) and the solver
4,600. The block comes to about 544,000 cells against the 138,000 of the
plan, and the plan's size is corrected to the count.

With the taller tile the west region is 2,272 um high, while the sixteen
SRAMs in two columns of facing pairs need only 1,300 um of it. With the
die held near 3:1 (3.23:1), the top's utilization over the west and east
regions is 40.1% against the 62% target. The target and the aspect ratio
cannot both be met with this tile.

The top's worst paths ran through ``test_mode`` and ``scan_en``, which the
flow leaves free and times at 6.45 ns across the 7.3 mm die. Without them
the top missed by 0.69 ns, feeder write data into an SRAM's ``A_DIN``
(whose clock runs about 1 ns early) and the read registers of bank 0 by
0.23 ns.

Fixes that followed
-------------------

- Every SRAM input is registered beside its macro (commit bbc98d1), so the
  write data and address paths into the early-clocked macro are short
  wires.
- The engines' and solver's operand selects are registered so that
  synthesis meets the period without relaxing the clock.
- The flow holds ``test_mode`` low in functional mode.
- The top's utilization stands in ``signoff/pending`` with its figure and
  cause.
