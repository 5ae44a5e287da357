kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# compute clock as the scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# window link and credits, west edge
[[timing.port]]
name = ["win_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# results, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

# configuration ring
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput and fit latency
[[goal]]
figure = "bench_cycles_per_fit"
max = 275

[[goal]]
figure = "bench_max_fit_latency_cycles"
max = 3300

[[goal]]
figure = "bench_max_fit_latency_spread_cycles"
max = 0

# outline at the specification's 62% utilization of the west and east regions,
# with the tiles at 68%
[[goal]]
figure = "die_area_um2"
max = 15510000
