Trachyte-MLE specification
==========================

Trachyte-MLE fits a two-dimensional Gaussian spot to each 7x7 window of an
sCMOS camera frame by maximum likelihood. It is a hard macro in IHP SG13G2
with four identical fitting tiles (``mle_tile``) and a top (``mle_top``) that
holds the feeder, sixteen SRAMs and the result collector. The compute clock
``clk`` runs at 155 MHz (6.45 ns) at the slow corner, and the configuration
ring clock ``ring_clk`` runs at 25 MHz, asynchronous to ``clk``.

This document is the plan and the specification. Ports, buses, registers and
protocols are given in ``interface.rst``. The reference model
(``model/mle_model.py``) follows this document bit for bit.

The fit
-------

A fit estimates five parameters of a window, indexed in this order
throughout: ``x`` (0), ``y`` (1), ``N`` (2, photons), ``b`` (3, background
per pixel) and ``s`` (4, Gaussian sigma). ``x`` and ``y`` are in pixels from
the window's left and top edges, so pixel ``(r, c)`` spans ``[c, c+1)`` by
``[r, r+1)``. The expected count of pixel ``(r, c)`` is

``mu = N * Ex(c) * Ey(r) + b``, with ``Ex(c) = Phi((c+1-x)/s) - Phi((c-x)/s)``

where ``Phi`` is the standard normal distribution function, and ``Ey`` alike
with ``y`` and the row. The likelihood is Poisson with the sCMOS variance term
``g``. The gradient of the log-likelihood is
``sum((d - mu) / (mu + g) * dmu/dtheta)`` and the Fisher matrix is
``sum(dmu/dtheta_i * dmu/dtheta_j / (mu + g))``.

The engines and the solver work with ``lnN`` in place of ``N``, so every
partial derivative except the one for ``b`` carries the factor ``N`` and one
operand scale fits them all. The solver converts the step and the bound of
``N`` back (``dN = N * d(lnN)``, ``var(N) = N^2 * var(lnN)``).

A fit takes eleven passes over the window. Pass 0 forms the start estimate.
Passes 1 to 10 each give the gradient and the 15 Fisher sums at the current
parameters, and the solver then takes one clamped Newton step. The bounds are
the diagonal of the inverse Fisher matrix of pass 10, taken at the parameters
of pass 10, so the reported variances belong to the last Fisher matrix while
the reported parameters include the tenth step.

Number formats
--------------

``rhe(v, n)`` is the integer nearest to ``v / 2^n``, ties to the even integer.
For ``n <= 0`` it is ``v * 2^-n``, exact. ``sat(v, lo, hi)`` clamps ``v`` and
sets the saturation flag when it changes ``v``. ``satK(v)`` is
``sat(v, -2^(K-1), 2^(K-1)-1)``. All fixed-point arithmetic below is exact
integer arithmetic with these roundings at the stated places only.

============================  =========================  ===================
quantity                      format                     unit (LSB)
============================  =========================  ===================
``d``, ``g``                  unsigned 12.4, 16 bits     1/16 photoelectron
edge values, ``F``, ``G``      signed 2.16, 18 bits       2^-16
edge positions ``u``           signed 4.16, 20 bits       2^-16
``x_f``, ``y_f``               signed 4.16, 20 bits       2^-16 pixel
``w_f`` (1/s)                 unsigned 2.16, 18 bits     2^-16 per pixel
``Nq``                        unsigned, 17 bits          ``2^kN / 16`` photon
``bq``                        unsigned, 20 bits          1/16 photon
pixel operands                signed, 18 bits            see below
gradient and Fisher sums      signed, 48 bits, exact     see below
solver values                 IEEE binary32              RNE, flush to zero
============================  =========================  ===================

FP32 arithmetic is IEEE 754 binary32 with round to nearest even. A
denormal input counts as zero of its sign. A result whose rounded magnitude is
below 2^-126 is zero of its sign. Overflow gives infinity of its sign. Every
NaN result is ``0x7FC00000``. ``fadd``, ``fsub``, ``fmul`` and ``frecip``
(``1/a``, correctly rounded) are the only operations. ``frecip(+-0)`` is
infinity of that sign. ``cvt(A, k)`` converts the integer ``A * 2^k`` to
FP32 with one rounding. A conversion of FP32 to fixed point,
``fix(v, k) = rhe(v * 2^k, 0)``, is exact rounding of the FP32 value.

Edge-function table
-------------------

``Phi`` comes from a quadratic table of 128 segments of width ``h = 1/8`` over
``[-8, 8)``. Segment ``j`` starts at ``a = -8 + j/8``, and its real
coefficients interpolate ``Phi`` at the start, middle and end of the segment::

    c2 = 2 * (Phi(a+h) - 2*Phi(a+h/2) + Phi(a))
    c1 = Phi(a+h) - Phi(a) - c2
    c0 = Phi(a)

The stored coefficients are ``C0 = rhe(c0 * 2^20)``, ``C1 = rhe(c1 * 2^20)``
and ``C2 = rhe(c2 * 2^20)`` as signed integers. ``model/erf_table.py``
computes them in double precision and writes ``rtl/mle_erf_table.sv``, which
is committed and is the table in force.

For an edge position ``U`` (signed 4.16 integer), the segment and offset are
``j = (U + 2^19) >> 13`` and ``t = (U + 2^19) mod 2^13``. Then::

    F(U) = rhe(C0 * 2^26 + C1 * t * 2^13 + C2 * t^2, 30)     Phi, signed 2.16
    G(U) = rhe(C1 * 2^13 + 2 * C2 * t, 14)                  dPhi/du, signed 2.16

The derivative ``G`` is the exact derivative of the stored quadratic divided by
``h``, so the edge values and their derivatives come from one table.
The 128 coefficient triples are listed in ``erf_table.rst``.

