{
  "top": "mle_tile",
  "files": [
    "rtl/mle_pkg.sv",
    "rtl/mle_clock_gate.sv",
    "rtl/mle_den_recip.sv",
    "rtl/mle_edge_unit.sv",
    "rtl/mle_erf_table.sv",
    "rtl/mle_formatter.sv",
    "rtl/mle_fp_add.sv",
    "rtl/mle_fp_compare.sv",
    "rtl/mle_fp_from_int.sv",
    "rtl/mle_fp_mul.sv",
    "rtl/mle_fp_recip.sv",
    "rtl/mle_fp_to_fixed.sv",
    "rtl/mle_handshake_compute.sv",
    "rtl/mle_handshake_ring.sv",
    "rtl/mle_latch.sv",
    "rtl/mle_mul18.sv",
    "rtl/mle_pixel_engine.sv",
    "rtl/mle_pixel_path.sv",
    "rtl/mle_reset_sync.sv",
    "rtl/mle_ring_node.sv",
    "rtl/mle_round_shift.sv",
    "rtl/mle_solver.sv",
    "rtl/mle_solver_clamp.sv",
    "rtl/mle_solver_program_a.sv",
    "rtl/mle_solver_program_b.sv",
    "rtl/mle_solver_stage_a.sv",
    "rtl/mle_solver_stage_b.sv",
    "rtl/mle_start_estimate.sv",
    "rtl/mle_sync.sv",
    "rtl/mle_tile.sv",
    "rtl/mle_tile_pass.sv",
    "rtl/mle_tile_settings.sv",
    "rtl/mle_tile_validate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mle_tb",
    "files": [
      "rtl/mle_bank.sv",
      "rtl/mle_collector.sv",
      "rtl/mle_dispatch.sv",
      "rtl/mle_feeder_regs.sv",
      "rtl/mle_ingress.sv",
      "rtl/mle_sram.sv",
      "rtl/mle_top.sv",
      "rtl/mle_top_collector_regs.sv",
      "tb/mle_tb_pkg.sv",
      "tb/sg13g2_slgcp_1.sv",
      "tb/mle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=degenerate +seed=3",
      "+test=ring +seed=5",
      "+test=link_errors +seed=7",
      "+test=apply +seed=11",
      "+test=apply_reset",
      "+test=compute_reset",
      "+test=ring_reset",
      "+test=bank_burst +seed=13",
      "+test=credit_release",
      "+test=creep +seed=19",
      "+test=non_finite"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mle_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/mle_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_fit",
    "claimed": 275
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
