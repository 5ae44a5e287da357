Tile area and power
===================

Release 1.1 meets its timing, layout and throughput targets, but its tile
holds 130,840 synthesized cells with 16,890 registers, 2.236 mm2 of placed
cells and 167.6 mW at the workload (run 006). This document breaks the tile
down by unit, sets each unit against what the function needs, and gives the
plan that takes the tile to at most 1,677,000 um2 of cells and 134 mW with
the function bit-exact, ``ENGINES`` at 2 and every target of the
specification met.

The tile by unit
----------------

``scripts/unit_table.py`` reads a flat netlist of the tile. A register
belongs to the unit that its instance name gives. Every other cell belongs
to the unit of the nearest register that it feeds, counted in cells, so the
write multiplexers of a store count with the store and a read multiplexer
with its reader. Cells that lead only to clock pins form the clock tree.
Power is sign-off's figure for each instance (typical corner, activity of the
``workload`` run), and slack is sign-off's setup slack at the slow corner of
each register's data pin, both from run 006. The synthesized column comes
from the synthesis netlist of the same RTL (frozen at commit 818ffee).

========================  ===========  =======  =========  =========  ======  ========  ========
unit                      synthesized  placed   area       registers  power   worst     median
                          cells        cells    um2                   mW      setup ns  setup ns
========================  ===========  =======  =========  =========  ======  ========  ========
pixel engine 0            19,213       23,182   311,131    1,773      23.38   0.502     2.088
pixel engine 1            21,755       20,362   284,124    1,773      22.73   0.546     2.121
solver A register files   11,275       12,775   209,464    1,796      11.17   0.672     2.063
edge tables               8,351        9,096    199,739    2,268      12.42   0.552     2.274
edge unit                 9,907        10,407   139,625    787        6.32    0.432     2.568
solver B FP units         9,993        10,449   137,475    755        6.65    0.363     1.502
pixel store               5,554        6,352    136,544    1,568      9.35    1.028     2.409
solver B register files   8,000        8,915    132,659    954        6.25    0.510     2.196
solver A FP units         9,407        9,958    131,023    727        6.75    0.431     1.481
sums                      9,047        9,408    130,776    847        8.31    0.568     1.806
settings, applied copy    3,226        3,606    59,003     512        3.41    0.591     0.867
solver B parameters       1,960        2,228    45,995     512        2.73    1.137     2.574
settings, held copy       1,728        2,041    44,822     512        0.55    10.789    11.606
settings, ring registers  1,580        1,774    44,502     512        0.55    6.074     11.830
clock tree                2            2,524    44,495     0          36.28   2.044     2.313
start estimate            3,288        3,488    43,591     204        2.27    0.587     2.058
formatter                 1,837        1,973    33,930     330        1.86    1.109     2.529
bus registers, ring node  1,422        1,812    29,940     244        1.67    0.254     0.633
solver programs, control  1,080        1,201    21,870     209        1.49    0.964
settings handshake        801          956      21,631     242        1.03    0.632     3.408
pass control              779          775      17,250     198        1.26    0.614     2.240
pixel path control        600          688      14,816     163        0.95    0.775     2.465
other                     35           365      3,156      4          0.28    5.100
total                     130,840      144,335  2,237,561  16,890     167.64  0.254     2.270
========================  ===========  =======  =========  =========  ======  ========  ========

Three facts stand out. Registers are 46% of the placed area (16,890 scan
flops of 63.5 um2). A stored bit costs 87 to 116 um2 once its write
multiplexer and its share of the read multiplexers are counted, and about
8,300 of the registers hold data that changes a few times a pass. And the
flops take 102 mW of the 167.6 mW, almost all of it in their clock pins,
with 36 mW more in the clock tree that drives them: a store that is written
once a pass burns the same clock power as a pipeline register.

What the function needs
-----------------------

