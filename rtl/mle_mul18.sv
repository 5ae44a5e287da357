module mle_mul18 #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int LOW_WIDTH = B_WIDTH / 2
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic signed [WIDTH-1:0]              low_wide;
  logic signed [WIDTH-1:0]              high_wide;

  // first stage: products with the low and high halves of b
  always_ff @(posedge clk) begin
    low_product <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // second stage: the owner registers the sum after its own rounding
  assign low_wide = WIDTH'(low_product);
  assign high_wide = WIDTH'(high_product);
  assign product = (high_wide <<< LOW_WIDTH) + low_wide;

endmodule
