Run 008: spare cells, the fits_flagged ECO and release 1.3
==========================================================

Both levels were built again with spare cells (commit 0723156) from the RTL
frozen at commit f0282ab, with the latch stores' time borrowing bounded by
the constraints of commit 73230d9. That build is the base. The change of
register 0x13, ``fits_flagged``, which now counts only fits flagged
``singular`` or ``non_finite``, was then made on the base's routed tile as a
metal-only ECO (commit a9d2be4), and the top took the changed tile. Release
1.3 ships the ECO's layouts. Every step ran at eight threads on 2026-12-23.

Spare cells
-----------

=====  ========  =====  ==========  ==============================================
level  clusters  cells  area (um2)  placement
=====  ========  =====  ==========  ==============================================
tile   112       1,680  27,434      8 x 14 grid over the core, 6 clusters with
                                    ring-clock flops in the settings' region
top    22        330    5,389       18 in the west region clear of the memories,
                                    4 in the east region
=====  ========  =====  ==========  ==============================================

The first build placed the clusters after global placement and left them
free. The clock tree's placement pass then moved 1,679 of the tile's 1,680
spare cells by a median 96 um (DPL-9527 in the tree's log), so that a
cluster's flops stood up to 240 um apart (review row E1). The hook after
detailed placement now fixes every spare cell. In the final layouts the
cells lie a median 16.5 um (tile) and 18.2 um (top) from their cluster's
origin and at most 58 um, within the cluster's 65 um row.

``scripts/outline.py --tile-cells 1859851 --tile-spares 27434 --top-content
1105600 --top-spares 5389`` gave the outlines: tile 1,353.12 x 2,067.66 um
(545 rows, 2,807 sites), top 6,346.56 x 2,116.80 um, 3.0 times as long as
tall.

.. figure:: mle_tile_units.png
   :width: 50%

   The base tile's placement by unit with the 112 spare clusters in white
   (``make picture-tile-units``).

Base
----

=======================  =====================  =====================
figure                   mle_tile               mle_top
=======================  =====================  =====================
die (sign-off)           1,353.12 x 2,067.66    6,346.56 x 2,116.80
                         um, 2,797,790 um2      um
utilization (own check)  68.1% of the core      61.8% of the west and
                                                east regions
global route overflow    0                      0 on every layer
router violations        0                      0
repair stage, before     setup 0.000, 0.000     setup +0.896, +0.897
and after                ns (latches); hold     ns; hold +0.070,
                         +0.081, +0.119 ns;     +0.135 ns; 518 nets
                         163 nets rerouted      rerouted
hold buffers (own)       0.09% of cell area     1.16% of cell area
memory clock lead        -                      1.842 ns slow, 0.580
                                                fast (clock tree stage)
pin offset (own)         -                      0 um
channels (own)           -                      14.88 um, all three
=======================  =====================  =====================

The tile's whole sign-off with ``--record`` (52 minutes, beside the
equivalence jobs and the ECO's first trials)::

    mle_tile  PASS  equiv        5 of 5 items passed, 198 s
    mle_tile  PASS  slack        39 of 39 items passed, 450 s
    mle_tile  PASS  ir           2 of 2 items passed, 1902 s
    mle_tile  PASS  gatesim      24 of 24 items passed, 2183 s
    mle_tile  OPEN  mutants      1 of 2 items passed, 3123 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    mle_tile  OPEN  goals        2 of 3 items passed
              fail cell_area_um2: 1.8898e+06 (at most 1.677e+06)
    SIGNOFF OPEN mle_tile (not signed off): 26 passed; open: mutants, goals

It drew the same 30 mutants as run 007 and left the same five survivors.
The static drop is 0.061% (VSS) and 0.044% (VDD), hold +0.105 ns, and the
workload's power 126.7 mW, 4.8 mW above run 007: the 224 spare flops' clock
pins and the rebuilt tree.

Latch borrowing
---------------

``make latch-borrow`` on the base tile at the slow corner, in the
functional mode. Every word on the compute clock opens at the edge at which
its write register launches, so each path into a latch borrows and ends at
zero slack, which is the tile's 0.000 ns setup figure. The applied words
take held words that stand still, and never borrow.

=================  =======  ==========  ==========  ==========
group              latches  borrow, ns  bound, ns   slack out
=================  =======  ==========  ==========  ==========
window bus         1,748    1.121       1.500       +1.398
edge tables        1,512    1.034       1.500       +2.234
solver stage A     640      0.913       1.400       +1.167
solver files       480      1.538       1.800       +1.257
solver parameters  480      0.928       1.500       +1.607
settings shadow    512      1.993       2.200       +34.199
settings hold      512      2.425       2.600       +0.557
settings applied   512      0.000       0.000       +1.438
=================  =======  ==========  ==========  ==========

The largest borrow is 1.538 ns into stage B's files. The worst path through
a latch runs from a held settings word (``g_hold_word[11]`` bit 24) across
the crossing's 6.45 ns bound into ``snapshot_done``, +0.557 ns. The worst
flop-to-flop path has +0.333 ns (stage B's reciprocal remainder).

The ECO
-------

The patched RTL (``eco/rtl.patch``) was synthesized by the tile's script
(114,885 cells). ``eco/retie_plan.tcl`` found the 32 ``flagged_count``
registers and their 96-cell fan-in cone, in which a single
``sg13g2_nor4_1`` (``remap32422``) reads the four flags. Its inputs A
(``flags[1]``) and D (``flags[3]``) were re-tied to ``spare_r06_c01_low``,
129.1 um away. ``eco/trim_wires.py`` cut back the freed branch of
``flags[3]`` (a Via1, a Via2 and a patch). The Metal2 wire of ``flags[1]``
runs on over the freed pin, which then had no access point (DRT-0073 in the
first route, review row E7), so that net was routed again. With every other
net held, the router joined the tie-low net and ``flags[1]`` on Metal2 and
Metal3 with no violation.

==================  ===========================================================
figure              value
==================  ===========================================================
nets rerouted       3 (``spare_r06_c01_low``, ``u_formatter.flags[1]``,
                    ``u_formatter.flags[3]``), goal at most 6
cells               0 added, 0 removed, 0 resized, 0 moved
spare cells used    the tie-low cell of cluster ``spare_r06_c01``
masks changed       Metal1, Via1, Metal2, Via2, Metal3, and Via3 and Metal4
                    where ``flags[1]`` lost its one Metal4 wire and two Via3
masks held          Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2,
                    and every base layer
setup, before and   0.000 / 0.000 ns slow, 0.000 / 0.000 ns fast (latches)
after
hold, before and    +0.119 / +0.119 ns fast, +0.233 / +0.233 ns slow
after
drop, before and    0.061% / 0.061% VSS, 0.044% / 0.044% VDD, static
after               (sign-off's ir on the base tile and the ECO's tile)
==================  ===========================================================

Slack before and after is the ECO script's own, on each corner's
extraction. ``make eco-bench`` ran the patched top bench (``+test=degenerate
+seed=3``: 3 clamped-only, 2 singular and 5 singular and clamped fits) and
the patched snapshot bench (seeds 1, 9 and 3099) on the patched RTL, which
passed, and on the frozen RTL, which failed on ``fits_flagged`` alone (3,
14, 12 and 14 mismatches). Seed 3099 holds a fit flagged ``saturated``
alone (fit 3), found by running the reference model on the windows of
seeds 1 to 4,000 and confirmed in the simulator; 12 of those seeds hold
such a fit. A search of 57,493 model fits over extreme windows and settings
set ``non_finite`` only with ``lo_N`` at 3e37 or more, where ``N``
overflows in a later pass, and no locked vector holds such a fit.

Commits 831928f and 163e3b6 add the ECO's case ``non_finite``
(``eco/non_finite_case.py``, ``lo_N`` and ``hi_N`` at the largest finite
value, eight windows of random pixels) and its run ``+test=non_finite`` of
the patched top bench. ``make eco-bench`` (19 minutes)::

    PASS top bench on the patched RTL, +test=non_finite: 8 fits checked, 0 errors, 5527 cycles
    PASS top bench on the frozen RTL, +test=non_finite: failed with 4 fits_flagged mismatches
        ERROR at cycle 5290 (ring cycle 852): fits_flagged of tile 0 (address 13) reads 00000002, expected 00000001
    PASS top bench on the patched RTL without non_finite in the count, +test=non_finite: failed with 4 fits_flagged mismatches
        ERROR at cycle 5290 (ring cycle 852): fits_flagged of tile 0 (address 13) reads 00000000, expected 00000001

Each tile gets one fit flagged ``non_finite``, ``saturated`` and
``clamped`` (0xe) and one flagged ``saturated`` and ``clamped`` (0xa), and
the RTL gives the model's words for all eight. At 831928f the case was
read by every run of the patched bench, and sign-off, which runs that bench
from the repository's vectors, failed each of its 12 runs with
``non_finite.win.hex holds no window``. At 163e3b6 only the run
``non_finite`` reads it, and sign-off's bench passes 16 of 16 on the ECO's
top (``--only design,bench``). CI now runs those two checks on both ECO
configurations. Sign-off's own runs do not include ``+test=non_finite``.

Runs repeated on a new build
----------------------------

The build folder of the runs above was lost with its machine. On
2026-12-24 a checkout of commit adb14ef built both levels, the ECO and the
top's merge again from an empty build folder (``make eco-tile abstract-tile
eco-top change-tile change-top``, 5 min 18 s at eight threads), and every
sign-off run of the release was repeated on those layouts, one at a time.

The base tile's whole run (49 minutes, no ``--record``) ends ``SIGNOFF
OPEN`` with 27 passed and the same open items; its ``record`` check passes
18 of 18, so the rebuilt tile gives run 008's figures. The top's runs below
and the tile's release run come from these layouts.

Base top
--------

``signoff run signoff/mle_top.toml --record`` (72 minutes, beside a clean
clone's CI)::

    mle_top  PASS  slack        45 of 45 items passed, 96 s
    mle_top  PASS  lvs          11 of 11 items passed, 751 s
    mle_top  PASS  ir           2 of 2 items passed, 829 s
    mle_top  PASS  drc          3 of 3 items passed, 1269 s
    mle_top  PASS  mutants      2 of 2 items passed, 4292 s
    mle_top  OPEN  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/base_tile/report.json says OPEN
    SIGNOFF OPEN mle_top (not signed off): 29 passed; open: levels

Setup has +0.931 ns at the slow corner (``scan_in[4]`` into a bank's write
data register) and hold +0.129 ns at the fast corner, in both modes. The
static drop is 0.161% (VDD) and 0.159% (VSS). The block draws 547.0 mW on
the workload, of which the four tiles take 506.7 mW and the sixteen SRAMs
10 mW. Mutants are 28 of 30 and control 17 of 20. Only ``levels`` is open,
because it follows the base tile's verdict.

ECO sign-off
------------

``signoff run signoff/mle_tile_eco.toml --release`` on the ECO's tile (49
minutes)::

    mle_tile  PASS  frozen       12 of 12 items passed, 410 s
    mle_tile  PASS  equiv        5 of 5 items passed, 511 s
    mle_tile  PASS  rtl          6 of 6 items passed, 1132 s
    mle_tile  PASS  ir           2 of 2 items passed, 2082 s
    mle_tile  FAIL  mutants      1 of 2 items passed, 2922 s
              fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    mle_tile  FAIL  goals        5 of 6 items passed, 0 s
              fail cell_area_um2: 1.8898e+06 (at most 1.677e+06)
    mle_tile  PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mle_tile (not signed off): 28 passed; failed: mutants, goals

Every figure equals the base's to the recorded digits (cell area, power
126.67 mW, hold +0.105 ns), the static drop is unchanged, and the frozen
check finds no change in any of its twelve items. The draw from the patched
RTL left the base's five survivors. Control mutants are 19 of 20: 104 and
106 ended as hung, because their runs of ``bank_burst`` and
``credit_release`` passed sign-off's CPU limit of 79 s while the kit's
extra rules ran beside them and the machine's memory ran short. In the base
tile's run 104 survived and the snapshot bench caught 106. These two
verdicts therefore depend on the machine's load, and the project counts
104 as a survivor. The kit's extra rules on the ECO's tile GDS
(``signoff/mle_tile_extra_rules.toml``, ``--only decks``, in the first
build): lvs 9 of 9 (1,089 s) and drc 3 of 3 (5,340 s).
On the ECO tile of the clean checkout of ``make signoff`` below
(``--only decks -j 2``, 1 h 39 min, 11.2 GB at most) the same runs gave
lvs 9 of 9 (1,450 s) and drc 3 of 3 (5,940 s), and none of the four decks'
marker databases held a marker.

