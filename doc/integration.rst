Integration notes
=================

Trachyte-MLE is delivered to the chip as one hard macro, ``mle_top``, in IHP
SG13G2. The four fitting tiles (``mle_tile``) and the sixteen SRAMs are
inside it and need no handling at the chip level, though the views of both
levels are delivered. The block's ports, registers and protocols are
specified in ``interface.rst``. Release 1.4 is not signed off, because the
tile's mutation score and cell area stay open (see the README).

Figures taken from a layout name the run that made it. The present figures
come from run 009 (``runs/009_release_1_4.rst``), whose layouts were built
at both levels with spare cells by the flow of commit 9dc8b57 from the RTL
of the same commit, and which release 1.4 ships. The pin and supply tables
are generated from the block's abstract by ``make pin-table`` and are
refreshed with the layout.

Placement
---------

The outline is a west-to-east row. The window link, the credit, both clocks,
both resets, the test inputs and the ring and scan inputs are on the west
edge, so the block stands with its west edge toward the ROI extractor. The
results and the ring and scan outputs are on the east edge, toward the
formatter. The block is characterized as built, without rotation or mirror.

=======================  ===================================================
item                     value
=======================  ===================================================
outline                  6,346.56 x 2,116.80 um (run 009)
core                     3.84 um inside the west and east edges, 3.78 um
                         inside the south and north edges
signal pins              261, on Metal3, 0.2 um wide and 1 um deep at the
                         outline
supply pins              ``VDD`` and ``VSS``, straps on TopMetal1 and
                         TopMetal2
routing inside           signals on Metal2 to Metal5, supply straps on
                         TopMetal1 and TopMetal2
obstructions             the whole outline on Metal1 to TopMetal2
halo                     2 um for the chip's cells, no chip wiring over the
                         outline
=======================  ===================================================

The chip must keep its own cells 2 um outside the outline, the halo that the
block's own flow gives its macros. Because the abstract blocks every layer
from Metal1 to TopMetal2 over the whole outline, the chip routes nothing
across the block. Signal wires reach the pins on Metal3 from outside the west
and east edges, and supply wires join the block's straps as described under
Power. The pins carry their antenna areas in the LEF.

The pins by group are listed below, positions in um along the edge from the
block's lower left corner (y on the west and east edges). Every pin is listed
in ``pins.rst``.

.. pin-groups-start

=============  ======  ====  ====  ======  ========  ===========  ======
group          dir     bits  edge  layer   bit 0 at  last bit at  pitch
=============  ======  ====  ====  ======  ========  ===========  ======
clk            input   1     west  Metal3  2,076.48
ring_clk       input   1     west  Metal3  2,081.52
ring_in        input   44    west  Metal3  1,892.94  2,019.36     2.94
ring_rst_n     input   1     west  Metal3  2,091.60
rst_n          input   1     west  Metal3  2,086.56
scan_en        input   1     west  Metal3  2,096.64
scan_in        input   16    west  Metal3  2,025.24  2,069.34     2.94
scan_ring_in   input   1     west  Metal3  2,022.30
test_mode      input   1     west  Metal3  2,101.68
win_data       input   64    west  Metal3  16.38     201.60       2.94
win_first      input   1     west  Metal3  13.44
win_valid      input   1     west  Metal3  10.50
win_credit     output  1     west  Metal3  204.54
res_data       output  64    east  Metal3  546.42    792.12       3.78
res_first      output  1     east  Metal3  795.90
res_valid      output  1     east  Metal3  799.68
ring_out       output  44    east  Metal3  1,325.10  1,495.20     3.78
scan_out       output  16    east  Metal3  73.92     2,001.72     128.52
scan_ring_out  output  1     east  Metal3  1,498.98
=============  ======  ====  ====  ======  ========  ===========  ======

.. pin-groups-end

Against release 1.2 (run 007, 6,310.08 x 2,101.68 um) the outline is
36.48 um wider and 15.12 um taller, to take the spare cells, and every pin
has moved. The chip must therefore take the new abstract in place of release
1.2's.

