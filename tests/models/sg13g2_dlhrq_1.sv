module sg13g2_dlhrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE,
  input  logic RESET_B
);

  // non-blocking, so that a flop clocked by the edge that opens the latch
  // still takes the old value, as in the cell
  always @(D or GATE or RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (GATE) begin
      Q <= D;
    end
  end

endmodule