``signoff run signoff/mle_top_eco.toml --release`` on the top with the
changed tile (70 minutes)::

    mle_top  ERROR frozen       0 of 1 items passed, 3 s
              error run: frozen.start is the final layout itself
    mle_top  PASS  lvs          11 of 11 items passed
    mle_top  PASS  mutants      2 of 2 items passed
    mle_top  FAIL  levels       0 of 1 items passed, 0 s
              fail mle_tile: build/signoff/mle_tile/report.json says FAIL
    mle_top  ERROR goals        4 of 5 items passed, 0 s
              error nets_rerouted: this run measured no figure nets_rerouted
    mle_top  PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mle_top (not signed off): 29 passed; failed: frozen, levels, goals

Every figure equals the base top's. The ECO copies the top's own database,
so its final DEF is the base's byte for byte, and sign-off refuses a
``[frozen]`` start that equals the final layout. The base's database is in
the router's own format, which sign-off's reader refuses (schema 0.139
against 0.129, ``--only frozen`` with that start). The frozen check and the
``nets_rerouted`` goal are therefore listed in ``signoff/pending`` as
``tool:`` rows, and ``make check-top-unchanged`` stands in: the top's final
DEF, netlist and SDC equal the base's, and the check fails on a DEF with
one cell moved. It does not compare the merged GDS, whose tile cell is the
ECO's. ``levels`` fails because the tile's release fails.