Spare cells and ECO
-------------------

Both levels contain spare cells, so that a late change of logic can be made
in metal alone. They stand in clusters of 15 cells (244.94 um2), each with
tie cells of its own. Every input of a spare gate or flop is tied to its
cluster's tie-low or tie-high net, and no spare output has a load. Every
spare cell is fixed in place. The flow lists each cluster with its origin in
``spares.txt`` among the level's results, and the tile's placement picture
(``runs/mle_tile_units.png``) marks its clusters.

=====  ========  =====  ==========  ===============================================
level  clusters  cells  area (um2)  placement
=====  ========  =====  ==========  ===============================================
tile   112       1,680  27,434      a grid of 8 x 14 over the core
top    22        330    5,389       18 in the west region (a row of 5 below the
                                    memories' stack, a row of 5 above it and 8 in
                                    the strip east of the memories), 4 in the east
                                    region
=====  ========  =====  ==========  ===============================================

Each cluster holds two spare flops. In a tile the 6 clusters in the settings'
region clock their 12 flops from ``ring_clk``, and the other 212 spare flops
are on ``clk``. All 44 spare flops of the top are on ``clk``. The spare
flops are sinks of the clock trees and are counted among the registers under
Clocks, and they are not on the scan chains.

Release 1.4's layouts use no spare cell. Both levels are built anew from
the RTL of commit 9dc8b57, in which ``fits_flagged`` (tile register 0x13)
counts fits flagged ``singular`` or ``non_finite`` alone, as given in
``interface.rst``, and every view of each level is written from that level's
own final database (see Views). The top's outline and pins are those of
release 1.3: ``pins.rst``, generated from run 009's abstract, lists the same
pins at the same places as when generated from run 008's. The tile's outline
is 1,353.12 x 2,067.66 um in both releases.

Power
-----

``VDD`` (1.2 V) and ``VSS`` are the block's only supplies. Each is a set of
TopMetal1 straps running north to south and TopMetal2 straps running west to
east over the whole block, 2.2 um wide. The block's grid script places the
TopMetal1 straps at a pitch of 25.2 um for each supply and the TopMetal2
straps at 75.6 um, the first ``VSS`` strap of each layer 13.6 um from the
core's lower left corner and each ``VDD`` strap half a pitch after a ``VSS``
strap. The TopMetal1 pitch is the one that reaches every pin channel of the
west region's SRAM columns. The straps as built are listed below, centres in
um from the block's lower left corner.

.. supply-start

===  =========  ==========  =====  =====  ========  ========  =====
pin  layer      straps      width  pitch  first at  last at   count
===  =========  ==========  =====  =====  ========  ========  =====
VDD  TopMetal1  vertical    2.20   25.20  30.04     6,330.04  251
VDD  TopMetal2  horizontal  2.20   75.60  55.18     2,096.38  28
VSS  TopMetal1  vertical    2.20   25.20  17.44     6,342.64  252
VSS  TopMetal2  horizontal  2.20   75.60  17.38     2,058.58  28
===  =========  ==========  =====  =====  ========  ========  =====

.. supply-end

TopMetal2 is the kit's top layer, so the chip's grid cannot land on the block
from above. It joins the block's straps on their own layers instead. Its
TopMetal2 straps meet the block's TopMetal2 straps at the west and east edges
at the same height and width, and its TopMetal1 straps meet the block's
TopMetal1 straps at the north and south edges at the same offset and width.
A chip grid that continues over the block must therefore use the block's
pitch and offset on both layers. The tiles and the SRAMs are fed from the
block's TopMetal1 straps inside the block.

The static IR-drop limit of 3% per rail belongs to the block, with the
supplies ideal at its pins. It is shared out between the levels, because
their drops add. The chip's own drop to the block's straps is outside this
budget and must be budgeted by the chip.