Edge values
-----------

For each slot and pass the edge-function unit takes ``x_f``, ``y_f`` and
``w_f`` and forms, for the eight edges ``k = 0 .. 7`` of each axis::

    Ux[k] = clip20(rhe((k * 2^16 - x_f) * w_f, 16))
    Fx[k] = F(Ux[k])
    Gx[k] = G(Ux[k])
    Hx[k] = sat18(rhe(Gx[k] * Ux[k], 16))

and for each column ``c = 0 .. 6``::

    Ex[c]  = sat18(Fx[c+1] - Fx[c])                   Ex
    dEx[c] = sat18(rhe((Gx[c] - Gx[c+1]) * w_f, 16))  dEx/dx
    sEx[c] = sat18(rhe((Hx[c] - Hx[c+1]) * w_f, 16))  dEx/ds

The ``y`` axis is the same with ``y_f`` and rows. ``clip20`` clamps like
``sat20`` but sets no flag, because ``Phi`` is 0 or 1 to within one LSB
beyond 8 standard deviations. A slot's table is 42 values of 18 bits.

Pixel engine
------------

For pixel ``(r, c)`` with signal ``d`` and variance term ``g`` (both in 1/16
photon), with the slot's operands ``Nq``, ``bq`` and ``kN``::

    E   = sat18(rhe(Ex[c] * Ey[r], 16))
    Tx  = sat18(rhe(dEx[c] * Ey[r], 16))
    Ty  = sat18(rhe(Ex[c] * dEy[r], 16))
    Ts  = sat18(rhe(sEx[c] * Ey[r], 16) + rhe(Ex[c] * sEy[r], 16))
    PN  = sat18(rhe(Nq * E, 16))          dmu/dlnN
    Px  = sat18(rhe(Nq * Tx, 16))         dmu/dx
    Py  = sat18(rhe(Nq * Ty, 16))         dmu/dy
    Ps  = sat18(rhe(Nq * Ts, 16))         dmu/ds
    mu  = PN * 2^kN + bq                  expected count, 1/16 photon
    den = max(1, mu + g)
    e   = floor(log2(den))
    Wm  = rhe(2^(e+16) / den)             exact quotient rounded, 2^15 < Wm <= 2^16
    R   = sat18(rhe((d + g) * Wm, e + 4) - 2^12)    (d - mu)/(mu + g), signed 6.12
    Q_i = sat18(rhe(P_i * Wm, 17))        for i in x, y, N, s

The partials ``P_i`` are in units of ``2^kN / 16`` photon. The floor of
``den`` at one LSB of 12.4 keeps an all-dark window finite.

Every pixel adds to twenty 48-bit accumulators, in exact integer arithmetic.
``shift(v, n)`` is ``v * 2^n`` for ``n >= 0`` and ``rhe(v, -n)`` otherwise.

=============================  ===================================  ======================
sum                            addend for each pixel                FP32 value in solver
=============================  ===================================  ======================
``AG_i``, i in x, y, N, s      ``R * P_i``                          ``cvt(AG_i, kN - 16)``
``AG_b``                       ``R``                                ``cvt(AG_b, -12)``
``AF_ij``, i <= j in x,y,N,s   ``shift(Q_i * P_j, 5 - e)``          ``cvt(AF_ij, 2kN - 8)``
``AF_bj``, j in x, y, N, s     ``shift(Q_j, 17 - e)``               ``cvt(AF_bj, kN - 16)``
``AF_bb``                      ``shift(Wm, 12 - e)``                ``cvt(AF_bb, -24)``
=============================  ===================================  ======================

With ``i <= j`` taken in index order (x, y, N, s) the ten ``AF_ij`` use the
lower index for ``Q``. The sum of 49 addends is bounded by 2^46 for every
input, so the sums never wrap. The order in which pixels are added does not
matter because the sums are exact.

Start estimate
--------------

Pass 0 gives, in exact integer arithmetic, the border minimum ``b0q`` (the
least ``d`` of the 24 pixels with ``r`` or ``c`` equal to 0 or 6) and::

    S0 = sum(d) - 49 * b0q
    Sx = sum((2c + 1) * d) - 343 * b0q
    Sy = sum((2r + 1) * d) - 343 * b0q
    kN = max(0, bitlength(S0) - 15)    when S0 > 0, else 0

The start program of the solver then sets::

    S0 > 0:   h = frecip(cvt(S0, 0))
              x = fmul(fmul(cvt(Sx, 0), h), 0.5)
              y = fmul(fmul(cvt(Sy, 0), h), 0.5)
              N = cvt(S0, -4)
    S0 <= 0:  x = y = 3.5, N = 0
    b = cvt(b0q, -4), s = sigma0

and clamps each parameter to its configured bounds. ``kN`` stays fixed for the
rest of the fit. ``Nq`` saturates (and flags) once ``N`` grows past
``2^(13 + kN)`` photons, which is at least four times the start estimate.

Solver
------

After each pass ``n`` from 1 to 10 the solver converts the twenty sums to FP32
as in the table above, forming the gradient ``G[p]`` and the symmetric Fisher
matrix ``F[p][q]`` over ``theta' = (x, y, lnN, b, s)``. It works in the order
``(N, b, s, x, y)``, so that work index ``0 .. 4`` stands for parameter
``2, 3, 4, 0, 1``, and back substitution gives ``y``, ``x`` and ``s`` first.
With ``F`` and ``G`` in work order:

LDL factorization. For ``j = 0 .. 4``::

    for i = j .. 4:
        acc = F[i][j]
        for m = 0 .. j-1:  acc = fsub(acc, fmul(E[i][m], L[j][m]))
        E[i][j] = acc
    D[j] = E[j][j]
    sing[j] = not (D[j] > fmul(F[j][j], 2^-20))      true also for NaN
    r[j] = 0 if sing[j] else frecip(D[j])
    for i = j+1 .. 4:
        L[i][j] = 0 if sing[j] else fmul(E[i][j], r[j])
        E[i][j] = 0 if sing[j]

