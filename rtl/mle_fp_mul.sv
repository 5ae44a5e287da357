module mle_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // rows left after each level of 3:2 compressors
  localparam int LEVELS = 7;
  localparam int ROWS [LEVELS + 1] = '{24, 16, 11, 8, 6, 4, 3, 2};

  logic        zero_a;
  logic        zero_b;
  logic        top_a;
  logic        top_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;

  logic [47:0] rows [LEVELS + 1][24];

  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  logic [47:0] s2_product;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  logic        high;
  logic [23:0] mant;
  logic        guard;
  logic        sticky;
  logic [9:0]  exp_norm;
  logic        up;
  logic [24:0] rounded;
  logic [9:0]  exp_final;
  logic [31:0] packed_value;

  // decode
  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign top_a = a[30:23] == 8'hFF;
  assign top_b = b[30:23] == 8'hFF;
  assign nan_a = top_a & (a[22:0] != 23'd0);
  assign nan_b = top_b & (b[22:0] != 23'd0);
  assign mant_a = {1'b1, a[22:0]};
  assign mant_b = {1'b1, b[22:0]};

  // partial products reduced to two rows
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < 24; row++) begin
        rows[level][row] = '0;
      end
    end
    for (int row = 0; row < 24; row++) begin
      rows[0][row] = mant_b[row] ? ({24'd0, mant_a} << row) : 48'd0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS[level] / 3; group++) begin
        rows[level + 1][2 * group] = rows[level][3 * group] ^ rows[level][3 * group + 1] ^ rows[level][3 * group + 2];
        rows[level + 1][2 * group + 1] = ((rows[level][3 * group] & rows[level][3 * group + 1])
                                         | (rows[level][3 * group] & rows[level][3 * group + 2])
                                         | (rows[level][3 * group + 1] & rows[level][3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < ROWS[level] % 3; rest++) begin
        rows[level + 1][2 * (ROWS[level] / 3) + rest] = rows[level][3 * (ROWS[level] / 3) + rest];
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_sum <= rows[LEVELS][0];
    s1_carry <= rows[LEVELS][1];
    s1_exp <= {2'b00, a[30:23]} + {2'b00, b[30:23]};
    s1_sign <= a[31] ^ b[31];
    s1_nan <= nan_a | nan_b | (top_a & zero_b) | (zero_a & top_b);
    s1_inf <= top_a | top_b;
    s1_zero <= zero_a | zero_b;
  end

  // product
  always_ff @(posedge clk) begin
    s2_product <= s1_sum + s1_carry;
    s2_exp <= s1_exp - 10'd126;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // normalize and round
  assign high = s2_product[47];
  assign mant = high ? s2_product[47:24] : s2_product[46:23];
  assign guard = high ? s2_product[23] : s2_product[22];
  assign sticky = high ? (s2_product[22:0] != 23'd0) : (s2_product[21:0] != 22'd0);
  assign exp_norm = high ? s2_exp : s2_exp - 10'd1;
  assign up = guard & (sticky | mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, up};
  assign exp_final = exp_norm + {9'd0, rounded[24]};

  always_comb begin
    if (s2_nan) begin
      packed_value = 32'h7FC00000;
    end else if (s2_inf) begin
      packed_value = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      packed_value = {s2_sign, 31'd0};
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