The kit's extra rules on the top's GDS (``signoff/mle_top_extra_rules.toml``,
``--only decks -j 1``) ran on 2026-12-24 in the clean checkout of ``make
signoff`` below, on its ECO layouts, beside that run's ECO top (50
minutes, 4.2 GB at most)::

    PASS  lvs          11 of 11 items passed, 2561 s
    PASS  drc          3 of 3 items passed, 3023 s
            note: black boxes, not checked inside: mle_tile (passed in build/signoff/mle_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)

The deck ran 862 rules. The tiles stand as black boxes because the ECO
tile's run passed drc and lvs on the same GDS. The first attempts of
2026-12-23 had no such report yet, so they checked the tiles' contents
too, which doubled the checked GDS (271 MB against 128 MB) and ran out of
memory in the back-end deck. Sign-off sets aside two groups of markers that
lie inside the black boxes. The wells deck gives the 1,040 NW.b1 markers
inside the memories of banks 0 and 3 that run 007 gave as well
(``doc/integration.rst``, Physical verification). The extra deck gives 8
M3.d markers, two in each tile at the same place (3.485 um from the west
edge, 1,371.285 and 1,424.215 um up), on a Metal3 shape of 0.71 x 0.20 um
that the black box's edge cuts. In the tile's own GDS that polygon has
0.1449 um2, over the rule's 0.144. The front-end and back-end decks give no
marker.