A singular pivot removes its parameter from the rest of the factorization:
its column of ``L`` and ``E`` is zero, its step is zero, its bound is the
largest FP32 value (``0x7F7FFFFF``) and the singular flag is set.

Forward and back substitution::

    for i = 0 .. 4:
        z = G[i]
        for m = 0 .. i-1:  z = fsub(z, fmul(L[i][m], zz[m]))
        zz[i] = z
        yy[i] = 0 if sing[i] else fmul(z, r[i])
    for i = 4 down to 0:
        v = yy[i]
        for k = 4 down to i+1:  v = fsub(v, fmul(L[k][i], step[k]))
        step[i] = v

Clamped update, for each parameter ``p`` (in parameter order)::

    if step[p] is not finite:  step[p] = 0, set the non-finite flag
    step[p] = min(max(step[p], -limit[p]), limit[p])
    if p is N:  step[p] = fmul(N, step[p])
    new = fadd(theta[p], step[p])
    if new is not finite:  new = theta[p], set the non-finite flag
    theta[p] = min(max(new, lo[p]), hi[p])      clamp flag in pass 10 if it changes new

Bounds, after pass 10 only, from the same ``L`` and ``r``, in work order for
each column ``c``::

    if sing[c]:  var[c] = 0x7F7FFFFF
    else:
        for i = c+1 .. 4:
            acc = L[i][c]
            for m = c+1 .. i-1:  acc = fadd(acc, fmul(L[i][m], V[m]))
            V[i] = -acc
        var = r[c]
        for k = c+1 .. 4:  var = fadd(var, 0 if sing[k] else fmul(fmul(V[k], V[k]), r[k]))
        var[c] = var

The bound of ``N`` is ``fmul(fmul(var[N], N), N)`` with the ``N`` of pass 10
before its step, unless ``N`` is singular, when it is ``0x7F7FFFFF``. Every
other bound is its ``var`` as is.

After each solve (and after the start program) the solver hands new operands
to the engines and the edge-function unit::

    Nq  = sat(fix(N, 4 - kN), 0, 2^17 - 1)
    bq  = sat(fix(b, 4), 0, 2^20 - 1)
    x_f = sat20(fix(x, 16)),  y_f = sat20(fix(y, 16))
    w_f = sat(fix(frecip(s), 16), 0, 2^18 - 1)

``fix`` of an infinity saturates and ``fix`` of a NaN gives zero, though
neither arises from accepted settings. The operands formed after pass 10 are
not used, and their saturation sets no flag. ``min`` and ``max`` keep their
first operand when the two compare equal, so the clamp flag is set only when
a value changes. A denormal setting counts as zero of its sign.

Flags
-----

Each fit carries four sticky flags from pass 0 to pass 10, reported in the
reserved bits of its header word.

===  =============  =======================================================
bit  name           set when
===  =============  =======================================================
0    singular       a pivot of any pass was singular
1    saturated      any ``sat`` changed a value (edge, engine or operand)
2    non_finite     a step or an updated parameter was not finite
3    clamped        the update of pass 10 clamped a parameter to a bound
===  =============  =======================================================

Configuration
-------------

Each tile holds sixteen FP32 settings, written over the ring and applied by
the handshake in ``interface.rst``. Apply refuses a set in which any value is
not finite, any ``lo`` exceeds its ``hi``, a limit is below zero (-0 and
negative denormals compare equal to zero and are accepted), ``lo_s`` is
below 0.3 (so that ``1/s`` fits ``w_f``), ``sigma0`` lies outside
``[lo_s, hi_s]``, or a bound of ``x`` or ``y`` lies outside ``[-8, 8)``. A
refused set leaves the applied one in force.

=========  ==========  =======  ======  =========
name       default     name     lo      hi
=========  ==========  =======  ======  =========
sigma0     1.3         x        -0.5    7.5
limit_x    1.0         y        -0.5    7.5
limit_y    1.0         N        1.0     1048576.0
limit_lnN  0.5         b        0.0     4096.0
limit_b    64.0        s        0.5     3.0
limit_s    0.5
=========  ==========  =======  ======  =========

Schedule
--------

``ENGINES`` (package ``mle_pkg``) sets the pixel engines per tile, 2 as
built and 1 as the other accepted value. Each engine takes one pixel every
four cycles, engine ``e`` taking the pixels ``2j + e`` of raster order, so a
pass lasts ``P = 4 * ceil(49 / ENGINES)`` cycles, 100 with two engines. Each
tile runs a fixed rotation of three slots of one pass each, and tile ``k``'s
pass boundaries lie ``k * P / 4`` cycles after tile 0's. The feeder keeps one free-running phase counter
modulo ``3P``. Slot ``s`` of tile ``k`` starts a pass at phase ``s * P + k * P
/ 4``. A window holds its slot for eleven rotations (``33 P``), so the block
finishes twelve windows every ``33 P`` cycles, one fit per 275 cycles.

At a pass boundary of an occupied slot the feeder reads the window's fourteen
bank words at every other cycle and drives them onto the window bus: the head
beat first, then pixel words 0 to 12, two cycles apart. A bank is read only
for its own tile, on cycles of one parity, so it is never read in two
consecutive cycles and the cycles between are free for writes.

Inside a tile, ``t0`` is the cycle in which a head beat addressed to the tile
stands in its bus register. Pixel word ``w`` stands there at ``t0 + 2 + 2w``.
Every later step of the tile runs at a fixed offset from ``t0``.

