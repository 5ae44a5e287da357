module mle_fp_to_fixed (
  input  logic               clk,
  input  logic [31:0]        a,
  input  logic signed [5:0]  scale,
  input  logic signed [20:0] low,
  input  logic signed [20:0] high,
  output logic signed [20:0] result,
  output logic               saturated
);

  logic        top_a;
  logic [8:0]  distance;
  logic [47:0] shifted;

  logic [22:0] s1_whole;
  logic        s1_guard;
  logic        s1_sticky;
  logic        s1_sign;
  logic        s1_huge;
  logic        s1_zero;
  logic signed [20:0] s1_low;
  logic signed [20:0] s1_high;

  logic [23:0] magnitude;
  logic signed [24:0] signed_value;

  // the value is m * 2^(e - 150 + scale); shift m right by 150 - e - scale
  assign top_a = a[30:23] == 8'hFF;
  assign distance = 9'd150 - {1'b0, a[30:23]} - {{3{scale[5]}}, scale};
  assign shifted = {1'b1, a[22:0], 24'd0} >> distance[4:0];

  always_ff @(posedge clk) begin
    s1_whole <= shifted[46:24];
    s1_guard <= shifted[23];
    s1_sticky <= shifted[22:0] != 23'd0;
    s1_sign <= a[31];
    s1_huge <= top_a ? (a[22:0] == 23'd0) : (distance[8] || distance == 9'd0);
    s1_zero <= (a[30:23] == 8'd0) || (top_a && a[22:0] != 23'd0) || (!distance[8] && distance > 9'd25);
    s1_low <= low;
    s1_high <= high;
  end

  // round half to even and saturate
  assign magnitude = {1'b0, s1_whole} + {23'd0, s1_guard & (s1_sticky | s1_whole[0])};
  assign signed_value = s1_sign ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  always_ff @(posedge clk) begin
    if (s1_zero) begin
      result <= (21'sd0 < s1_low) ? s1_low : ((21'sd0 > s1_high) ? s1_high : 21'sd0);
      saturated <= (21'sd0 < s1_low) || (21'sd0 > s1_high);
    end else if (s1_huge) begin
      result <= s1_sign ? s1_low : s1_high;
      saturated <= 1'b1;
    end else if (signed_value < 25'(s1_low)) begin
      result <= s1_low;
      saturated <= 1'b1;
    end else if (signed_value > 25'(s1_high)) begin
      result <= s1_high;
      saturated <= 1'b1;
    end else begin
      result <= signed_value[20:0];
      saturated <= 1'b0;
    end
  end

endmodule
