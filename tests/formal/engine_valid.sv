module harness (
  input logic                   clk,
  input logic                   issue,
  input logic                   issue_valid,
  input logic                   issue_first,
  input logic [1:0]             issue_slot,
  input logic [5:0]             issue_pixel,
  input logic [2:0]             issue_column,
  input logic [2:0]             issue_row,
  input logic [31:0]            pixel_data,
  input logic [53:0]            table_column,
  input logic [53:0]            table_row,
  input logic [50:0]            operand_nq,
  input logic [59:0]            operand_bq,
  input logic [8:0]             operand_kn
);

  // reset in the first cycle, every input free after it
  logic first = 1'b1;
  logic rst_n;

  assign rst_n = !first;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  localparam int OUT_BITS = 1 + 2 + 3 + 3 + 1 + 6 + 20 + 20 * 48 + 4;

  logic [OUT_BITS-1:0] gold_out;
  logic [OUT_BITS-1:0] gate_out;

  mle_pixel_engine gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue             (issue),
    .issue_valid       (issue_valid),
    .issue_first       (issue_first),
    .issue_slot        (issue_slot),
    .issue_pixel       (issue_pixel),
    .issue_column      (issue_column),
    .issue_row         (issue_row),
    .pixel_data        (pixel_data),
    .table_column      (table_column),
    .table_row         (table_row),
    .operand_nq        (operand_nq),
    .operand_bq        (operand_bq),
    .operand_kn        (operand_kn),
    .late_table_read   (gold_out[0]),
    .late_table_slot   (gold_out[2:1]),
    .late_table_column (gold_out[5:3]),
    .late_table_row    (gold_out[8:6]),
    .late_pixel_read   (gold_out[9]),
    .late_pixel_index  (gold_out[15:10]),
    .addend_strobe     (gold_out[16 +: 20]),
    .addend            (gold_out[16 + 20 +: 20 * 48]),
    .addend_valid      (gold_out[OUT_BITS-4]),
    .addend_first      (gold_out[OUT_BITS-3]),
    .pixel_done        (gold_out[OUT_BITS-2]),
    .pixel_saturated   (gold_out[OUT_BITS-1])
  );

  mut_mle_pixel_engine gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue             (issue),
    .issue_valid       (issue_valid),
    .issue_first       (issue_first),
    .issue_slot        (issue_slot),
    .issue_pixel       (issue_pixel),
    .issue_column      (issue_column),
    .issue_row         (issue_row),
    .pixel_data        (pixel_data),
    .table_column      (table_column),
    .table_row         (table_row),
    .operand_nq        (operand_nq),
    .operand_bq        (operand_bq),
    .operand_kn        (operand_kn),
    .late_table_read   (gate_out[0]),
    .late_table_slot   (gate_out[2:1]),
    .late_table_column (gate_out[5:3]),
    .late_table_row    (gate_out[8:6]),
    .late_pixel_read   (gate_out[9]),
    .late_pixel_index  (gate_out[15:10]),
    .addend_strobe     (gate_out[16 +: 20]),
    .addend            (gate_out[16 + 20 +: 20 * 48]),
    .addend_valid      (gate_out[OUT_BITS-4]),
    .addend_first      (gate_out[OUT_BITS-3]),
    .pixel_done        (gate_out[OUT_BITS-2]),
    .pixel_saturated   (gate_out[OUT_BITS-1])
  );

  always_comb begin
    assert (gold_out == gate_out);
  end

endmodule