The tile's steps follow at fixed offsets from ``t0``. Engine 0 takes pixel
``2j`` at ``t0 + 12 + 4j`` and engine 1 takes pixel ``2j + 1`` two cycles
later, so that both engines share one read port of the pixel buffer and the
tables.

============================================  ==========  =============
step (two engines)                            cycles      ends at
============================================  ==========  =============
pixels through the engines                    96          t0 + 108
engine drain to the twenty sums               26          t0 + 134
solver stage A (conversion and LDL)           84          t0 + 218
solver stage B to ``s``, ``x``, ``y``         33          t0 + 251
edge-function unit to a full table            24          t0 + 275
margin to the slot's next pass (``t0 + 3P``)  25          t0 + 300
bounds after pass 10, in stage B              57          t0 + 275
formatter to word 0 in the result register    2           t0 + 277
============================================  ==========  =============

The engine operands of the slot follow at ``t0 + 257``. Stage A is busy for
84 cycles and stage B for 57 of every ``P``, so each accepts a new pass every
100 cycles. Stage B takes its factors from stage A's registers and reads each
one before stage A's next pass overwrites it, which holds while passes reach
the solver at least ``P`` cycles apart.

With two engines, two tables serve the three slots. A table is written from
49 to 25 cycles before its pass and read until ``t0 + 108``, and passes start
``P`` cycles apart, so at most two tables are in use at once. Each new table
goes to the table that the latest pass does not read, and each slot records
which table holds its values. An assertion in the tile fails when a pass
starts and its slot's table is not complete or is not the table written
last, and another when a table write reaches the table of a waiting or
issuing pass.

With one engine (``P = 196``) the solver's steps keep their length, so a
slot's edge values arrive at ``t0 + 347``, more than a pass ahead of its
next pass at ``t0 + 3P = t0 + 588``, while the passes of both other slots
read their tables. Each slot then has a table of its own, three in all,
written and read by slot number. The engines' steps end at ``t0 + 204``
and ``t0 + 230``, stage A at ``t0 + 314`` and the solver at ``t0 + 347``,
and pass 10's first result word reaches the tile's result-bus register at
``t0 + 373``, so ``T_tile`` is 373 cycles and the fit latency ``30 P +
T_tile + 5`` is 6,258 cycles. The credit rises ``30 P + 25`` cycles after
the dispatch, and the block finishes twelve windows every ``33 P`` cycles,
one fit per 539 cycles.

Fit latency runs from the dispatch (the cycle in which the head beat of pass 0
stands in the feeder's window-bus register) to the first result word at
``res_data``. A window reaches tile ``k`` after ``k + 1`` hops and its
results take ``4 - k`` hops to the east edge, so
every window sees the same latency. The credit of a window rises exactly
``30 P + 25`` cycles after its dispatch, so the testbench takes the dispatch
from the credit, and the latency it measures covers every step after the
feeder's timetable::

    latency = (k + 1) + 30 P + T_tile + (4 - k) = 30 P + T_tile + 5

``T_tile`` runs from ``t0`` of pass 10 to the first result word in the
tile's result-bus register, 277 cycles by the table above, so the latency is
3,282 cycles against the limit of 3,300. The ``4 - k`` hops run through the
result-bus registers of the tiles east of tile ``k`` and the collector's
register.

Results from different tiles never meet on the result bus. Every fit's first
word reaches the collector a fixed time after its slot's boundary, and those
boundaries lie at least ``P / 4`` cycles apart, far more than the six words
of a burst.

Units
-----

Every module has one file in ``rtl/``. SRAMs, clock gates, latches and
synchronizers stand behind the wrappers ``mle_sram``, ``mle_clock_gate``,
``mle_latch``, ``mle_sync`` and ``mle_reset_sync``.

The tile's stores are latch arrays: the pixel buffer, the edge tables, the
settings' three copies, the pass headers, the solver's files ``L``, ``r``,
the pivot thresholds, ``z``, ``V`` and the variances, and the parameters. A
word is a row of ``sg13g2_dlhrq_1`` latches behind ``mle_latch``, opened by
its own ``mle_clock_gate`` in the cycle after its write enable. The latches
take their data from a write register that captured the write data at the
same edge, or from a store that cannot change in that half cycle, so every
word changes at the edge at which a flop would, and a reader sees the same
value in every cycle. A word that resets to a setting's default holds the
value exclusive-or the default. Stage A's ``E`` and ``z`` files stay flops,
because they load all twenty sums in the cycle before the sums take the next
pass's first addend. ``recovery.rst`` gives the sizes and the savings.

==========================  =======  ==============================================
module                      level    job
==========================  =======  ==============================================
``mle_top``                 top      ports, the four tiles, feeder and collector
``mle_ingress``             top      link beats into bank words, write buffer,
                                     credits, link counters
``mle_bank``                top      four ``mle_sram`` side by side, 128-bit word
``mle_dispatch``            top      phase counter, slot occupancy, in-order
                                     dispatch, replay reads, window-bus register
``mle_collector``           top      result-bus register and the east port
``mle_ring_node``           both     one flit register and the node rule
``mle_tile``                tile     bus registers, pass control, formatter,
                                     settings, handshake, clock gates
``mle_pixel_path``          tile     pixel buffer, start estimate, edge-function
                                     unit and tables, engines, sums
``mle_edge_unit``           tile     edge values of one slot from ``x_f``,
                                     ``y_f`` and ``w_f``
``mle_pixel_engine``        tile     one engine: products, reciprocal, addends
``mle_start_estimate``      tile     border minimum and the three start sums
``mle_solver``              tile     conversion, LDL, substitution, clamped step,
                                     bounds, operands for the next pass
==========================  =======  ==============================================

Inside a tile the units meet as follows, all on the tile's gated or free
``clk``.

``mle_tile`` to ``mle_pixel_path``. ``pass_start`` is high for one cycle at
``t0`` with ``pass_slot`` and ``pass_number``. ``pixel_valid`` is high at
``t0 + 2 + 2w`` with ``pixel_word`` (``w``) and ``pixel_data`` (128 bits).

``mle_pixel_path`` to ``mle_solver``. ``sums_valid`` is high for one cycle at
``t0 + 134`` with ``sums_slot``, ``sums_pass``, ``sums`` (twenty 48-bit sums,
index ``i`` in bits ``48i + 47 : 48i``, gradient ``x, y, N, b, s`` first and
then the Fisher upper triangle row by row in parameter order) and
``sums_saturated``. In pass 0 the same strobe carries ``start_s0``,
``start_sx``, ``start_sy`` (signed 32 bits), ``start_b0q`` (16 bits) and
``start_kn`` (5 bits), and ``sums`` is zero.

``mle_solver`` to ``mle_pixel_path``. ``operand_valid`` with
``operand_slot``, ``operand_nq`` (17 bits), ``operand_bq`` (20 bits) and
``operand_kn`` (5 bits) sets the slot's engine operands. ``edge_valid`` with
``edge_slot``, ``edge_xf``, ``edge_yf`` (20 bits) and ``edge_wf`` (18 bits)
starts the slot's table, which is complete 25 cycles later at most.
``table_ready`` (one bit a slot) is high from then until the next
``edge_valid`` of the slot.

``mle_solver`` to ``mle_tile``. After pass 10, ``result_valid`` is high for
one cycle with ``result_slot``, ``result_params`` and ``result_bounds`` (five
FP32 values each, parameter ``p`` in bits ``32p + 31 : 32p``) and
``result_flags``. The settings (``SETTINGS`` FP32 values, index as in the
register map) reach the solver from the applied registers of ``mle_tile``
and change only while the tile has no window in flight.

Clocks, resets and modes
------------------------

========  ===========  ==========  =========================
clock     ``func``     ``shift``   setup / hold uncertainty
========  ===========  ==========  =========================
clk       6.45 ns      40 ns       0.2 / 0.05 ns
ring_clk  40 ns        40 ns       1.2 / 0.05 ns
========  ===========  ==========  =========================

``ring_clk`` is asynchronous to ``clk``, and ``clk`` must run at least four
times as fast as ``ring_clk`` (6.2 times at the rated clocks). After a
compute reset during a handshake the stale acknowledge can stay high until
the third ``clk`` edge after the request falls, while the ring side can
raise a new request two ring cycles after it lowers the old one. At a lower
ratio the ring side could take the stale acknowledge as the answer to the
new request. Either clock may stop, and a handshake then waits for it.

Signals cross only through ``mle_sync``: the handshakes' request and
acknowledge, the feeder's ``pause``, ``idle`` and ``empty`` levels, the
tile's ``defaults`` and stale levels, and held data qualified by a
synchronized handshake. Each such path is bounded by a maximum delay of one
``clk`` period and has no hold check.

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high). Every flop is a scan flop. Sixteen chains run on ``clk`` and one
on ``ring_clk``, each west to east through the feeder, the four tiles and the
collector. Clock gates are ``mle_clock_gate`` wrappers of ``sg13g2_slgcp_1``
with the test enable on ``scan_en``, so every gated flop shifts. A tile gates
its pixel path and solver off while none of its slots is active.