=====  =====================  ===  ==================  ==================
level  share of the 3% limit  run  ``VDD`` drop at     ``VSS`` drop at
                                   sign-off            sign-off
=====  =====================  ===  ==================  ==================
top    1% (12 mV)             009  0.170% (2.04 mV)    0.165% (1.97 mV)
tile   2% (24 mV)             009  0.048% (0.578 mV)   0.064% (0.769 mV)
=====  =====================  ===  ==================  ==================

The top's drops are estimates, because sign-off takes the tiles as
abstracts there. The drops of both levels are those of the sign-off of run
009.

The power figures below are those of the sign-off power check, at the
typical corner (1.20 V, 25 C) with typical parasitics. Their activity is the
testbench's ``workload`` run, the sustained workload at one fit every 275
cycles of ``clk`` at 155 MHz, over 91.9 us of simulated time. Each tile
counts with the power of its own sign-off run on the same workload.

=================================  ========  ========
part                               run 008   run 009
=================================  ========  ========
one tile                           126.7 mW  125.1 mW
four tiles                         507 mW    500 mW
sixteen SRAMs                      10 mW     10 mW
top's own cells (by difference)    30 mW     31 mW
block                              547 mW    541 mW
=================================  ========  ========

At 1.2 V the block of run 009 draws about 0.45 A on average over the
workload.

Clocks
------

Both clocks enter on the west edge and are asynchronous to each other.

==========  ======================  =======================  =====================
clock       functional mode         shift mode               uncertainty (setup /
                                                             hold)
==========  ======================  =======================  =====================
clk         6.45 ns, 155 MHz        40 ns, 25 MHz            0.2 / 0.05 ns
ring_clk    40 ns, 25 MHz           40 ns, 25 MHz            1.2 / 0.05 ns
==========  ======================  =======================  =====================

The insertion delay from each clock pin to the block's registers (the tiles'
included) is given below, from the delivered netlists and parasitics of run
009, with ``sg13g2_buf_4`` driving the pin and the 5% derates. The tile's
rows are measured in the same way from the tile's own clock pins in its
views. The registers are the flops, spare flops included, and the latches of
the tiles' stores. The mean is midway between the early and late arrival of
each register, as the port budgets count it. The SRAMs' clock pins run early
on purpose and are left out. The Liberty views carry the clock tree delay as
clock tree paths on ``clk`` and ``ring_clk``, whose earliest arrival is the
SRAMs'.

=====  ==========  ======  =========  =========  ==========  ==========
level  clock       corner  registers  mean (ns)  earliest    latest
                                                 (ns)        (ns)
=====  ==========  ======  =========  =========  ==========  ==========
block  clk         slow    65,510     4.519      4.110       4.914
block  clk         fast    65,510     1.786      1.628       1.938
block  ring_clk    slow    5,187      1.975      1.773       2.132
block  ring_clk    fast    5,187      0.871      0.805       0.939
tile   clk         slow    15,639     1.987      1.755       2.216
tile   clk         fast    15,639     0.812      0.715       0.901
tile   ring_clk    slow    1,215      1.053      0.967       1.142
tile   ring_clk    fast    1,215      0.445      0.414       0.478
=====  ==========  ======  =========  =========  ==========  ==========

Against run 008 the block's mean arrival of ``ring_clk`` is 0.40 ns earlier
at the slow corner and 0.15 ns earlier at the fast one, and that of ``clk``
0.05 ns later at the slow corner and 0.01 ns later at the fast one. Both
levels' clock trees were built again in run 009.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip's tree should therefore take the
block's ``clk`` pin as a sink with the mean insertion delay above, and
balance the registers of the extractor and the formatter that meet the link
and the result port against the block's registers. Skew that remains between
them, and the difference in insertion delay between the corners that the
chip's own branch does not follow, comes out of the share of the period that
the budgets leave outside the block. ``ring_clk`` is balanced the same way
against the ring's registers, with far more margin.

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Each
is asserted asynchronously and released through a two-stage synchronizer of
its own domain, once in the top and once in each tile. They can be asserted
at any time and released in either order. What each reset does alone is
given in ``interface.rst``. No port accepts a transfer while the logic
behind it is in reset, so beats on the link during the compute reset are
discarded and uncounted, and flits during the ring reset are lost.