=======================  ===========  ===========  ================================================
unit                     bits held    bits needed  reason
=======================  ===========  ===========  ================================================
pixel store              1,568        1,568        Words arrive two cycles apart and the engines
                                                   take a word in eight, so at ``t0 + 26`` twelve
                                                   of thirteen words still wait. One window's 49
                                                   pixels are held.
edge tables              2,268        1,512        A slot's table lives from its write, 49 to 25
                                                   cycles before its pass, until the engines' last
                                                   read at ``t0 + 108``. Passes start 100 cycles
                                                   apart, so at most two tables live at once.
settings                 1,536        1,536        The interface keeps the ring registers, a held
                                                   copy that ring writes do not change while
                                                   ``busy`` is set, and the applied copy that a
                                                   refused set leaves in force.
solver parameters        480          480          Five FP32 parameters for each of three slots.
solver A files           1,600        1,600        ``E`` and ``z`` with the sums' 48 bits for the
                                                   conversion, ``L``, ``r`` and the pivot
                                                   thresholds of one pass, which stage B reads
                                                   before stage A's next pass.
solver B files           480          480          Substitution, ``V`` and the variances.
formatter                320          320          Parameters and bounds of one fit, sent over
                                                   six cycles.
pass headers             180          180          Frame, origin and ID of each slot's window.
sums                     847          847          Twenty exact 48-bit sums.
=======================  ===========  ===========  ================================================

The arithmetic is already at its minimum. A pixel needs 28 products (``E``,
``Tx``, ``Ty``, two for ``Ts``, four partials, ``R``, four ``Q``, four
``R * P`` and ten ``Q * P``), and each engine has seven 18 by 18 multipliers
for its four cycles, so every multiplier is busy in every cycle. Every
operand fits 18 bits by the number formats. Each solver stage has one FP32
multiplier and one adder. Stage A is busy 84 and stage B 57 cycles of every
100, so the stages cannot share units. The engines' multipliers take two
stages because one 18 by 18 product does not fit 6.45 ns at the slow corner,
and the worst slack in each unit is 0.36 to 1.14 ns, so no stage can be
merged with its neighbour without moving the schedule's fixed offsets.

Plan
----

The plan takes the storage, which is the largest difference between what is
held and what it costs. It was reviewed before any RTL change, and the
findings (rows A1 to A11 of ``design_review.rst``) are folded in below.

#. **Latch arrays for the stores.** Each word of the pixel store, the edge
   tables, the settings' ring registers, held copy and applied copy, the
   solver's files ``L``, ``r`` and the pivot thresholds (stage A), ``z``,
   ``V`` and the variances (stage B), the parameters and the formatter's
   copy is held in the kit's latch with clear (``sg13g2_dlhrq_1``, 27.2 um2)
   behind the wrapper ``mle_latch``. Each word has its own
   ``mle_clock_gate``, whose enable is the word's write enable and whose test
   enable is ``scan_en``. The latch is open while the gated clock is high,
   in the cycle after the write enable, and takes its data from a write
   register that captured the write data at the same edge. The word
   therefore changes at the edge at which the flop it replaces would have
   changed, and every reader sees the same value in every cycle. Each
   producer that writes a store has a write register of its own, because
   two producers can write one stage's files in the same cycle. Where the
   write data already stands still through that half cycle (the held copy
   loads the ring registers, the applied copy the held copy), no write
   register is added. Words that reset to a setting's default hold the value
   exclusive-or the default, so that the latch's clear gives the default.
   Expected: about 55 um2 less a bit (scan flop 63.5, write multiplexer
   about 18 and a clock-tree share of 2.6, against the latch and a share of
   a gate), about 6,600 bits, less about 470 write registers, about
   330,000 um2 in all, and about 35 mW.
#. **Edge tables by address, two tables for three slots.** The tables are
   shifted today, which a latch array cannot do, so each value is written
   to its own word by a counter. A table is live from its write, 49 to 25
   cycles before its pass, until the engines' last read at ``t0 + 108``,
   and passes start 100 cycles apart, so two tables serve three slots. Each
   write goes to the table that the pending pass does not use, and each
   slot records which table holds its values. An assertion fails when a
   write reaches the table that the engines read. Expected: 756 latches and
   a third of the table read multiplexer, about 40,000 um2.
