Trachyte-MLE interface
======================

This document gives what is seen at the ports and registers of ``mle_top``
and ``mle_tile``. All signals are active high unless the name ends in
``_n``. Every signal of the compute ports is sampled or driven on the rising
edge of ``clk``, and every ring signal on the rising edge of ``ring_clk``.

Top ports
---------

==================  ===  ====  ====  ==========  ===================================
port                dir  bits  edge  clock       use
==================  ===  ====  ====  ==========  ===================================
clk                 in   1     west              compute clock, 6.45 ns
rst_n               in   1     west              compute reset, asynchronous assert
ring_clk            in   1     west              ring clock, 40 ns
ring_rst_n          in   1     west              ring reset, asynchronous assert
win_valid           in   1     west  clk         link beat valid
win_first           in   1     west  clk         header beat
win_data            in   64    west  clk         link beat
win_credit          out  1     west  clk         one credit per cycle high
res_valid           out  1     east  clk         result word valid
res_first           out  1     east  clk         first word of a fit
res_data            out  64    east  clk         result word
ring_in             in   44    west  ring_clk    ring flit in
ring_out            out  44    east  ring_clk    ring flit out
scan_en             in   1     west              scan shift enable
test_mode           in   1     west              test mode, bypasses reset synchronizers
scan_in             in   16    west  clk         scan chain inputs
scan_ring_in        in   1     west  ring_clk    ring scan chain input
scan_out            out  16    east  clk         scan chain outputs
scan_ring_out       out  1     east  ring_clk    ring scan chain output
==================  ===  ====  ====  ==========  ===================================

In functional mode ``scan_en`` and ``test_mode`` are low. ``scan_out`` and
``scan_ring_out`` are low in the RTL; the chains are stitched in the layout.

Window link
-----------

A window is 26 beats. The header beat (``win_first`` high) carries:

=========  ======  ==================================
bits       field   use
=========  ======  ==================================
63:40      frame   frame number
39:28      id      window number within the frame
27:16      oy      origin row on the sensor
15:4       ox      origin column on the sensor
3:0        \-      reserved, sent as zero
=========  ======  ==================================

Each of the next 25 beats carries two pixels in raster order, pixel ``2i`` in
bits 31:0 and pixel ``2i + 1`` in bits 63:32. A pixel is ``{g, d}``: the
variance term ``g`` in bits 31:16 and the signal ``d`` in bits 15:0, both
unsigned 12.4. The upper half of the last beat is zero. ``win_valid`` may
drop between beats of a window.

One credit is room for one whole window. ``win_credit`` first rises at the
32nd rising edge of ``clk`` at which the compute logic runs (see Resets) and
stays high for 72 consecutive cycles. After that it returns one credit for
every window whose last pass has been read, exactly ``30 P + 25`` cycles
(3,025) after the window's dispatch, and one for every window cut short,
three cycles after the cutting header. When both fall in one cycle the
second credit follows in the next free cycle. The sender must not send a
header beat without a credit. The sender's credit count and partial window
are cleared by ``rst_n``, and its credit counter must be counting within 32
cycles of the rise of ``rst_n``.

Windows go to the four banks in strict rotation, window ``n`` since reset to
bank ``n mod 4``, and are dispatched in arrival order. Results therefore leave
in arrival order. The rotation counts complete windows only, so a window
that is cut short or dropped leaves the next header on the same bank and
slot.

Pixel words are written as their second beat arrives, and the header word is
written in the cycle after the last pixel beat. A window is complete, and
can be dispatched, once its header word is in the bank. A window cut short
therefore never writes its header word, and a stream of cut windows cannot
outgrow the four-word write buffer. A complete window is dispatched in the
first free slot of its tile whose dispatch (as defined in the specification
under Schedule) comes at least 9 cycles after the cycle in which its last
pixel beat is on the link, once every earlier window has been dispatched and
while ``pause`` is clear. Replay reads take a bank before any write, and a
write waits in the buffer until a cycle in which its bank is not read. The
link cases are resolved as follows.

=============================================  =================================================
case                                           outcome
=============================================  =================================================
beat before any header, or after the 25th      discarded, counted in ``beats_discarded``
pixel beat
header while a window is incomplete            the partial window is discarded and its credit
                                               returned, counted in ``windows_cut``; the new
                                               header starts a window
header when the bank next in rotation is full  the window is dropped, no credit is returned,
                                               counted in ``windows_dropped``; the rotation
                                               does not advance; its 25 pixel beats are not
                                               counted as discarded
