`timescale 1ns / 1ps

// Every control that a tile shows at its edge, and its units' strobes.
`define TILE_CONTROLS(tile) \
  `CHECK(dut.tile.wb_in_valid) \
  `CHECK(dut.tile.wb_in_head) \
  `CHECK(dut.tile.wb_in_sel) \
  `CHECK(dut.tile.wb_out_valid) \
  `CHECK(dut.tile.wb_out_head) \
  `CHECK(dut.tile.wb_out_sel) \
  `CHECK(dut.tile.rb_in_valid) \
  `CHECK(dut.tile.rb_in_first) \
  `CHECK(dut.tile.rb_out_valid) \
  `CHECK(dut.tile.rb_out_first) \
  `CHECK(dut.tile.ring_in[43]) \
  `CHECK(dut.tile.ring_in[41]) \
  `CHECK(dut.tile.ring_out[43]) \
  `CHECK(dut.tile.ring_out[41]) \
  `CHECK(dut.tile.pass_start) \
  `CHECK(dut.tile.pixel_valid) \
  `CHECK(dut.tile.sums_valid) \
  `CHECK(dut.tile.operand_valid) \
  `CHECK(dut.tile.edge_valid) \
  `CHECK(dut.tile.table_ready) \
  `CHECK(dut.tile.result_valid)

`define CHECK(signal) \
  checked++; \
  if ($isunknown(signal)) begin \
    unknown++; \
    if (!first_unknown.exists(`"signal`")) begin \
      $display("XCHECK %s is %b in cycle %0d after reset", `"signal`", signal, cycle); \
      first_unknown[`"signal`"] = cycle; \
    end \
  end

module xcheck_tb;

  localparam real CLK_HALF = 3.225;
  localparam real RING_CLK_HALF = 20.0;
  localparam int RESET_CYCLES = 10;
  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  // idle link, ring and test inputs
  logic win_valid = 1'b0;
  logic win_first = 1'b0;
  logic [63:0] win_data = '0;
  logic [43:0] ring_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_ring_in = 1'b0;

  logic win_credit;
  logic res_valid;
  logic res_first;
  logic [63:0] res_data;
  logic [43:0] ring_out;
  logic [15:0] scan_out;
  logic scan_ring_out;

  mle_top dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(RING_CLK_HALF) ring_clk = ~ring_clk;

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int first_unknown[string];

  initial begin
    // Both resets fall at time 0, so that the asynchronous resets see an edge,
    // and are released in their own domains.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // controls sampled midway through every compute cycle
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      `CHECK(win_credit)
      `CHECK(res_valid)
      `CHECK(res_first)
      `CHECK(ring_out[43])
      `CHECK(ring_out[41])
      `TILE_CONTROLS(u_tile_0)
      `TILE_CONTROLS(u_tile_1)
      `TILE_CONTROLS(u_tile_2)
      `TILE_CONTROLS(u_tile_3)
    end

    $display("XCHECK %0d controls checked over %0d cycles, %0d unknown", checked / CYCLES, CYCLES, unknown);
    $display("xcheck_unknown_controls %0d", unknown);
    if (unknown > 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