The stores' latches are not in the chains. In shift mode every word's gate
is open, so each latch follows its write register. A word is tested by two
capture cycles, one that writes it through its enable and one that reads it
through its read multiplexer into a scan flop.

Each domain's reset is released through ``mle_reset_sync``, once in the top
and once in each tile, and in ``test_mode`` the synchronizers pass the port
directly. The outcome of each reset alone is given in ``interface.rst``.

Bus hops and skew
-----------------

Each bus crosses a tile through exactly one register, which stands right
behind the west pins. A hop therefore runs from one tile's register across
the rest of that tile, through its east pin, across a channel of at most
15 um and into the next tile's register. The hop carries no logic except the
result bus's merge ahead of the register. Its setup time is about one
tile width of buffered wire, well inside the period, and its hold time is
the shortest such path at the fast corner, about 0.3 ns, against which the
skew between neighbouring tiles is budgeted at 0.15 ns. The skew over all
compute flops, tiles included, must stay at or under 0.6 ns. The formatter
downstream stamps fits by frame on a fixed delay and has no reorder buffer,
so no hop may take two cycles.

Size
----

The first synthesis decides the sizes. A tile synthesizes to 130,840 cells
(run 003) with 16,890 registers and 1.89 mm2 of cells before scan, and the
top to 9,905 cells with 3,231 registers besides its sixteen SRAMs, so the
block holds about 533,000 synthesized cells against the 138,000 first
estimated. The tile's planned size is therefore 131,000 cells. After scan,
the clock trees and repair the block holds 507,295 cells at all levels
(sign-off's count in run 003, which leaves out buffers and ties).
The difference lay in the registers: each tile kept three slots' edge
tables (2,268 bits), the pixel buffer (1,568 bits), the settings in three
copies (1,536 bits), the solver's register files and the multiplier
pipelines in flops, where the first estimate assumed about 4,500 registers
a tile. ``ENGINES`` stays at 2, because one engine would halve the
throughput.

The stores are now latch arrays (see Units), with two edge tables for the
three slots. A tile synthesizes to 115,094 cells and 1.60 mm2 of cells
before scan, of which 6,396 are latches and 10,231 flops, and places 1.86
mm2 of cells after scan, the clock tree and repair (run 007), against 2.24
mm2 before. ``recovery.rst`` gives the figures by unit.

Floorplan
---------

Tile
~~~~

The tile's outline follows from its cells and from the block's shape, and
``scripts/outline.py`` derives it. The tile places and routes 1.86 mm2 of
cells (scan flops, latches, clock tree and repair included) and 0.03 mm2
of spare cells, and 68% utilization of the 1.89 mm2 asks for a core of
2.78 mm2. Of the heights that fit the memories' stack, 2,060.10 um (545
rows) makes the block three times as long as tall, and the core is then
1,347.36 um wide (2,807 sites). The die is 1,353.12 x 2,067.66 um
(2.80 mm2).