=============================================  =================================================

A bank fills only when the sender breaks the credit rule, because 72 credits
and in-order freeing keep at most 18 windows in each bank. Each counter
changes one cycle after its event, ``windows_received`` when the header word
is written.

Result port
-----------

Every fit leaves as six words on consecutive cycles, ``res_first`` high on
the first. ``res_valid`` is high on each word and never stalls.

====  ========================================================================
word  contents
====  ========================================================================
0     the window's header beat, with the fit's flags in bits 3:0
1     ``{x, var_x}``: parameter in bits 63:32, bound in bits 31:0, FP32
2     ``{y, var_y}``
3     ``{N, var_N}``
4     ``{b, var_b}``
5     ``{s, var_s}``
====  ========================================================================

The latency from dispatch to word 0 is the same for every window. Fits leave
in the order in which their windows arrived. While ``res_valid`` is low,
``res_first`` is low and ``res_data`` holds its last value, or zero after a
reset. ``results_sent`` counts each word 0 as it leaves.

Tile ports
----------

Each west input meets the east output of the same name at the same height.

==============================  ===  ====  =====  ===================================
port                            dir  bits  edge   use
==============================  ===  ====  =====  ===================================
wb_in_valid, wb_out_valid       in,  1     W, E   window bus beat valid
                                out
wb_in_head, wb_out_head         in,  1     W, E   head beat
                                out
wb_in_sel, wb_out_sel           in,  4     W, E   one-hot tile select
                                out
wb_in_data, wb_out_data         in,  128   W, E   beat
                                out
rb_in_valid, rb_out_valid       in,  1     W, E   result word valid
                                out
rb_in_first, rb_out_first       in,  1     W, E   first word of a fit
                                out
rb_in_data, rb_out_data         in,  64    W, E   result word
                                out
ring_in, ring_out               in,  44    W, E   ring flit
                                out
scan_in, scan_out               in,  16    W, E   scan chains
                                out
scan_ring_in, scan_ring_out     in,  1     W, E   ring scan chain
                                out
clk, rst_n, ring_clk,           in   1     N      clocks, resets, test
ring_rst_n, scan_en, test_mode
==============================  ===  ====  =====  ===================================

Window bus
----------

The window bus runs from the feeder through every tile's bus register. A tile
registers ``wb_in_*`` and drives its register onto ``wb_out_*`` unchanged,
except that ``wb_out_sel`` is the registered select shifted down by one. A
beat in a tile's register with ``sel[0]`` set belongs to that tile, so the
feeder sends ``sel = 1 << k`` for tile ``k``.

A pass is fourteen beats two cycles apart, a head beat and then pixel words 0
to 12. The head beat carries the window header in bits 63:0 (reserved bits
zero), the pass number (0 to 10) in bits 67:64 and the slot (0 to 2) in bits
69:68. Pixel word ``w`` carries pixels ``4w`` to ``4w + 3``, pixel ``4w + q``
in bits ``32q + 31 : 32q`` as ``{g, d}``. Pixels 49 to 51 are zero. Between beats
``wb_*_valid``, ``wb_*_head`` and ``wb_*_sel`` are low and ``wb_*_data``
holds its last value. A beat goes on east of its own tile with ``sel``
clear.

The compute reset clears a tile's valid, head and select registers. The data
register has no reset and takes ``wb_in_data`` at every edge of ``clk``, in
reset too, so ``wb_out_data`` is always ``wb_in_data`` one cycle late.

Result bus
----------

The result bus runs from ``u_tile_0`` to the collector. The top ties
``rb_in_valid``, ``rb_in_first`` and ``rb_in_data`` of ``u_tile_0`` to zero.
A tile sends each fit as the six words of the result port on consecutive
cycles, with ``rb_out_valid`` high on each and ``rb_out_first`` high on
word 0 only.

A tile's result-bus register takes the tile's own word when it has one.
Otherwise it takes ``rb_in_valid``, ``rb_in_first`` and ``rb_in_data`` as they
are, whether ``rb_in_valid`` is high or not, so in a cycle without an own
word ``rb_out_*`` repeats ``rb_in_*`` of the cycle before. Because of the tie
at ``u_tile_0``, every cycle without a word carries ``rb_*_first`` low and
``rb_*_data`` zero on every segment of the bus. The schedule keeps own and
passing words apart. A tile that finds ``rb_in_valid`` high in a cycle of its
own word sends its own word, loses the passing one and fails an assertion.