After ``rst_n`` rises the block starts the link as follows.

#. The compute domain leaves reset through its synchronizer.
#. At the 32nd rising edge of ``clk`` at which the compute logic runs, the
   block raises ``win_credit`` for 72 consecutive cycles, one credit a
   cycle, a credit for each window that the four banks hold.
#. From then on it returns one credit for each window whose last pass has
   been read, exactly 3,025 cycles (``30 P + 25``) after the window's
   dispatch, and one for each window cut short, three cycles after the
   cutting header. When both fall in one cycle the second credit follows in
   the next free cycle.

The extractor's credit counter and partial window must be cleared by the
same ``rst_n``, and its credit counter must be counting within 32 cycles of
``clk`` after the rise of ``rst_n``, so that no credit of step 2 is lost. The
extractor must not send a header beat without a credit.

Settings are applied only by the compute domain, and an apply that is
pending when the compute domain leaves reset is acknowledged without a copy.
At start-up the host therefore releases both resets, then programs and
applies the settings as under Configuration ring. Until an apply succeeds
the tiles run on the default settings of the specification and report
``defaults`` in their status.

Port budgets
------------

The budgets are the share of each period that the chip may use outside the
block, counted from the mean clock arrival at the block's registers. An input
delay is the latest (or earliest) time after that clock edge at which data
reach the pin, and an output delay is the time that the chip's path from the
pin to its register takes. The loads and drivers are those that the block's
timing assumes at the pin.

=============================  ====  ========  ==========  =========  ===========  =============
ports                          edge  clock     direction   max (ns)   min (ns)     load (fF)
=============================  ====  ========  ==========  =========  ===========  =============
win_valid, win_first,          west  clk       input       2.9        0.0
win_data
win_credit                     west  clk       output      2.9        0.0          10
res_valid, res_first,          east  clk       output      3.2        0.0          20
res_data
ring_in, scan_ring_in          west  ring_clk  input       16.0       0.0
ring_out                       east  ring_clk  output      16.0       0.0          20
scan_ring_out                  east  ring_clk  output      16.0       0.0          10
scan_in                        west  clk       input       2.9        0.0
scan_out                       east  clk       output      3.2        0.0          10
=============================  ====  ========  ==========  =========  ===========  =============

Every input is assumed driven by ``sg13g2_buf_4``, clocks included. The
window link and the credit assume the extractor beside the west edge (2.9
ns), and the results the formatter farther east (3.2 ns). The scan ports have
the budgets of the link and the results, and every budget is the same in
both modes.

``rst_n`` and ``ring_rst_n`` are asynchronous. Inside the block each is
bounded by a maximum delay of 6.45 ns from the pin to the synchronizers,
without a hold or removal check. In shift mode the reset ports reach every
register of their domain, bounded by 40 ns. ``scan_en`` and ``test_mode``
are constant in each mode, and ``scan_en`` must settle within one 40 ns
shift cycle.

Configuration ring
------------------

The host programs the block over the ring, a chain of flit registers on
``ring_clk`` from ``ring_in`` on the west edge through the feeder, the four
tiles and the collector to ``ring_out`` on the east edge. A flit that enters
``ring_in`` leaves ``ring_out`` six cycles later, one for each node. The
flit format and the register maps are given in ``interface.rst``.

====  ===========  =======================================================
hop   node         registers used by the host
====  ===========  =======================================================
0     feeder       ``control`` (``pause``), ``status`` (``idle``),
                   ``command`` (``refresh``), link counters
1-4   u_tile_0-3   the sixteen FP32 settings, ``command`` (``apply``,
                   ``refresh``), ``status`` (``busy``, ``done``,
                   ``refused``, ``defaults``), fit counters