.. figure:: ../runs/mle_tile_units.png
   :width: 60%

   The tile's placement (run 007) with its cells coloured by unit, from
   ``make picture-tile-units``. The solver fills the south, the pixel
   engines and sums the east half around the start estimate, the edge unit
   and the settings the north-west, and the bus registers stand behind the
   west pins. The latch words of the pixel store and the edge tables are
   grey.

.. figure:: ../runs/mle_tile_routed.png
   :width: 60%

   The routed tile (run 007), signal wires on Metal2 to Metal4, from
   ``make picture-tile-routed``.

The bus pins stand on Metal3 on the west and east edges, each east pin at
the height of its west pin, so every bus crosses a tile and a channel as
straight wires. The clock, reset and test pins stand on the north edge. The
bus registers sit right behind the west pins. Signals route on Metal2 to
Metal4.

Top
~~~

The top is a west-to-east row: the west region with the SRAMs and the
feeder, the four tiles with channels of 14.88 um, and the east region of
86.4 um with the collector. A north corridor of 41.58 um runs the full
length above the tiles and carries the clock trunk and the reset and test
fan-out to the tiles' north pins. The top's utilization counts its cells and
SRAMs over the west and east regions, because the corridor and the channels
carry only wiring and the clock trunk.

The regions take the tile's height below the corridor, 2,067.66 um. They
hold the sixteen SRAMs (0.79 mm2), about 0.31 mm2 of the top's cells
(run 006) and 0.005 mm2 of spare cells, 1.11 mm2 in all, so 62% asks for
1.79 mm2, or regions about 866 um wide together. The east region is 86.4 um
wide and the west region 780.48 um. The die is 3.84 + 780.48 + 4 x 14.88 +
4 x 1,353.12 + 86.4 + 3.84 = 6,346.56 um wide and 2,116.80 um tall
(13.43 mm2), 3.0 times as long as tall.