The compute reset clears a tile's valid and first registers. The data
register has no reset, and in reset it takes ``rb_in_data`` because the tile
sends no word of its own then.

Configuration ring
------------------

A flit is 44 bits.

=========  ======  ===========================================
bits       field   use
=========  ======  ===========================================
43         valid   flit holds an access
42         write   write when set, read when clear
41         ack     set by the node that performed the access
40:38      hop     node count still to pass
37:32      addr    register address
31:0       data    write data, or read data once acknowledged
=========  ======  ===========================================

The nodes are the feeder (hop 0), ``u_tile_0`` to ``u_tile_3`` (hops 1 to 4)
and the collector (hop 5), in ring order west to east, each with one flit
register. A node performs a flit only when ``valid`` is set, ``ack`` is clear
and ``hop`` is zero. It then sets ``ack`` and, for a read, replaces ``data``.
It decrements ``hop`` only when ``valid`` is set, ``ack`` is clear and
``hop`` is not zero. Every other flit passes unchanged. A flit with ``valid``
clear therefore crosses every node untouched whatever its other fields, and
an all-zero flit is idle. A flit that leaves ``ring_out`` with ``ack`` clear
was addressed to no node. A read of an unmapped address returns zero and a
write to one is dropped, both acknowledged. In the same way a read of a
register of type W (``command``) returns zero and a write to a register of
type R is dropped, both acknowledged and without effect.

Feeder registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ================  ====  ==========================================
address  name              type  contents
=======  ================  ====  ==========================================
0x00     control           RW    bit 0 ``pause``: no new dispatch; bits
                                 31:1 read zero
0x01     status            R     bit 0 ``idle``: no window in a slot;
                                 bit 1 ``refresh_busy``; bit 2 ``empty``:
                                 no window waiting and none in a slot;
                                 ``idle`` and ``empty`` are live levels,
                                 synchronized to ``ring_clk``
0x02     windows_received  R     snapshot, windows complete in a bank
0x03     windows_dropped   R     snapshot
0x04     windows_cut       R     snapshot
0x05     beats_discarded   R     snapshot
0x10     command           W     bit 1 ``refresh``: take a new snapshot
0x3F     scratch           RW    no effect
=======  ================  ====  ==========================================

A write to ``control`` acts on the pass boundaries from the second rising
edge of ``clk`` after the ring edge that performs it, whether it sets or
clears ``pause``. After a write that sets ``pause`` no window is dispatched
later than five cycles after the first rising edge of ``clk`` that follows
that ring edge.

Tile registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ============  ====  ================================================
address    name          type  contents
=========  ============  ====  ================================================
0x00       sigma0        RW    FP32 setting, order as in the specification
0x01-0x05  limit_*       RW    x, y, lnN, b, s
0x06-0x0A  lo_*          RW    x, y, N, b, s
0x0B-0x0F  hi_*          RW    x, y, N, b, s
0x10       command       W     bit 0 ``apply``, bit 1 ``refresh``; both
                               set is an apply
0x11       status        R     bit 0 ``busy``, bit 1 ``done``, bit 2
                               ``refused``, bit 3 ``defaults``
0x12       fits_done     R     snapshot, fits whose word 5 has left the tile
0x13       fits_flagged  R     snapshot, fits flagged ``singular`` or
                               ``non_finite`` (word 0 bit 0 or bit 2)
0x3F       scratch       RW    no effect
=========  ============  ====  ================================================

``fits_flagged`` leaves out fits flagged only ``saturated`` or ``clamped``,
because software reads the register as the count of fits that gave no
usable result. Such a fit is still delivered with its flags, and it counts
in ``fits_done`` alone.

The settings reset to the defaults of the specification on ``ring_rst_n``.

