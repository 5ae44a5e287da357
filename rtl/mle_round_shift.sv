module mle_round_shift #(
  parameter int WIDTH = 41,
  parameter int AMOUNT_WIDTH = 6
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic [AMOUNT_WIDTH-1:0] amount,
  output logic signed [WIDTH-1:0] result
);

  logic signed [WIDTH:0] halves;
  logic [WIDTH-1:0]      below_half;
  logic                  sticky;
  logic                  round_up;

  // shift with one extra place for the half bit, then round half to even
  assign halves = $signed({value, 1'b0}) >>> amount;
  assign below_half = value & ((WIDTH'(1) << amount) - 1'b1) & ~(WIDTH'(1) << (amount - 1'b1));
  assign sticky = below_half != '0;
  assign round_up = halves[0] && (sticky || halves[1]);
  assign result = WIDTH'(halves >>> 1) + WIDTH'(round_up);

endmodule