A west region 780 um wide cannot hold two columns of 416.64 um macros side
by side, and one column of eight facing pairs would leave pin channels of
about 37 um. Each such channel would carry about 138 wires (the inputs and
read data of two macros) through its east mouth on Metal3 and Metal5 alone,
about 80% of those tracks before the router's reserve. The macros are
therefore turned upright (the macro's LEF allows R90). Each bank is a column
of four macros, slice 0 at the south, 118.78 um wide and 1,679 um tall with
4.2 um between macros. Banks 0 and 1 face each other across a 44 um pin
channel, with bank 0 turned R90 (pins east) and bank 1 mirrored and turned
(MXR90, pins west), and banks 2 and 3 likewise. The mirror keeps each pin
at the same height in all four banks. The columns stand 10 um from the west edge, the two
pairs 4.8 um apart. A strip about 200 um wide east of the memories runs the
full height of the region.

The stack is centred on the tiles' window bus pins. The input registers and
tie cells of each macro stand in its pin channel, beside its pins, at about
38% density (two macros' 42 registers a slice over 416 um, since ``A_REN``
is the inverse of ``A_WEN``). Rows keep 2.5 um from a macro's west and east
edges and 2 um from its south and north edges, so the 4.2 um and 4.8 um
gaps between macros hold no rows. The memory's NWell reaches 0.225 um past
its pin edge and a cell's NWell 0.24 um past the end of its row, and the
kit's rule NW.b1 asks 1.8 um of PWell between NWells of different nets:
with 2 um, sign-off's DRC found 448 such gaps of 1.71 um beside the pin
edges of banks 0 and 2 (run 004). The memories
block Metal1 to Metal4 and leave Metal5 free, so the bank signals reach the
channels, and the read data leave them, on Metal5 across the columns. Every
pin edge is 416 um long and open to those wires along its whole length. The
read registers of each slice stand in the strip level with the slice, more
than 440 um east of the farthest pin edge. That wire is more than the 64 fF that a
macro output may drive, so the read data of banks 0 and 1 are buffered on
the way. Write data bit n goes to the same pin of the same slice in all
four banks, at one height. About 60% of the Metal5 tracks over a macro are
taken by the via stacks on its supply pins, which leaves about 345 a slice
against about 175 wanted over bank 3. The ingress,
the dispatcher and the window bus register share the strip, and the rest of
the feeder fills the band north of the stack. The window link enters on the
west edge south of the stack, the ring and scan inputs north of it, and the
clocks, resets and test inputs in the corridor.

.. figure:: ../runs/mle_top_west.png
   :width: 40%

   The top's west region (run 007), from ``make picture-top-west``: the four
   bank columns, the two 43.94 um pin channels between banks 0 and 1 and
   between banks 2 and 3, the strip east of the memories and the west edge
   of tile 0.

The memory clock comes from a driver in each bank's channel, halfway up the
column, fed by one driver in the strip at the same height, which hangs from
the trunk node chosen after the tree (see Clocks).

The tile routes signals on Metal2 to Metal4 and the top on Metal2 to
Metal5.

Clocks
------

Each tile builds its own tree, with clusters of at most eight sinks because
of the library's fanout limit. The top's trunk runs along the corridor to the
middle of the tile row and branches with equal length to the four tiles'
clock pins, the feeder and the collector, with trim buffers so that the
registers of the feeder, the tiles and the collector are clocked within a few
tens of picoseconds of each other. The SRAMs take their clock from the
feeder's branch at a node chosen after the tree, so that they run at least
1.2 ns early at the slow corner and 0.5 ns early at the fast corner (1.67 ns
and 0.56 ns in run 003). The macros' input hold time is about 1.0 ns at the
slow corner and 0.4 ns at the fast one, and the early clock also gives the
5.3 ns read its time. The fast bound binds, and gives about 1.6 ns at the
slow corner. Every SRAM input comes from a register beside its macro.

``scan_en`` is constant in both sign-off modes and must settle within one
40 ns shift cycle. The flow alone bounds its paths by a maximum delay of
40 ns, because timed at 6.45 ns across the die they kept the repair from
converging, and it still repairs hold on the shift paths.

Power grid
----------

The tile's grid is Metal1 rails, Metal4 straps 2.0 um wide at a 40.32 um
pitch and Metal5 straps 4.0 um wide at a 30.24 um pitch, and the Metal5
straps are the tile's supply pins. The top adds TopMetal1 (vertical) straps
2.2 um wide at a 25.2 um pitch and TopMetal2 (horizontal) straps 2.2 um wide
at a 75.6 um pitch. TopMetal1 lands on the tiles' Metal5 pins. The SRAMs
stand turned, so their Metal4 supply pins run east to west, and TopMetal1
lands on them directly through via stacks. The 25.2 um pitch puts a strap of
each supply into every 44 um pin channel between the memories and across
both supply pins of each macro. The static IR-drop limit of 3% per rail is
split 2% in the tile and 1% in the top, because the drops add.

Spare cells
-----------

Both levels carry spare cells, so that a late change of the logic can be
made in metal alone. The spares stand in clusters of 15 cells (244.94 um2),
each placed as one row about 65 um long with tie cells of its own.

======================  =====  ==========  ==========================================
cell                    count  area (um2)  serves
======================  =====  ==========  ==========================================
``sg13g2_inv_2``        2      14.52       inversion, either polarity of a function
``sg13g2_nand2_1``      2      14.52       two-input AND or OR with inverted inputs
``sg13g2_nor2_1``       2      14.52       two-input OR or AND with inverted inputs
``sg13g2_a21oi_1``      1      9.07        and-or of three inputs
``sg13g2_o21ai_1``      1      9.07        or-and of three inputs
``sg13g2_xor2_1``       1      14.52       compare bit, conditional inversion
``sg13g2_mux2_1``       1      18.14       2:1 select, enable of a register bit
``sg13g2_buf_2``        1      9.07        drive for a longer wire
``sg13g2_sdfrbpq_1``    2      127.01      register bits (scan flop with reset)
``sg13g2_tielo``        1      7.26        the cluster's tie-low net
``sg13g2_tiehi``        1      7.26        the cluster's tie-high net
cluster                 15     244.94
======================  =====  ==========  ==========================================

One cluster can build a two-input function in either polarity, an and-or or
or-and of three inputs, a 2:1 multiplexer, an exclusive-or compare bit, one
or two register bits with enable (multiplexer and flop), or a buffer for a
longer wire. A change that needs more cells of a kind than one cluster holds
takes the rest from the next cluster, at most one grid pitch away.

Every input of a spare gate is tied to the cluster's own tie cells, the
inputs of the NAND and O21AI gates high and all others low, so that no spare
output toggles. A change re-ties a pin in metal to the cluster's tie-low or
tie-high net and needs no new cell. A cluster is named ``spare_rRR_cCC`` by
its grid row and column in the tile, ``spare_west_rRR_cCC`` and
``spare_east_rRR_c00`` in the top, and ``spare_unit_UNIT`` where it was
added for a unit's region. Its tie nets carry its name with ``_low`` and
``_high`` appended (``spare_r03_c05_low``), and these nets and the tie cells
are dont_touch. The flow writes every cluster with its origin to
``spares.txt`` among the level's results.

The clock pins of the two spare flops are connected to the compute clock
(port ``clk``) before the clock tree is built. The tree builder therefore
balances them as ordinary sinks, and a change that uses a flop touches no
clock net. ``RESET_B`` is tied high and ``D``, ``SCD`` and ``SCE`` low, and
the flops stay outside the scan chains. A change that uses a spare flop
re-ties ``RESET_B`` to the level's synchronized reset and links the flop
into the nearest chain in metal. Its ``SCD`` moves from the tie-low net to
the previous flop's ``Q``, the next flop's ``SCD`` moves to the spare's
``Q``, and ``SCE`` is re-tied to ``scan_en``. The chain list must then be
written again for the scan shift simulation. The clusters whose origin lies
in the settings' region clock their flops from ``ring_clk`` instead, because
the tile's register file runs on the ring clock and a metal change cannot
move a flop to another clock tree. In the top every spare flop is on
``clk``.

The spares take about 1.5% of each level's cell area. A late change of this
block's kind (a counter's condition, a flag, a field's reset value, a
compare) takes one to ten gates and at most a few flops. A tile therefore
needs a cluster within short reach of every unit rather than many spare
cells in one place. At 1.5% every point of the tile's core lies within
about 112 um of a cluster's middle (158 um along the routing directions),
which Metal2 and Metal3 cover without a repeater. A share of 2% would add
about 9,000 um2 to a tile that is already over its cell-area goal, and 1%
would leave a pitch of about 190 um.

=====  ========  =====  ==========  =======================================
level  clusters  cells  area (um2)  share of the cell area (run 007)
=====  ========  =====  ==========  =======================================
tile   112       1,680  27,434      1.47% of 1,860,800 um2
top    22        330    5,389       1.67% of 322,590 um2
=====  ========  =====  ==========  =======================================

