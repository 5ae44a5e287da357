[[mode]]
name = "func"
sdc = ["constraints/mle_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mle_top_shift.sdc"]

# scan chains, budgeted like the link and the results
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_ring_in"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_ring_out"]
output_ns = [0.0, 16.0]

# link and results in shift mode, with the functional budgets
[[timing.port]]
name = ["win_*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

# macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "mle_tile"
lef = "$tile/mle_tile.lef"
gds = "$tile/mle_tile.gds"
lib = { slow = "$tile/mle_tile_slow.lib", typical = "$tile/mle_tile_typ.lib", fast = "$tile/mle_tile_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0, "u_tile_*/scan_ring_in" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the chains are stitched by location after global placement, through the feeder and the collector into the tiles' scan pins, which the tile reads only in shift mode; the RTL passes the tiles' scan outputs through"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile_*"]
reason = "each tile takes the raw resets at its pins and releases them through mle_reset_sync of its own, which the tile's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through mle_reset_sync in their own domain, once in the top and once in each tile"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports straight to the registers, so that scan controls the reset"

# feeder and collector registers
[[crossing]]
scheme = "synchroniser"
from = ["u_feeder_regs.u_handshake_ring.req", "u_feeder_regs.u_handshake_compute.ack", "u_collector_regs.u_handshake_ring.req", "u_collector_regs.u_handshake_compute.ack"]
reason = "request and acknowledge of the snapshot refresh handshakes, each through a two-stage mle_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_feeder_regs.pause_bit", "u_feeder_regs.idle_flag", "u_feeder_regs.empty_flag"]
reason = "levels between the ring registers and the dispatcher, each through a two-stage mle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_feeder_regs.snap_*", "u_collector_regs.snap_*"]
reason = "snapshots of the link and result counters, loaded only in the cycle in which the acknowledge of a request seen after the compute reset rises, never by a stale acknowledge, so they stand still from the acknowledge until the request falls, and taken when the synchronized acknowledge rises"

