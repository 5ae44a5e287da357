[[mode]]
name = "func"
sdc = ["constraints/mle_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mle_tile_shift.sdc"]

# the top's SRAM, which the testbench around the tile simulates from the kit's model
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# bus hops across the tile, split as the constraints derive them
[[timing.port]]
name = ["wb_in_*", "rb_in_*", "scan_in*"]
input_ns = [0.2, 4.95]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["wb_out_*", "rb_out_*", "scan_out*"]
output_ns = [-0.15, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

# configuration ring
[[timing.port]]
name = ["ring_in*", "scan_ring_in"]
input_ns = [0.2, 24.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_out*", "scan_ring_out"]
output_ns = [-0.15, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties the scan outputs low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through mle_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports straight to the registers, so that scan controls the reset"

# apply handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.request", "u_settings.u_handshake_compute.ack"]
reason = "request and acknowledge of the four-phase apply handshake, each through a two-stage mle_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.using_defaults", "u_settings.u_handshake_compute.stale"]
reason = "the defaults flag and the stale flag, levels each through a two-stage mle_sync; the ring register takes the defaults flag as the handshake ends, and the stale flag, which rises at the compute reset and holds until the request falls, reaches the ring side before a stale acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_settings.g_hold_word*.u_latch.g_bit*", "u_settings.hold_apply"]
reason = "held settings, loaded only while the request is low and copied when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_settings.snapshot_*"]
reason = "snapshots, loaded only in the cycle in which the acknowledge of a request seen after the compute reset rises, never by a stale acknowledge, so they stand still from the acknowledge until the request falls, and taken when the synchronized acknowledge rises"

# the select shifts down a place per tile, so its top bit leaves the tile low
[[allow]]
what = "constant_output"
names = ["wb_out_sel[3]"]
reason = "the window-bus select is shifted down one place through the tile, and the top bit is the zero shifted in"


# latch stores
[[allow]]
what = "latch"
names = ["*.u_latch.g_bit*"]
reason = "the stores are latch arrays: each word opens through its own clock gate in the cycle after its write and takes a value that stands still through that half cycle"
