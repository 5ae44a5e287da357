Integration notes
=================

Trachyte-MLE is delivered as one hard macro, ``mle_top``, with its GDS, LEF,
Liberty for the slow, typical and fast corners, the final netlist, SPEF and
the SDC of each mode. The four tiles are inside it and need no separate
handling at the chip level. The block's ports and protocols are specified in
``interface.rst``.

Placement in the chip
---------------------

The outline is a west-to-east row about three times as long as tall. The
window link, the credit output, both clocks, both resets, the ring input and
the scan inputs are on the west edge, so the block should stand with its
west edge toward the ROI extractor. The results, the ring output and the
scan outputs are on the east edge, toward the formatter. Signal pins are on
Metal2 to Metal5. The block's supply is on TopMetal2 straps, which the chip
grid joins from above; nothing inside the block reaches above TopMetal2.

Clocks and resets
-----------------

``clk`` must arrive at the pin at 155 MHz or slower, and ``ring_clk`` at
25 MHz or slower, with no phase relation between them. Port budgets assume
the extractor adjacent on the west (2.9 ns of the period outside the block
for the link and the credit) and the formatter farther east (3.2 ns for the
results). Both budgets count from the mean clock arrival at the block's
registers, so the chip's clock tree should deliver ``clk`` to the pin with
the block's published insertion delay taken into account.

``rst_n`` and ``ring_rst_n`` may be asserted at any time and are released
inside the block through synchronizers. The ROI extractor's credit counter
and partial window must be cleared by the same ``rst_n``, and its credit
counter must be counting within 32 ``clk`` cycles of the rise of ``rst_n``,
because the block raises its first credit no earlier than that.

Changing the settings
---------------------

Settings are written over the ring and take effect by the apply handshake of
each tile. Under traffic the host must set ``pause``, wait until the
feeder's ``idle`` reads set (a refresh of the feeder and a read of its
status), apply to every tile, and clear ``pause`` only when every tile reads
``busy`` clear with ``done`` or ``refused``. Clearing ``pause`` earlier can
leave a tile on its old settings while traffic runs.

Results
-------

Fits leave in the order in which their windows arrived, each as six words,
and the latency from a window's dispatch to its first word is the same for
every window (3,282 cycles with two engines). The formatter can therefore
stamp fits by frame on a fixed delay with no reorder buffer. The result port
never stalls, so the formatter must take one word per cycle.

Power
-----

The static IR-drop limit of 3% per rail is shared out between the levels,
2% inside each tile and 1% in the top's grid, because the drops add. The
chip grid must keep its own drop to the block's supply straps small against
this budget.

Test
----

In ``shift`` mode (``scan_en`` and ``test_mode`` high) sixteen scan chains
run on ``clk`` and one on ``ring_clk``, from ``scan_in`` and
``scan_ring_in`` on the west edge to ``scan_out`` and ``scan_ring_out`` on the
east edge, at up to 25 MHz. In ``test_mode`` the reset synchronizers pass the
reset ports directly, so the tester controls every reset. The SRAMs' BIST
inputs are tied off inside the block.