5     collector    ``results_sent``, ``command`` (``refresh``)
====  ===========  =======================================================

A flit addressed to a node is performed there once and returns on
``ring_out`` with ``ack`` set, a read with its data. Settings can be written
at any time, because a tile works on its applied copy. Under traffic the host
changes them as follows.

#. Write ``pause`` (feeder ``control`` bit 0). The feeder dispatches no new
   window.
#. Read the feeder's ``status`` until ``idle`` reads set, so that no window
   is in a slot. ``idle`` is a live level, so no refresh is needed.
#. Write the settings of each tile, then write ``apply`` to each tile's
   ``command``. A tile copies the set once it has no fit in flight, or
   refuses it and keeps the applied one.
#. Read each tile's ``status`` until ``busy`` reads clear, with ``done``
   (applied) or ``refused`` set.
#. Clear ``pause`` only when every tile has reported so.

Clearing ``pause`` earlier can leave a tile on its old settings while
traffic runs. A write of ``apply`` while the tile's ``busy`` is set is
dropped.

Test
----

Every flop is a scan flop. The chains run west to east through the feeder,
the four tiles and the collector, from ``scan_in`` and ``scan_ring_in`` on
the west edge to ``scan_out`` and ``scan_ring_out`` on the east edge. The
lengths below are those of the stitching of run 009 (``scan_chains.txt`` of
each level), the top's part plus four times the tile's.

============================  ========  ================================
chains                        clock     length (flops)
============================  ========  ================================
0                             clk       2,690
12, 14                        clk       2,693
all other                     clk       2,694
ring                          ring_clk  1,075
============================  ========  ================================

The tiles' stores are latch arrays, and their latches (6,396 in each tile)
are not on the chains. Neither are the spare flops.

==============  ==============  ================  ==================================
mode            ``scan_en``     ``test_mode``     use
==============  ==============  ================  ==================================
functional      0               0                 normal operation
shift           1               1                 scan shift at up to 25 MHz on both
                                                  clocks
==============  ==============  ================  ==================================

In ``test_mode`` the reset synchronizers pass the reset ports straight
through, so the tester controls every reset. The clock gates take their test
enable from ``scan_en``, so every gated flop shifts, and every latch word is
open and follows its write register. A full load of the ``clk`` chains takes
2,694 shift cycles (108 us at 25 MHz), and of the ring chain 1,075 (43 us).
A latch word is tested by two capture cycles, one that writes it through
its enable and one that reads it through its read multiplexer into a scan
flop. Only the functional and shift modes are timed. A capture cycle
(``scan_en`` low, ``test_mode`` high) is not timed as a mode of its own.

The SRAMs have no test access from the chip. In each ``mle_sram`` wrapper
the macro's BIST port is tied off (``A_BIST_EN`` and the other ``A_BIST_*``
inputs low), ``A_DLY`` is tied to 1 as the macro's datasheet asks, and every
bit is written (``A_BM`` all ones). The registers at every SRAM input and
output are on the chains.

Physical verification
---------------------

Sign-off runs the kit's DRC and LVS decks on the final GDS of each level,
the top with the tiles and the SRAMs as black boxes, and both levels of run
009 pass them, in the whole and in the release runs.

A release of over 10,000 cells leaves the kit's extra rules out, so they
are run on each level's final GDS with ``--only decks`` and
``signoff/mle_tile_extra_rules.toml`` or ``signoff/mle_top_extra_rules.toml``.
The top's run needs the tile's sign-off report, which lets the tiles stand
as black boxes. In run 009 the tile passed lvs and drc, and the top passed
lvs and drc (862 rules) with no marker outside the memories.