Before and after
----------------

====================  ====================  ====================
figure                run 007               run 008 (ECO)
====================  ====================  ====================
tile die              1,343.52 x 2,052.54   1,353.12 x 2,067.66
                      um                    um
tile cell area        1,860,800 um2         1,889,800 um2
tile power            121.9 mW              126.7 mW
tile hold             +0.091 ns             +0.105 ns
tile drop             0.078%                0.061%
tile synthesis        115,094 cells         115,301 (base),
                                            114,885 (patched)
tile mutants          25 of 30              25 of 30
top die               6,310.08 x 2,101.68   6,346.56 x 2,116.80
                      um                    um
top setup             +0.784 ns             +0.931 ns
top hold              +0.109 ns             +0.129 ns
block power           527.84 mW             546.99 mW
hold buffers          0.13%, 1.00%          0.09%, 1.16%
====================  ====================  ====================

make signoff from a clean checkout
----------------------------------

On 2026-12-24 a clone of commit 3e9d9d9 beside the repository, with an
empty build folder and an empty HOME, ran ``make signoff`` as one command
(3 h 51 min, exit status 0, 13.1 GB at most). It synthesized both levels,
built the base and the ECO at eight threads, and ran the four sign-off runs
and the own checks::

    SIGNOFF OPEN mle_tile (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN mle_top (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN mle_tile (not signed off): 28 passed; open: mutants, goals; not applicable: macros, rebuilt, levels, faults
    SIGNOFF OPEN mle_top (not signed off): 29 passed; open: frozen, levels, goals; not applicable: rebuilt, faults

The lines are, in order, the base tile, the base top, the ECO's tile and
the ECO's top. Every open item stands on a row of ``signoff/pending``, and
the ``record`` check passes 18 of 18 in each run. The final DEFs of both
levels, base and ECO, equal run 008's byte for byte, and the GDS files
differ only in their time stamps. The figures are run 008's: tile hold
+0.105 ns, power 126.67 mW, cell area 1,889,828 um2, 3 nets rerouted and no
cell added or moved by the ECO, top setup +0.931 ns and hold +0.129 ns,
547.0 mW. Mutants are 25 of 30 at the tile (control 18 of 20, with 95 and
104 surviving and 106 caught by the snapshot bench, in the base and the
ECO alike) and 28 of 30 at the top (control 17 of 20). Both ``frozen`` and
``nets_rerouted`` at the ECO's top stop as in the release run. The
prover's commands still run under ``prlimit --cpu=20``.

``make check-floorplan`` and the ten own checks passed: pin offset 0,
flat setup 0.000 ns (latches) with hold +0.331 ns slow and +0.072 ns fast,
skew 0.377 ns slow and 0.140 ns fast with hops of 0.029 and 0.015 ns,
utilization 68.1% and 61.8%, channels 14.88 um, hold buffers 0.09% and
1.16%, ``xcheck`` 0 unknown of 89 controls, 0 broken scan chains, fit
latency 3,282 cycles with spread 0 (12 bench runs), and the top's DEF,
netlist and SDC unchanged by the ECO.

That run is of commit 3e9d9d9. Commits 831928f and 163e3b6 change only the
ECO's patched bench and vectors and CI (ECO tests, above).

The machine was then replaced, and on 2026-12-24 ``make signoff`` ran again
in the repository at commit 163e3b6 on the new machine, from an empty build
folder and an empty HOME, beside that commit's CI (4 h 18 min, exit status
0). It gave the same four verdict lines, the same open items and the same
figures as above (tile setup 0 ns and hold +0.105 ns, 126.67 mW; top setup
+0.931 ns and hold +0.129 ns, 546.99 mW; fit latency 3,282 cycles with
spread 0), and ``make check-floorplan`` and the ten own checks passed with
the figures above. The tile's mutants were again 25 of 30, with the
prover's commands under ``prlimit --cpu=20`` and ``--cpu=24``, and the
ECO top's ``frozen`` check and ``nets_rerouted`` goal stopped as before,
so both ``tool:`` rows stand. The DEFs of the earlier machine were lost
with it, so this run's layouts were compared with run 008's by the
``record`` check (18 of 18 in each run) and not byte for byte.

Not run
-------

The ECO's sign-off runs do not include ``+test=non_finite``. The release
runs were not repeated on the clean checkout, whose runs took no
``--release`` and no ``--record``.
