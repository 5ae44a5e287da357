Design review
=============

The plan was reviewed against the requirements before any design work, and a
second set of cases was worked through it later. Each row gives the case that
failed on the plan, its severity, the fix now in the specification and the
test or run that covers it. Rows R1 to R11 come from the first review, S1
to S4 from the second, F1 to F12 from the review of the outlines for 68%
and 62% (tile 1,486.08 um wide, the top's memories turned into columns),
A1 to A11 from the review of the tile's area and power plan
(``recovery.rst``) before its RTL changes, E1 to E6 from the review of the
spare-cell and ECO plan, worked against the first build of the base with
spares, and E7 from the ECO's first route on the rebuilt base.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two engines a new window reaches the solver every 100 cycles. A
       serial LDL with three-stage FP32 units and a recurrence reciprocal
       takes about 136 cycles, so the third slot's edge values come late for
       its pass.
     - high
     - Two solver stages with their own FP32 units, each busy at most 90
       cycles a pass, a bounds stage beside the second, the factorization
       ordered so that ``s``, ``x`` and ``y`` come first, and a cycle budget
       with margin (specification, Schedule).
     - tile assertion on ``table_ready`` at every pass start, run
       ``workload``
   * - R2
     - A read of tile 1 with hop 2 is taken by tile 1, which leaves hop at
       zero, and then by every later node. An idle all-zero flit reads
       address 0 at every node.
     - high
     - A node takes a flit only when valid is set, ack is clear and hop is
       zero, and decrements hop only while ack is clear.
     - run ``ring`` (idle flit, unanswered flit, every register of the six
       nodes), tile unit test
   * - R3
     - The last word of a window and the next header word can fall in
       consecutive cycles, so a bank gets three writes in three cycles while
       replay reads it, and a two-word buffer loses a pixel word.
     - medium
     - A four-word write buffer shared by the banks, replay reads on cycles
       of one parity only, and an assertion on overflow.
     - run ``bank_burst``, write-buffer assertion
   * - R4
     - A compute reset in mid-window leaves the sender with 77 credits for 72
       slots, and windows cut short never return their credit, so the link
       stops after 72 such errors.
     - high
     - ``rst_n`` clears the sender's credits and partial window. Ingress
       discards beats until a header, drops a window that finds its bank
       full, returns the credit of a window cut short and counts each case.
     - runs ``link_errors`` and ``compute_reset``
   * - R5
     - An all-dark window divides zero by zero in the centroid, gives
       ``mu + g = 0`` at every pixel and zero pivots, so NaN reaches the
       clamp and the fixed-point conversion.
     - high
     - ``mu + g`` floored at one LSB, a zero sum takes the window centre, a
       pivot below ``2^-20`` of its diagonal is singular (step zero, bound
       at the largest FP32 value, flag), a value that is not finite keeps
       the previous one, operands saturate with a flag, and bad settings are
       refused at apply.
     - run ``degenerate``, model tests of each limit case
   * - R6
     - Step limits changed with twelve windows in flight are taken at each
       tile's next pass boundary, so one fit mixes two settings and the
       result depends on a synchronizer.
     - medium
     - A tile copies its settings only with no window in flight. The host
       pauses the feeder, waits for idle, applies and resumes.
     - run ``apply``
   * - R7
     - A compute reset between the copy and the ring's sample of the
       acknowledge copies the still-high request again, and a ring reset at
       the edge of the copy tears it.
     - medium
     - Hold registers loaded only by the handshake and cleared by neither
       reset. A request still high after a compute reset is acknowledged
       without a copy and ``defaults`` reports it.
     - run ``apply_reset`` (each reset in each phase), tile unit test
   * - R8
     - A tile of 650 x 1,270 um at 68% needs 17.8 um2 a cell, while its
       scan flops alone take 63.5 um2 each.
     - high
     - The tile outline is derived from its synthesized cell area at 68%.
     - run 003: the tile's outline is sized from its cells, 66.4% full
   * - R9
     - SRAM input hold of up to 0.92 ns at the slow corner against a scan
       flop's 0.38 ns clock-to-output needs about 544 delay cells, 4.2% of
       the top's cell area.
     - medium
     - The SRAM clock pins run at least 0.7 ns ahead of the feeder's
       registers at the slow corner, and read-register hold is checked at
       the fast corner.
     - run 003: the SRAM clocks lead by 1.67 ns (slow) and 0.56 ns (fast),
       hold buffers are 0.54% of the top's cell area, hold slack +0.115 ns
   * - R10
     - The die less the tiles is 2.02 mm2, of which the SRAMs and the top's
       cells fill 49.8%, not 62%.
     - medium
     - The top's utilization counts its cells and SRAMs over the west and
       east regions only.
     - floorplan check script; still open at 42%, because the tile grew
       3.8 times and the die is held near 3:1
   * - R11
     - Eight rows of macros with 80 um channels need 1,270 um, the whole old
       die height.
     - medium
     - Two columns of four facing pairs (R0 over MX) with 80 um channels in
       the taller outline of R8.
     - run 003: the top routes with no router or DRC marker
   * - S1
     - With most-free bank choice, after a burst the banks tie and the last
       window of frame f and the first of frame f+1 go to tiles whose slots
       free 2,500 cycles apart, so frame f+1's results leave first.
     - high
     - Strict bank rotation and dispatch in arrival order. Results leave in
       arrival order, which the interface states.
     - run ``workload`` (checks arrival order)
   * - S2
     - One operand scale sized for the largest ``N`` rounds ``dmu/dN`` to
       zero in 40 of 49 pixels, so the Fisher sum of ``N`` is 22% low.
     - high
     - The engines take ``dmu/dlnN = N Ex Ey``, which scales like the other
       partials, under a scale from the start estimate. The weight is a
       normalized reciprocal per pixel, and the sums take each addend at a
       fixed unit.
     - model test of the bounds against a double-precision Fisher matrix
   * - S3
     - If the sender's credit counter leaves reset one cycle after the
       feeder, the first credit is lost, and in the worst case all 72 are.
     - high
     - The first credit follows the compute reset's release by 32 cycles,
       and the integration notes require the sender's counter to run by
       then.
     - run ``credit_release`` (sender released at the latest permitted
       cycle)
   * - S4
     - An apply to tile 3 followed at once by clearing ``pause`` lets a
       window reach tile 3 before the apply, which then waits for ever under
       sustained traffic.
     - medium
     - Each tile reports ``busy`` and ``done``. The host clears ``pause``
       only when every tile reports its apply finished.
     - run ``apply`` (back-to-back apply and resume flits)
   * - F1
     - The rows in a 44 um pin channel are cut off by the macros on both
       sides and reach the grid only through TopMetal1 straps above them.
       At a 75.6 um pitch no strap offset puts both supplies into both
       channels, so one rail of each channel floats.
     - high
     - TopMetal1 at a 25.2 um pitch, so every channel holds a strap of each
       supply (specification, Power grid).
     - run 004, sign-off ``grid`` at the top
   * - F2
     - Turned, ``VDD!`` covers only the 38.8 um next to the pin edge (but for
       four full-width pins) and ``VDDARRAY!`` the 73.3 um beyond it. At a
       75.6 um pitch some offsets leave a bank's ``VDDARRAY!`` without a
       strap.
     - high
     - The 25.2 um pitch crosses both bands of every macro. The three pin
       names are joined to the supplies by name.
     - run 004, sign-off ``grid`` and ``lvs`` at the top
   * - F3
     - The west region's width was stated as 797 - 86.4 = 708 um.
     - medium
     - The derivation gives the sum and the resulting 62.4%.
     - run 004, own ``utilization`` check
   * - F4
     - R90 and R270 put pin n at heights x and 416.64 - x, so write bit n
       lands 410 um apart in the two banks of a channel.
     - medium
     - The odd banks are mirrored and turned (MXR90), which puts every pin
       at one height in all four banks.
     - run 004, floorplan check of the orientations
   * - F5
     - The read data of the farthest bank run 449 um, not about 410, and
       that wire exceeds the 64 fF that a macro output may drive.
     - medium
     - The figure is corrected and the outputs are buffered by the flow.
     - run 004, sign-off ``electrical`` and ``slack`` at the top
   * - F6
     - A 0.8 ns early memory clock does not cover the macros' 1.0 ns input
       hold time at the slow corner.
     - medium
     - The slow bound is 1.2 ns. The fast bound of 0.5 ns binds and gives
       1.65 ns at the slow corner.
     - run 004, sign-off ``slack`` (hold at both corners)
   * - F7
     - The RTL freeze section still gave the old outlines, which break both
       die goals.
     - medium
     - The section gives the new outlines.
     - sign-off ``goals`` at both levels
   * - F8
     - No halo is stated, and a 4.2 um gap between macros could hold a row
       whose cells have no way out.
     - low
     - A 2 um halo, which leaves no row in the 4.2 um and 4.8 um gaps.
     - run 004, floorplan check (no cell on a macro)
   * - F9
     - Metal5 over a macro is not free: the via stacks on its supply pins
       take about 60% of its tracks.
     - low
     - The budget is given: about 345 tracks a slice against about 175
       wanted.
     - run 004, global route with no overflow
   * - F10
     - The signal layers of the top were not stated.
     - low
     - The tile routes on Metal2 to Metal4 and the top on Metal2 to Metal5.
     - floorplan check (routing layers)
   * - F11
     - 3,084 sites give run 003's cells 68.0% with no margin for more repair
       in the narrower tile.
     - low
     - None. The routed tile measures 68.2%, within the check's two points.
     - run 004, own ``utilization`` check
   * - F12
     - Every macro input is said to come from a register, but only 42 of
       43 inputs have one.
     - low
     - ``A_REN`` is the inverse of the registered ``A_WEN``, which the
       specification now says.
     - run ``workload`` (reads and writes through the macro's model)
   * - A1
     - Stage A's ``E`` and ``z`` files load all twenty sums in parallel at
       ``t0 + 134``, and the sums take the next pass's first addend at the
       next edge. A latch word opened in the cycle after the load would
       take that addend.
     - high
     - The 48-bit words of ``E`` and ``z`` stay flops. A write register
       for them would cost as much as the flops.
     - run ``workload`` (every pass of three occupied slots)
   * - A2
     - The edge tables are shift registers. As latch words opened
       together, every word would take the write register's value in one
       write.
     - high
     - The tables are written by address, one word a value, before they
       become latch words.
     - unit test ``tb_pixel_path``, run ``workload``
   * - A3
     - The plan's own total misses the area target, and the corrections of
       A1 and A4 widen the gap.
     - high
     - The budget is redone (about 1,850,000 um2), and the miss is stated
       in the plan and, if it stands, in the pending list.
     - run 007 (sign-off's ``cell_area_um2``)
   * - A4
     - One write register a stage loses a write: stage A writes ``L`` and
       ``E`` in one cycle (program A steps 27 to 36), stage B ``z`` from
       the multiplier and the adder (program B step 11).
     - high
     - Each producer has a write register of its own, and a word's source
       select is registered.
     - unit tests ``tb_solver_pass`` and ``tb_solver_fit``
   * - A5
     - A ring reset in the half cycle in which the held copy is open
       clears it with the ring registers while the request still rises, so
       the defaults would be applied as a written set. The held ``apply``
       bit taken from the ring's write data without a write register would
       read the next flit.
     - medium
     - The request rises one ring cycle after the held copy is loaded, so
       the reset drops it too, and the ``apply`` bit stays a flop.
     - runs ``apply_reset`` and ``ring_reset``
   * - A6
     - The timing case quoted the stores' own slack. The latch adds a full
       D to Q delay (0.39 to 0.44 ns), and the readers have 0.51 ns (stage
       B's operand) and 0.59 ns (start estimate).
     - medium
     - The risk names the readers' slack, and the layout's repair and
       sign-off's slack check decide.
     - run 007, ``slack``
   * - A7
     - About 6,600 state bits leave the chains, with every gate open in
       shift mode. The settings' crossing entry no longer holds in shift
       mode.
     - medium
     - The test of the arrays by two capture cycles is stated. Sign-off
       searches no crossing in shift mode, which only shifts the chains, so
       the crossing needs no shift-mode entry.
     - run 007, ``crossings``, ``make check-scan``
   * - A8
     - The assertion on ``table_ready`` does not see a write into the
       table that the engines read.
     - medium
     - A second assertion fails on such a write.
     - run ``workload``, unit test ``tb_pixel_path``
   * - A9
     - Sign-off compares the netlist with the new RTL only, so bit-
       exactness with release 1.1 needs a proof of its own.
     - medium
     - ``tools/equiv_release.sh`` compares a module of the working RTL
       with release 1.1's from reset. Where it gives no answer, the
       specification says so beside the unit.
     - ``make equiv-release``
   * - A10
     - The latch's simulation model cannot go into the locked testbench
       folder, and an ``always_latch`` model gives a flop the new value at
       the latch's opening edge.
     - low
     - Sign-off models the kit's cell itself. The project's simulations
       take ``tests/models/sg13g2_dlhrq_1.sv``, written with non-blocking
       assignment.
     - sign-off ``bench`` and ``gatesim``, ``tests/run_bench.sh``
   * - A11
     - Mutants whose effect passes through a latch array are less often
       proved harmless, so the mutation score can fall.
     - low
     - None in the design. Survivors get better tests or unit proofs.
     - sign-off ``mutants``
   * - E1
     - The tree builder's placement pass moved 1,679 of the tile's 1,680
       spare cells, by a median 96 um, so a cluster such as
       ``spare_r11_c07`` ended with its flops 240 um apart and points of
       the core 267 um from the nearest tie-low, against the planned
       158 um. Being dont_touch does not stop a cell from moving.
     - high
     - The hook after detailed placement fixes every spare cell where it
       was legalized (``flow/common/spares_fixed.tcl``).
     - run 008: spare cells a median 16.5 um and at most 58 um from their
       cluster's origin in the final layout, within the 65 um row
   * - E2
     - The floorplan check counts every cell with a scan input as a chain
       flop, so the 224 spare flops of a tile fail it as flops on no
       chain.
     - high
     - ``scripts/check_floorplan.py`` leaves the spare flops out of the
       chains and fails one whose scan enable is not on its cluster's
       tie-low net.
     - ``make check-floorplan``
   * - E3
     - Sign-off takes a configuration's name from its file, so
       ``mle_tile_eco`` would find no pending row of the base and fail on
       the mutants row that the base lists.
     - medium
     - Both ECO configurations set the base's names, ``mle_tile`` and
       ``mle_top``.
     - the ECO's whole runs
   * - E4
     - Every spare flop hangs on ``clk``, but the tile's register file
       runs on ``ring_clk``. A new status bit would need a ring flop,
       and a metal change cannot move a flop to another clock tree.
     - medium
     - The clusters in the settings' region (6 in the tile) clock their
       flops from ``ring_clk``. The top's spare flops stay on ``clk``,
       and the specification says so.
     - run 008, placement log
   * - E5
     - The ECO's configuration left out the base's area and power goals
       and three of its four snapshot runs, so it judged less than the
       base.
     - low
     - The tile's ECO configuration carries the goals and runs the
       patched snapshot bench with the base's plusargs and seeds 9 and
       3099.
     - the ECO's whole run
   * - E6
     - The plan gave Metal1 a wrong reason, said that every net that
       loses a pin is routed again, and had a spare flop linked into a
       chain by one ``SCD`` move, where it takes two and a new chain list.
     - low
     - The specification's text corrected. No change so far uses a flop.
     - specification, Spare cells and Engineering change orders
   * - E7
     - In the rebuilt base the pin that the change frees
       (``remap32422/A``) lies under the Metal2 wire of ``flags[1]``,
       which runs on to other pins, so the trimmed net shuts it in and the
       router finds no access point (DRT-0073).
     - medium
     - A net whose Metal2 wire runs over a freed pin is routed again on
       Metal2 and Metal3 with every other net held. It loses its one
       Metal4 wire and two Via3, so Metal4 and Via3 join the masks that
       change, and the power grid's masks stay held.
     - sign-off ``frozen`` on the ECO's layout