The tile's abstract carries the antenna areas of its pins, so the top's
router repairs nets across the tile's edge as its own. A stricter copy of
the kit's antenna deck, which credits a diode only where the metals up to
the layer being judged already join it, was run once on the top's final
GDS of run 007, the tiles and memories included. It gave no marker on any
layer (77 minutes). The copy is made from the kit's deck at run
time::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=GDS -rd topcell=mle_top -rd report=antenna.lyrdb

In the wells deck of the top's sign-off run (run 007), 1,040 NW.b1 markers
lie inside the eight memories of banks 0 and 3, 130 in each macro, and
sign-off sets them aside as inside the kit's macro. They are not in the
layout. The kit's deck, run with the same switches by
``scripts/macro_wells.py`` on run 007's layouts, finds no marker on the
SRAM's GDS alone, as built (N), turned as in banks 0 and 2 (W) or as in
banks 1 and 3 (FW), and none on the top's final GDS cut around one memory
or around all sixteen. On the GDS that sign-off checked, with the memories
as black boxes, the same windows give 130 NW.b1 markers in the one memory
and 520 in each of banks 0 and 3, the sign-off run's 1,040. The markers
arise only where the memories are checked as black boxes without their
devices. The array's NWell strips of banks 0 and 3 are then kept without
their taps, each strip becomes a net of its own 1.66 um from its
neighbours, and these macros turn their array edges toward the top's rows.
The strips of banks 1 and 2, which face each other across 4.58 um without
rows, are left out. The layout needs no change.

