module harness (
  input logic         clk,
  input logic [511:0] settings,
  input logic         sums_valid,
  input logic [1:0]   sums_slot,
  input logic [3:0]   sums_pass,
  input logic [959:0] sums,
  input logic         sums_saturated,
  input logic [31:0]  start_s0,
  input logic [31:0]  start_sx,
  input logic [31:0]  start_sy,
  input logic [15:0]  start_b0q,
  input logic [4:0]   start_kn,
  input logic [159:0] result_params,
  input logic [159:0] result_bounds,
  input logic [3:0]   result_flags,
  input logic [191:0] headers,
  input logic         active
);

  // reset in the first cycle, every input free after it
  logic first = 1'b1;
  logic rst_n;

  assign rst_n = !first;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic       result_valid;
  logic [1:0] result_slot;
  logic       solver_clk;

  // the solver's clock gate, opened and closed at will
  mle_clock_gate u_solver_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (1'b0),
    .gclk    (solver_clk)
  );

  // one solver for both formatters; its results are free values, because
  // the mutation changes only which slot the formatter takes
  mle_solver u_solver (
    .clk            (solver_clk),
    .rst_n          (rst_n),
    .settings       (settings),
    .sums_valid     (sums_valid),
    .sums_slot      (sums_slot),
    .sums_pass      (sums_pass),
    .sums           (sums),
    .sums_saturated (sums_saturated),
    .start_s0       (start_s0),
    .start_sx       (start_sx),
    .start_sy       (start_sy),
    .start_b0q      (start_b0q),
    .start_kn       (start_kn),
    .operand_valid  (),
    .operand_slot   (),
    .operand_nq     (),
    .operand_bq     (),
    .operand_kn     (),
    .edge_valid     (),
    .edge_slot      (),
    .edge_xf        (),
    .edge_yf        (),
    .edge_wf        (),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_params  (),
    .result_bounds  (),
    .result_flags   ()
  );

  logic        gold_valid, gate_valid;
  logic        gold_first, gate_first;
  logic [63:0] gold_data, gate_data;
  logic        gold_sent, gate_sent;
  logic [1:0]  gold_slot, gate_slot;
  logic        gold_flagged, gate_flagged;

  mle_formatter gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_params (result_params),
    .result_bounds (result_bounds),
    .result_flags  (result_flags),
    .headers       (headers),
    .word_valid    (gold_valid),
    .word_first    (gold_first),
    .word_data     (gold_data),
    .fit_sent      (gold_sent),
    .fit_slot      (gold_slot),
    .fit_flagged   (gold_flagged)
  );

  mut_mle_formatter gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_params (result_params),
    .result_bounds (result_bounds),
    .result_flags  (result_flags),
    .headers       (headers),
    .word_valid    (gate_valid),
    .word_first    (gate_first),
    .word_data     (gate_data),
    .fit_sent      (gate_sent),
    .fit_slot      (gate_slot),
    .fit_flagged   (gate_flagged)
  );

  // the tile takes a word only with word_valid and the slot only with fit_sent
  always_comb begin
    assert (gold_valid == gate_valid && gold_first == gate_first && gold_sent == gate_sent);
    assert (gold_flagged == gate_flagged);
    assert (!gold_valid || gold_data == gate_data);
    assert (!gold_sent || gold_slot == gate_slot);
  end

endmodule
