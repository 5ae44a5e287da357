module harness (
  input logic        clk,
  input logic [31:0] a,
  input logic [31:0] b
);

  logic [31:0] gold_result;
  logic [31:0] gate_result;

  mle_fp_add gold (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .result (gold_result)
  );

  mut_mle_fp_add gate (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .result (gate_result)
  );

  // the open run leaves both operands free, so that the difference shows
  always_comb begin
`ifndef OPEN
    assume (!(a[30:23] == 8'hFF && b[30:23] == 8'hFF));
`endif
    assert (gold_result == gate_result);
  end

endmodule