#. **The smaller copies.** The pass headers (180 bits) and the slots'
   engine operands (120 bits) as latch words, about 15,000 um2.

Kept as flops, with the reason: the 48-bit words of stage A's ``E`` and
``z`` files, which load all twenty sums at ``t0 + 134`` while the sums take
the next pass's first addend at the following edge (a write register would
cost as much as the flops), the held ``apply`` bit, which the ring's write
data loads, and every pipeline register.

Not planned, with the reason: fewer pipeline registers (the worst slack of
every unit is under 1.2 ns and the schedule's offsets are fixed by the fit
latency and the table margin), narrower multipliers or FP units (already at
the formats' widths), sharing FP units between the solver's stages (141
busy cycles in 100), and operand isolation in the engines (they are busy in
every cycle of the workload).

Risks
~~~~~

- Timing. A path through an open latch is timed from the write register
  through the latch (0.39 to 0.44 ns at the slow corner) to its reader. The
  readers' worst slack in run 006 is 0.51 ns (stage B's multiplier operand
  from the parameters) and 0.59 ns (the start estimate from the pixel
  store), so those paths may need repair. The gated branches of the tree
  also add skew against the readers' free branches, which hold repair
  covers.
- Test. Latches are not in the chains, so the stores' 6,600 bits leave
  them. In shift mode every word's gate is open through its test enable,
  so the latches follow their write registers. A word is tested by two
  capture cycles: one that writes it through its functional enable and one
  that reads it through its read multiplexer into a scan flop. The scan
  check flushes every chain as before, and the clock-gating and crossing
  checks judge the new gates.
- The ring's reset. A ring reset inside the half cycle in which the held
  copy is open would clear it with the ring registers while the request
  still rises. The request therefore rises one ring cycle after the held
  copy is loaded, so that such a reset also drops the request.
- Simulation. The gated clock rises with ``clk``, and a flop that reads a
  word at that edge must take its old value. Sign-off's simulations model
  the kit's latch so without a model from the project, and the project's
  own simulations use a model with non-blocking assignment that does the
  same.
- Schedule. No offset of the schedule moves, so the pass length of 100
  cycles, the table's 25 cycles and the fixed result delay stay as they
  are.
- Mutants. Sign-off's proofs cut latches out, so a mutant whose effect
  passes through a store is less often proved harmless.

Expected tile: about 1,850,000 um2 of cells and about 130 mW, against
1,677,000 and 134. The area target is expected to be missed by about
170,000 um2. No further candidate of that size was found that keeps the
schedule and the function: the rest of the tile is arithmetic at its
minimum, its pipeline registers and the sums.

Result
------

Run 007 built the recovered RTL (frozen at commit f0282ab) to GDS in the
outlines that ``scripts/outline.py`` derives. The table compares it with
run 006 by unit, from ``scripts/unit_table.py`` on each run's final netlist
with sign-off's power and slack. Run 007's registers count the 6,396
latches beside 10,231 flops. The settings' read multiplexer and the
exclusive-or of the defaults now count with the handshake, whose snapshot
registers they feed.

========================  =========  =========  =========  =========  ========  ========
unit                      area um2   area um2   registers  registers  power mW  power mW
                          run 006    run 007    run 006    run 007    run 006   run 007
