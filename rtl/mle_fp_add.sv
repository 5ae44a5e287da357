module mle_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic        zero_a;
  logic        zero_b;
  logic        top_a;
  logic        top_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] mag_a;
  logic [30:0] mag_b;
  logic        a_larger;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  distance_ab;
  logic [7:0]  distance_ba;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;

  logic [23:0] s1_larger;
  logic [23:0] s1_smaller;
  logic [4:0]  s1_shift;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_special;
  logic [31:0] s1_special_value;

  logic [50:0] aligned;
  logic [26:0] operand_larger;
  logic [26:0] operand_smaller;

  logic [27:0] s2_sum;
  logic [7:0]  s2_exp;
  logic        s2_sign;
  logic        s2_special;
  logic [31:0] s2_special_value;

  logic [4:0]  leading;
  logic [26:0] normal;
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_norm;
  logic        up;
  logic [24:0] rounded;
  logic [9:0]  exp_final;
  logic [31:0] packed_value;

  // decode, order by magnitude
  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign top_a = a[30:23] == 8'hFF;
  assign top_b = b[30:23] == 8'hFF;
  assign nan_a = top_a & (a[22:0] != 23'd0);
  assign nan_b = top_b & (b[22:0] != 23'd0);
  assign mag_a = zero_a ? 31'd0 : a[30:0];
  assign mag_b = zero_b ? 31'd0 : b[30:0];
  assign larger = a_larger ? mag_a : mag_b;
  assign smaller = a_larger ? mag_b : mag_a;

  // The order is taken from the words as they stand. It differs from the
  // order of the flushed magnitudes only for two zeros, whose sum is special.
  // Both exponent distances are formed beside the comparison.
  assign a_larger = a[30:0] >= b[30:0];
  assign distance_ab = a[30:23] - b[30:23];
  assign distance_ba = b[30:23] - a[30:23];
  assign shift_ab = (distance_ab > 8'd27) ? 5'd27 : distance_ab[4:0];
  assign shift_ba = (distance_ba > 8'd27) ? 5'd27 : distance_ba[4:0];

  always_ff @(posedge clk) begin
    s1_larger <= {larger[30:23] != 8'd0, larger[22:0]};
    s1_smaller <= {smaller[30:23] != 8'd0, smaller[22:0]};
    s1_shift <= a_larger ? shift_ab : shift_ba;
    s1_exp <= larger[30:23];
    s1_sign <= a_larger ? a[31] : b[31];
    s1_subtract <= a[31] ^ b[31];
  end

  // nan, infinity and the sum of two zeros
  always_ff @(posedge clk) begin
    s1_special <= 1'b1;
    if (nan_a || nan_b || (top_a && top_b && (a[31] != b[31]))) begin
      s1_special_value <= 32'h7FC00000;
    end else if (top_a) begin
      s1_special_value <= {a[31], 8'hFF, 23'd0};
    end else if (top_b) begin
      s1_special_value <= {b[31], 8'hFF, 23'd0};
    end else if (zero_a && zero_b) begin
      s1_special_value <= {a[31] & b[31], 31'd0};
    end else begin
      s1_special <= 1'b0;
      s1_special_value <= 32'd0;
    end
  end

  // align with guard, round and sticky, then add
  assign aligned = {s1_smaller, 27'd0} >> s1_shift;
  assign operand_larger = {s1_larger, 3'b000};
  assign operand_smaller = {aligned[50:25], aligned[24:0] != 25'd0};

  always_ff @(posedge clk) begin
    if (s1_subtract) begin
      s2_sum <= {1'b0, operand_larger} - {1'b0, operand_smaller};
    end else begin
      s2_sum <= {1'b0, operand_larger} + {1'b0, operand_smaller};
    end
    s2_exp <= s1_exp;
    s2_sign <= s1_sign;
    s2_special <= s1_special;
    s2_special_value <= s1_special_value;
  end

  // normalize and round
  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (s2_sum[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  assign normal = s2_sum[26:0] << leading;

  always_comb begin
    if (s2_sum[27]) begin
      mant = s2_sum[27:4];
      guard = s2_sum[3];
      sticky = s2_sum[2:0] != 3'd0;
      exp_norm = {2'b00, s2_exp} + 10'd1;
    end else begin
      mant = normal[26:3];
      guard = normal[2];
      sticky = normal[1:0] != 2'd0;
      exp_norm = {2'b00, s2_exp} - {5'd0, leading};
    end
  end

  assign up = guard & (sticky | mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, up};
  assign exp_final = exp_norm + {9'd0, rounded[24]};

  always_comb begin
    if (s2_special) begin
      packed_value = s2_special_value;
    end else if (s2_sum == 28'd0) begin
      packed_value = 32'd0;
    end else if (!exp_final[9] && exp_final >= 10'd255) begin
      packed_value = {s2_sign, 8'hFF, 23'd0};
    end else if (exp_final[9] || exp_final == 10'd0) begin
      packed_value = {s2_sign, 31'd0};
    end else begin
      packed_value = {s2_sign, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
