module mle_fp_from_int (
  input  logic        clk,
  input  logic [47:0] value,
  input  logic [8:0]  scale,
  output logic [31:0] result
);

  logic [47:0] magnitude;
  logic [5:0]  leading;

  logic [47:0] s1_normal;
  logic [5:0]  s1_leading;
  logic        s1_zero;
  logic        s1_sign;
  logic [8:0]  s1_scale;

  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic        up;
  logic [24:0] rounded;
  logic [10:0] exp_final;
  logic [31:0] packed_value;

  // magnitude and normalize
  assign magnitude = value[47] ? 48'd0 - value : value;

  always_comb begin
    leading = 6'd48;
    for (int i = 0; i < 48; i++) begin
      if (magnitude[i]) begin
        leading = 6'(47 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_normal <= magnitude << leading;
    s1_leading <= leading;
    s1_zero <= value == 48'd0;
    s1_sign <= value[47];
    s1_scale <= scale;
  end

  // round; the biased exponent is 47 - leading + scale + 127
  assign mant = s1_normal[47:24];
  assign guard = s1_normal[23];
  assign sticky = s1_normal[22:0] != 23'd0;
  assign up = guard & (sticky | mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, up};
  assign exp_final = 11'd174 - {5'd0, s1_leading} + {{2{s1_scale[8]}}, s1_scale} + {10'd0, rounded[24]};

  always_comb begin
    if (s1_zero) begin
      packed_value = 32'd0;
    end else if (!exp_final[10] && exp_final >= 11'd255) begin
      packed_value = {s1_sign, 8'hFF, 23'd0};
    end else if (exp_final[10] || exp_final == 11'd0) begin
      packed_value = {s1_sign, 31'd0};
    end else begin
      packed_value = {s1_sign, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
