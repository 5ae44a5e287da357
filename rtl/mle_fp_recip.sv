module mle_fp_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] a,
  output logic [31:0] result
);

  localparam int STEPS = 7;

  logic [3:0]  count;
  logic        iterate;
  logic        finish;

  logic        zero_a;
  logic        top_a;
  logic [23:0] divisor_in;

  logic [23:0] divisor;
  logic [25:0] divisor3;
  logic [26:0] divisor5;
  logic [26:0] divisor7;
  logic [26:0] multiple [8];
  logic [23:0] remainder;
  logic [20:0] quotient;
  logic        sign;
  logic [7:0]  exp_in;
  logic        exact;
  logic        special;
  logic [31:0] special_value;

  logic [27:0] shifted;
  logic [27:0] difference [8];
  logic [2:0]  digit;
  logic [20:0] quotient_up;
  logic [23:0] mant;
  logic [8:0]  exp_out;
  logic [31:0] packed_value;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd1;
    end else if (finish) begin
      count <= '0;
    end else if (count != '0) begin
      count <= count + 4'd1;
    end
  end

  assign iterate = (count != '0) && (count <= 4'(STEPS));
  assign finish = count == 4'(STEPS + 1);

  // set up the odd multiples of m; the first quotient bit of 2^48 / m is always one
  assign zero_a = a[30:23] == 8'd0;
  assign top_a = a[30:23] == 8'hFF;
  assign divisor_in = {1'b1, a[22:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= divisor_in;
      divisor3 <= {1'b0, divisor_in, 1'b0} + {2'd0, divisor_in};
      divisor5 <= {1'b0, divisor_in, 2'b00} + {3'd0, divisor_in};
      divisor7 <= {divisor_in, 3'b000} - {3'd0, divisor_in};
      remainder <= 24'd0 - divisor_in;
      quotient <= '0;
      sign <= a[31];
      exp_in <= a[30:23];
      exact <= a[22:0] == 23'd0;
      special <= zero_a | top_a;
      if (top_a && a[22:0] != 23'd0) begin
        special_value <= 32'h7FC00000;
      end else if (top_a) begin
        special_value <= {a[31], 31'd0};
      end else begin
        special_value <= {a[31], 8'hFF, 23'd0};
      end
    end else if (iterate) begin
      remainder <= difference[digit][23:0];
      quotient <= {quotient[17:0], digit};
    end
  end

  // one radix-8 digit a cycle, the largest k with 8r - k m >= 0
  assign multiple[0] = '0;
  assign multiple[1] = {3'd0, divisor};
  assign multiple[2] = {2'd0, divisor, 1'b0};
  assign multiple[3] = {1'b0, divisor3};
  assign multiple[4] = {1'd0, divisor, 2'b00};
  assign multiple[5] = divisor5;
  assign multiple[6] = {divisor3, 1'b0};
  assign multiple[7] = divisor7;
  assign shifted = {1'b0, remainder, 3'b000};

  always_comb begin
    digit = '0;
    for (int k = 0; k < 8; k++) begin
      difference[k] = shifted - {1'b0, multiple[k]};
      if (!difference[k][27]) begin
        digit = 3'(k);
      end
    end
  end

  // The last digit and the rounding share a cycle. 1/m never lies halfway,
  // so the 25th quotient bit alone rounds, and only digit 7 carries.
  assign quotient_up = quotient + 21'd1;
  assign mant = exact ? 24'h800000
              : (digit == 3'd7) ? {1'b1, quotient_up, 2'b00}
              : {1'b1, quotient, digit[2:1] + {1'b0, digit[0]}};
  assign exp_out = exact ? 9'd254 - {1'b0, exp_in} : 9'd253 - {1'b0, exp_in};

  always_comb begin
    if (special) begin
      packed_value = special_value;
    end else if (exp_out[8] || exp_out == 9'd0) begin
      packed_value = {sign, 31'd0};
    end else begin
      packed_value = {sign, exp_out[7:0], mant[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      result <= packed_value;
    end
  end

endmodule