========================  =========  =========  =========  =========  ========  ========
pixel engines             595,255    596,678    3,546      3,546      46.11     46.58
edge unit                 139,625    139,347    787        787        6.32      6.29
edge tables               199,739    57,331     2,268      1,583      12.42     0.67
pixel store               136,544    55,078     1,568      1,696      9.35      0.59
sums                      130,776    131,994    847        847        8.31      8.55
start estimate            43,591     42,376     204        204        2.27      2.20
pixel path control        14,816     14,742     163        163        0.95      0.94
solver A files            209,464    177,978    1,796      1,892      11.17     8.08
solver A FP units         131,023    130,478    727        727        6.75      6.71
solver B files            132,659    112,815    954        1,027      6.25      3.95
solver B FP units         137,475    137,249    755        755        6.65      6.68
solver parameters         45,995     20,692     512        544        2.73      0.29
solver programs, control  21,870     22,606     209        209        1.49      1.51
settings, three copies    148,327    48,183     1,536      1,568      4.51      0.00
settings handshake        21,631     35,102     242        243        1.03      1.03
pass control, headers     17,250     10,897     198        258        1.26      0.19
formatter                 33,930     35,087     330        330        1.86      1.86
bus registers, ring node  29,940     30,485     244        244        1.67      1.77
clock tree                44,495     58,197     0          0          36.28     23.65
other                     3,156      6,208      4          4          0.28      0.38
total                     2,237,561  1,863,522  16,890     16,627     167.64    121.92
========================  =========  =========  =========  =========  ========  ========

The power target is met: 121.9 mW against 134 (sign-off's ``power_mw`` in
run 007). The stores fell from 52 mW to 14 mW, and the clock tree from 36
to 24 mW, since most of its sinks now sit behind gates that open a few
times a pass. The gated words need their own branches, so the tree's area
grew by 14,000 um2.

The area target is missed. Sign-off's ``cell_area_um2`` is 1,860,800 um2
against 1,677,000, 17% below run 006 and 11% over the target. Synthesis
gives 115,094 cells and 1,601,011 um2. Three attempts were made and
measured:

#. The stores as latch arrays: the pixel store (synthesis 1,884,058 to
   1,822,402 um2), then the solver's files and parameters (51,700 um2 less
   on their own), the settings' three copies and the pass headers (64,844
   um2 less on their own).
#. The edge tables written by address, with two tables for the three slots
   (114,564 um2 less at synthesis), the largest single saving.
#. The smaller copies. The slots' engine operands as latch words cost
   8,651 um2 more at synthesis, because their write register is as wide as
   the store, and were dropped. The formatter's copy would need write
   registers as well, since the solver hands over to the next slot at the
   edge of ``result_valid``, and stays in flops. Latches without a clear in
   place of tied clears would cost more, because in the layout one tie cell
   serves eight clear pins.

What limits the area: the arithmetic is at its minimum (engines 597,000,
FP units 268,000, edge unit 139,000 and sums 132,000 um2, 61% of the tile),
its pipeline flops follow the fixed schedule, stage A's ``E`` and ``z``
files stay flops (review A1), and the gated words add 14,000 um2 of clock
tree. The next candidate is stage A's ``E`` file opened a cycle early from
the sums, which stage A alone reads, for about 40,000 um2. It would leave
the tile about 8% over the target.

Equivalence with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equiv-release`` compares each changed module with release 1.1's
(commit 8cd8536) from reset, with ``tools/equiv_release.sh`` and a budget
of 600 s each (run 007, 18.5 minutes):

======================  ================  ==================================================
module                  verdict           reason
======================  ================  ==================================================
``mle_pixel_path``      not equivalent    The counterexample starts a table while the edge
                                          unit is busy and a pass of slot 2 with no table
                                          written since reset, which the interface's
                                          assertions forbid. Two tables cannot match three
                                          for such inputs.
``mle_solver_stage_a``  no answer         No relation between the latches and the
                                          release's flops was found within the budget.
``mle_solver_stage_b``  no answer         As stage A.
``mle_tile_pass``       no answer         As stage A.
``mle_formatter``       equivalent        Unchanged, so the proof shows only that the job
                                          runs.
``mle_tile_settings``   not compared      The apply request rises one ring cycle later on
                                          purpose (review A5), and the module has two
                                          clocks.
======================  ================  ==================================================

The cycle behaviour at the tile's ports therefore rests on the locked
testbench (12 runs, the same figures), the unit testbenches of the pixel
path, the solver and the tile, and sign-off's simulations of the netlists,
not on a proof.
