module mle_collector (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rb_valid,
  input  logic                         rb_first,
  input  logic [mle_pkg::RB_WIDTH-1:0] rb_data,
  output logic                         res_valid,
  output logic                         res_first,
  output logic [mle_pkg::RB_WIDTH-1:0] res_data,
  output logic [31:0]                  results_sent
);

  // The whole port register resets, so the port is low from the cycle the
  // reset is asserted until the first word after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= rb_valid;
      res_first <= rb_valid & rb_first;
      if (rb_valid) begin
        res_data <= rb_data;
      end
    end
  end

  // counted from the port register, a fit as its first word leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_sent <= '0;
    end else if (res_first) begin
      results_sent <= results_sent + 32'd1;
    end
  end

endmodule