The script repeats these runs in 93 s with two jobs (run 007's layouts)::

    $PYTHON_EXE scripts/macro_wells.py --reference build/signoff/mle_top/drc/checked.gds

Views
-----

``make views`` builds the views of the layouts that ship into
``build/views/mle_tile`` and ``build/views/mle_top``, the tile first, and
then reads every view back. Each level's views come from its final database,
after the repair stage on the routed layout, and the top's timing views take
the tile's views as its macros. ``make views-check`` reads back the views in
``VIEWS_BUILD`` alone (``build/views`` unless set). ``VIEWS_TILE_RESULTS``,
``VIEWS_TOP_RESULTS`` and ``VIEWS_TILE_MACRO`` name the results and the tile
views that ``make views-tile``, ``views-top`` and the read-back take. Left
unset, they name the final layouts of both levels and the tile views in
``VIEWS_BUILD``.

==========================  ==================================================
file                        content
==========================  ==================================================
NAME.gds                    the level's final GDS, macros included
NAME.lef                    abstract with pins, supply pins and obstructions
NAME.v                      netlist without supply pins, fill cells left out
NAME.pg.v                   netlist with supply pins, fill cells left out
NAME_slow.lib, _typ, _fast  timing models, one corner each
NAME_slow.spef, _fast       parasitics of the slow and fast corners
NAME_typ.spef               parasitics as extracted
NAME_func.sdc, _shift       constraints of each mode
==========================  ==================================================

The corners are those of the kit's Liberty: slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C). The SRAM's fast view is at -55 C.

Each timing model is written in a session of its own, because with several
corners loaded the fast model takes the slow corner's clock-to-output, which
hides hold misses at the chip. It is written from the level's final
constraints without the ``set_driving_cell`` lines, since a model that counts
the driving cell adds its delay to every arc, and with the corner's
parasitics. The models hold the functional mode with ``scan_en`` free, so
they carry the scan paths too. The model writer leaves out the
maximum-delay bounds of ``rst_n`` and ``ring_rst_n``, so the models time the
reset ports only by their recovery checks. The chip should take their bounds
from the SDC.

The platform has one set of extraction rules, the nominal one, so the
parasitics are extracted once. The slow and fast files take its capacitance
up and down by 12%, as the sign-off extraction does, with the resistance as
extracted. The extraction is the flow's own. Sign-off extracts the same
layout with another extractor. In run 007 the hold slack of the tile at
the fast corner reads 0.115 ns with the delivered parasitics against
0.091 ns with sign-off's. Setup at the slow corner reads 0.000 ns with
both, because the paths into the stores' open latches borrow time up to
zero slack. The worst flop-to-flop path has +0.101 ns at sign-off and was
not timed on its own with the delivered parasitics.

The SDC of each mode is the project's constraint file
(``constraints/mle_LEVEL_MODE.sdc``) as the integrator reads it. The
following was changed, and the rest is kept as written.

- The port delays' reference to the mean clock arrival, which the project
  computes with a procedure of its sign-off tool, is resolved to
  ``-clock CLOCK -reference_pin`` on the clock pin of the register whose
  arrival lies nearest the mean at the slow and the fast corner. The same
  register serves both modes.
- ``scan_en`` is held low in the functional mode, as at sign-off. The
  project's flow leaves it free so that the shift paths get hold repair.
- Comments that describe the project's flow are dropped.
- ``set_propagated_clock [all_clocks]`` is added, because the clock trees are
  built.

The driving cells and loads are kept, as the budgets' assumptions. The
register names in ``-reference_pin`` hold brackets and a ``$``, and are
written in braces as the timer writes them.

Read-back
---------

``make views`` reads each view back once and fails when a read fails. The
report is ``build/views/reports/readback.txt``. The figures below are from
the views of run 009's layouts, and no read failed.

=========  ============================================  ================================
view       read by                                       result (run 009)
=========  ============================================  ================================
LEF        a fresh database, with the kit's technology   both levels read, sizes and pins
           and cell LEFs, and for the top the SRAM's     as in the layout
           and the tile's LEF
netlists   the same database, linked against the LEFs,   ports equal to the LEF's pins,
           ports compared with the LEF's pins            supplies only in the .pg.v
GDS        KLayout, top cell, extent and macro cells     extent equal to the LEF's
SPEF       the timer, on the netlist, at every corner    every loaded net annotated
Liberty    the timer, against the netlist with the same  see below
           parasitics and constraints
SDC        the timer, on the netlists and parasitics,    no unconstrained endpoint
           at the slow and fast corners
=========  ============================================  ================================

Each model was compared with its netlist, port by port, with the same
parasitics and constraints, the port delays counted from an ideal clock edge
at the pin. The tile's model was also compared inside the top, on every path
across a tile's edge, against the flat netlists of the top and the four
tiles.

=================================  ======  ===============  ===============
comparison                         corner  setup, largest   hold, largest
                                           difference       difference
=================================  ======  ===============  ===============
tile model, 521 ports              slow    -0.006 ns        +0.003 ns
tile model, 521 ports              fast    -0.005 ns        +0.002 ns
tile model in the top, 30 edges    slow    -0.002 ns        -0.002 ns
tile model in the top, 30 edges    fast    -0.001 ns        -0.001 ns
top model, 255 ports               slow    -0.010 ns        -0.006 ns
top model, 255 ports               fast    -0.002 ns        -0.002 ns
=================================  ======  ===============  ===============

A difference is the model's slack minus the netlist's, and none exceeds 10
ps. The typical models agree as closely. The reset ports are left out of the table,
because the models carry no maximum-delay bound for them. Their recovery
arcs read up to 1.8 ns (tile) and 4.2 ns (top) more setup slack than the
bounded netlist paths at the slow corner.

With the delivered constraints, netlists and parasitics the whole block
(flat) has 0.000 ns of setup slack at the slow corner, where the tiles'
latches borrow, and 0.106 ns of hold slack at the fast one, in the
functional and the shift mode alike (run 009). At the top's sign-off, its
own paths with the tiles' models have 0.718 ns of setup slack at the slow
corner and 0.130 ns of hold slack at the fast one (run 009). These top
figures rest on the tiles' abstracts and are estimates, as is the top's
static drop. The flat figures are not. The tile views that the
flow writes for the top take the same corner parasitics as the delivered
views, so the top's flow and sign-off time the tiles as the delivered views
do.

The GDS, LEF and netlists of the top were read, but the GDS was not run
through DRC or LVS here, which is left to sign-off.
