include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

# the testbench as patched for the count of fits_flagged, in a copy of the
# sources that make eco-src writes
design = "build/eco/src/designs/mle_tile.json"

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
# snapshot retaken after the acknowledge shows in fits_done, in the patched
# copy; seed 9 holds a fit flagged saturated and clamped, seed 3099 one
# flagged saturated alone, and the three runs of 24 windows time 69
# refreshes next to a fit
[[extra_bench]]
top = "mle_snapshot_tb"
files = ["build/eco/src/tb/sg13g2_slgcp_1.sv", "build/eco/src/tests/snapshot/mle_snapshot_tb.sv"]
plusargs = ["+seed=1", "+seed=9", "+seed=3099", "+seed=2 +windows=24", "+seed=3 +windows=24", "+seed=5 +windows=24"]

# the top bench's run of the case non_finite, whose vectors stand in the
# copy alone: each tile gets a fit flagged non_finite, which fits_flagged
# counts, and one flagged saturated and clamped, which it leaves out
[[extra_bench]]
top = "mle_tb"
files = ["build/eco/src/rtl/mle_bank.sv", "build/eco/src/rtl/mle_collector.sv", "build/eco/src/rtl/mle_dispatch.sv",
  "build/eco/src/rtl/mle_feeder_regs.sv", "build/eco/src/rtl/mle_ingress.sv", "build/eco/src/rtl/mle_sram.sv",
  "build/eco/src/rtl/mle_top.sv", "build/eco/src/rtl/mle_top_collector_regs.sv", "build/eco/src/tb/mle_tb_pkg.sv",
  "build/eco/src/tb/sg13g2_slgcp_1.sv", "build/eco/src/tb/mle_tb.sv"]
plusargs = ["+test=non_finite +cases=build/eco/src/tests/cases"]