Collector registers (hop 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ====  =====================================
address  name          type  contents
=======  ============  ====  =====================================
0x00     results_sent  R     snapshot, fits sent on the result port
0x01     status        R     bit 1 ``refresh_busy``
0x10     command       W     bit 1 ``refresh``
0x3F     scratch       RW    no effect
=======  ============  ====  =====================================

Apply handshake
---------------

Settings cross from the ring domain to the compute domain, and snapshots the
other way, by a four-phase handshake between a request in the ring domain and
an acknowledge in the compute domain, each through a two-stage synchronizer.

#. A write of ``apply`` (or ``refresh``) while ``busy`` is clear loads the
   hold registers from the settings and sets ``busy``. The request rises one
   ring cycle later, so that a ring reset in that cycle, which clears the
   hold registers, drops the request too. Such a write while ``busy`` is set
   is dropped.
#. The compute side sees the request rise. For ``apply`` it waits until the
   tile has no window in flight (no slot occupied and no result word pending),
   then checks the held set and copies it, or refuses it. For either kind it
   loads the snapshot hold registers and raises the acknowledge.
#. The ring side sees the acknowledge rise, takes the snapshots and the
   ``done`` or ``refused`` result into its registers and lowers the request.
#. The compute side sees the request fall and lowers the acknowledge. The
   ring side sees it fall and clears ``busy``.

The snapshot hold registers are loaded once, in the cycle in which the
acknowledge rises, and keep their values until the request has fallen. A
stale acknowledge (see Resets) does not load them. A refresh sets ``done``
and clears ``refused``. An apply sets ``done`` and clears ``refused`` when
it copies the held set, and sets ``refused`` and clears ``done`` when the set
fails its checks.

``defaults`` is not a snapshot. The compute side's flag crosses to the ring
domain as a level through a synchronizer, and the tile's ``defaults`` register
takes it in the ring cycle in which ``busy`` clears, so it reads the flag as
it stood after the handshake.

The hold registers are loaded only by step 1 and step 2 and, after the cycle
of their load, are cleared by neither reset, so a copy never sees a value
change. A ring write to a setting while ``busy`` is set changes the setting
but not the held copy. The host changes settings under traffic as
follows: set ``pause``, wait for ``idle``, apply to every tile, wait until
every tile reads ``busy`` clear with ``done`` or ``refused``, and clear
``pause``. A tile that finds a fit in flight waits, so clearing ``pause``
before every tile reports can leave a tile on the old settings while
traffic runs.

Resets
------

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer of its own domain, once in the top and once in each tile. The
logic behind it stays in reset through the first two rising edges of its
clock at which the port is high, and runs from the third. A beat on the link
or a flit on ``ring_in`` that is sampled at one of the first two edges is
treated as one sent during the reset, and one sampled at the third is taken.
A port that rises close to an edge can be released one edge later, in the top
and in each tile independently. In ``test_mode`` the synchronizers pass the
reset port directly, so the logic runs from the first edge.

``rst_n`` alone discards every window in the banks and every fit in flight,
stops the result port in the cycle after it is asserted (a fit can be cut
short), clears the link counters, the counts behind ``fits_done``,
``fits_flagged`` and ``results_sent``, and returns the applied settings to
their defaults. The ring keeps running, and its settings and snapshots are
kept. After the release the credits follow as under Window link.

A request that is still high when the compute side leaves reset is stale. It
is acknowledged without a copy and without loading the snapshot hold
registers, because the ring side may be taking them after an acknowledge
from before the reset. The ring side then takes the snapshots that the
compute side loaded last: those of the same handshake if its acknowledge
rose before the reset, else those of the handshake before it (unknown if
none has been answered since power-up). A tile's stale flag crosses as a
level and reaches the ring side before the stale acknowledge, and with it
set the handshake ends as a refresh (``done`` set) or as a withdrawn apply
(``done`` and ``refused`` clear). If the reset came after the acknowledge
rose, the ring side can instead take that acknowledge's snapshots and
results. A tile's ``defaults`` bit keeps its value through the compute
reset; the tile reads it set from the end of its first handshake after the
compute reset until an apply succeeds.

From the assertion of ``rst_n`` the valid, head, select and first registers
of both buses read zero, as do the feeder's window-bus data and the
collector's port register. The tiles' data registers follow their west
inputs, so ``u_tile_k`` drives zero data on both buses from the
``(k + 1)``-th edge of ``clk`` after the assertion at the latest, and its
last data until then (unknown after power-up). After the release both buses
stay at zero until the first beat or word.

``ring_rst_n`` alone clears the flit register of every node as it falls,
so the flits in flight are lost and ``ring_out`` carries the idle flit while
``ring_rst_n`` is low. The flit registers stay clear, whatever ``ring_in``
carries, until the ring logic runs again after the release. It also resets
every other ring register (settings to their defaults, ``busy``, ``done``,
``refused``, ``defaults``, ``scratch`` and snapshots to zero, ``pause`` to
zero) and lowers the request. The compute side then lowers the acknowledge.
An apply that its tile has not yet copied is withdrawn, and fits continue
with the applied settings.

No port accepts a transfer while the logic behind it is in reset. Beats on
the link during the compute reset are discarded and uncounted, and flits
during the ring reset are lost.