In the tile the clusters stand on a grid of 8 columns by 14 rows over the
whole core, at a pitch of 168.4 by 147.2 um. ``flow/tile/spares.tcl``
places them after global placement and the scan stitch. It finds the region
of each unit by query, from the 5th to the 95th percentile of its cells'
places in each axis, and adds a cluster at the middle of any region that no
grid point falls in. In the first placement of the base every region holds
grid points, as below, so the tile has the grid's 112 clusters. The regions
overlap, and a cluster can count in more than one.

=================================  ========
unit region                        clusters
=================================  ========
start estimate                     4
edge-function unit                 6
pixel engines and sums             48
pixel store and edge tables        14
solver                             48
settings                           6
bus registers and pass control     8
=================================  ========

The tile's clusters are drawn in its placement picture under Floorplan
(``runs/mle_tile_units.png``). In the top ``flow/top/spares.tcl`` places a
grid of 5 columns by 10 rows over the west region, without the points whose
cluster would come within 10 um of a memory, and a column of 4 clusters in
the east region. The memories' stack leaves 18 points of the grid in the
west region: a row of 5 below the stack, a row of 5 above it and 8 in the
strip east of the memories, which holds the read registers, the ingress and
the dispatcher.

The clusters are placed in the hook after global placement, behind the scan
stitch, and ahead of repair and detailed placement, which legalizes them with
the other cells. The hook after detailed placement then fixes every spare
cell where it stands (``flow/common/spares_fixed.tcl``), because the tree
builder's own placement pass and the later repairs would otherwise spread a
cluster over the core. Placement, timing and hold repair never use or resize the
spare gates and tie cells, because they are dont_touch. The spare flops are
not, because the tree builder stops at a fixed sink. With constant data and
no load they lie on no path that a repair would work on.

==========================  ================================================
check                       what it sees of the spares
==========================  ================================================
netlist structure           spare outputs without loads, and no undriven net
scan chains                 the chains as before, without the spare flops,
                            and the scan shift simulation covers them as
                            before
clock-domain crossings      flops of ``clk`` with constant data
equivalence                 the RTL's registers only, and the spare flops
                            are not among them
power                       the spares' leakage and the clock pins of the
                            spare flops (224 in a tile, about 2% of its
                            flops)
==========================  ================================================

Engineering change orders
-------------------------

A change of function after the freeze can be made as an engineering change
order (ECO) on the frozen layouts. Both levels are built with their spare
cells from the frozen RTL and scripts. The final routed database of each
level, after the flow's timing-repair stage on the routed layout (the stage
that the flow names ``eco``), is the ECO's base, and ``make`` rebuilds it.

The patched RTL is synthesized with the same script, and that netlist is the
ECO's reference for equivalence. A script on the base's final routed
database derives the change in the base's own cells. It finds the fan-in
cones of the changed registers, which keep their names, and applies the
change there. Spare gates are taken from the nearest cluster when a change
needs new logic. A gate that a change leaves without a load gets its inputs
tied off, because a metal-only change removes no cell. The nets that lose a
pin keep their wires, and only the branch that served the freed pin is cut
back to the junction where it meets the rest of the net. While the changed
nets are routed every other net is held as fixed shapes.

The masks that an ECO may change are Metal1 to Metal4 with Via1 to Via3.
The power grid's masks (Via4 to TopMetal2) and every base layer are held.
An ECO's sign-off configuration keeps the base's name, includes the same
locked limits, and holds a ``[frozen]`` table that starts from the base's
final DEF at its level and lists the held masks as its ``layers``. Its run
record gives the nets rerouted, the spare and tie cells used, the masks
changed, and the setup and hold slack and the static drop, each before and
after.

``eco/`` keeps the scripts of the metal-only change of ``fits_flagged``
(``retie_plan.tcl``, ``trim_wires.py``, ``route.tcl``, ``layout.mk`` and
``rtl.patch``). The change is now part of the RTL, so they are outside the
build and apply only to the sources of commit 163e3b6.

Testbench runs
--------------

The top testbench (``tb/``) has the thirteen runs of ``tb/runs.txt``. A
sign-off design holds twelve runs at most, so the design files of both
levels hold twelve of them, and the run ``+test=traffic +seed=17`` is an
extra bench of each level's sign-off configuration. Coverage and mutants
count an extra bench, except at a release, and the gate-level simulation
does not run it. In run 009's coverage no line or branch of the RTL was
reached by the traffic run alone, and in runs 009 and 010 no caught mutant
names it as its catching run. ``make bench`` runs all thirteen.

The top and snapshot testbenches count a fit in ``fits_flagged`` when its
header has ``singular`` or ``non_finite`` set, as the RTL does. The run
``+test=degenerate +seed=3`` holds singular, singular and clamped, and
clamped-only fits. The case ``non_finite``, which ``model/make_cases.py``
writes with the other cases, holds ``lo_N`` and ``hi_N`` at the largest
finite value; of its eight windows of random pixels the first four give each
tile a fit flagged ``non_finite``, ``saturated`` and ``clamped``, which the
count takes, and the last four a fit flagged ``saturated`` and ``clamped``,
which it leaves out. The top testbench bounds the fit latency by 3,300 cycles
with two engines and 6,300 with one.

RTL freeze
----------

The RTL is frozen at commit f0282ab, after the tile's stores became latch
arrays (``recovery.rst``); release 1.1's RTL was frozen at commit 818ffee.
The recovered RTL passed the locked testbench, the unit testbenches and
sign-off's coverage, and its mutation check caught 25 of 30 with the five
survivors that ``signoff/pending`` gives, before its layouts were built. Every later
RTL change needs a reason from a report, a review or a failing test, named
in its commit. The die of the tile is 1,353.12 x 2,067.66 um with a core of
1,347.36 x 2,060.10 um, and the die of the top is 6,346.56 x 2,116.80 um
with a core of 6,338.88 x 2,109.24 um, as derived under Floorplan.
