include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

design = "designs/mle_tile.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mle_tile/eco"

[files]
synth = "build/synth/mle_tile/mle_tile.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# the kit's extra rules run on one core, so they run alone on the final GDS
# by mle_tile_extra_rules.toml; every run here checks the main rules, as a
# release does
[decks]
extra_rules = false

# area and power of the recovered tile: three quarters of run 006's cell area
# and four fifths of its power at the workload
[[goal]]
figure = "cell_area_um2"
max = 1677000

[[goal]]
figure = "power_mw"
max = 134

# the tile alone, with refreshes timed just before fits leave it, so that a
# snapshot retaken after the acknowledge shows in fits_done; seed 9 holds a
# fit flagged saturated and clamped, seed 3099 one flagged saturated alone,
# and the three runs of 24 windows time 69 refreshes next to a fit
[[extra_bench]]
top = "mle_snapshot_tb"
files = ["tb/sg13g2_slgcp_1.sv", "tests/snapshot/mle_snapshot_tb.sv"]
plusargs = ["+seed=1", "+seed=9", "+seed=3099", "+seed=2 +windows=24", "+seed=3 +windows=24", "+seed=5 +windows=24"]

# the thirteenth of the top bench's runs, since the design holds twelve: the
# sustained case under random result pauses, scratch writes, setting reads and
# counter refreshes. It reaches no line or branch of the RTL that the twelve
# leave out (run 009's coverage), and it runs with the others in make bench.
[[extra_bench]]
top = "mle_tb"
files = ["rtl/mle_bank.sv", "rtl/mle_collector.sv", "rtl/mle_dispatch.sv", "rtl/mle_feeder_regs.sv",
  "rtl/mle_ingress.sv", "rtl/mle_sram.sv", "rtl/mle_top.sv", "rtl/mle_top_collector_regs.sv", "tb/mle_tb_pkg.sv",
  "tb/sg13g2_slgcp_1.sv", "tb/mle_tb.sv"]
plusargs = ["+test=traffic +seed=17"]
