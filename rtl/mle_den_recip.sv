module mle_den_recip (
  input  logic        clk,
  input  logic        load,
  input  logic [1:0]  first,
  input  logic [24:0] den,
  output logic [4:0]  exponent,
  output logic [16:0] weight,
  output logic [16:0] weight_next
);

  // den is taken in phase 0 (tau 4 of the engine), exponent is valid from
  // tau 6 to 9 and weight from tau 15 to 18. load is high in phase 1, and
  // both bits of first in phase 2, one for the early steps and one for the
  // late steps and the weight.

  logic [24:0] den_held;
  logic [4:0]  exponent_next;
  logic [23:0] fraction_next;
  logic [23:0] fraction;
  logic [23:0] fraction_late;
  logic [24:0] first_remainder;
  logic [24:0] remainder_early;
  logic [24:0] remainder_late;
  logic [7:0]  quotient_early;
  logic [15:0] quotient_late;
  logic [26:0] early_step;
  logic [26:0] late_step;

  function automatic logic [26:0] two_steps(input logic [24:0] remainder, input logic [23:0] divisor_fraction);
    logic [24:0] divisor;
    logic [24:0] partial;
    logic [26:0] trial;
    logic [1:0]  bits;
    divisor = {1'b1, divisor_fraction};
    partial = remainder;
    for (int i = 1; i >= 0; i--) begin
      trial = {1'b0, partial, 1'b0} - {2'b00, divisor};
      bits[i] = !trial[26];
      partial = trial[26] ? {partial[23:0], 1'b0} : 25'(trial);
    end
    return {bits, partial};
  endfunction

  always_ff @(posedge clk) begin
    den_held <= den;
  end

  // normalize so that the divisor lies in [2^24, 2^25)
  always_comb begin
    exponent_next = '0;
    for (int i = 0; i < 25; i++) begin
      if (den_held[i]) begin
        exponent_next = 5'(i);
      end
    end
    fraction_next = 24'(den_held << (5'd24 - exponent_next));
  end

  always_ff @(posedge clk) begin
    if (load) begin
      exponent <= exponent_next;
      fraction <= fraction_next;
      fraction_late <= fraction;
    end
  end

  // quotient bit 16 is always set, so eight cycles of two restoring steps
  // give bits 15 to 0 of floor(2^41 / divisor)
  assign first_remainder = 25'(26'h2000000 - {2'b01, fraction});
  assign early_step = two_steps(first[0] ? first_remainder : remainder_early, fraction);
  assign late_step = two_steps(first[1] ? remainder_early : remainder_late, fraction_late);

  always_ff @(posedge clk) begin
    remainder_early <= early_step[24:0];
    remainder_late <= late_step[24:0];
    if (first[0]) begin
      quotient_early <= {6'd0, early_step[26:25]};
    end else begin
      quotient_early <= {quotient_early[5:0], early_step[26:25]};
    end
    if (first[1]) begin
      quotient_late <= {6'd0, quotient_early, late_step[26:25]};
    end else begin
      quotient_late <= {quotient_late[13:0], late_step[26:25]};
    end
  end

  // Wm is the rounded half of 2^16 + quotient. Ties cannot occur, because
  // 2^(e+17) / den is an integer only for den = 2^e, and then it is even.
  assign weight_next = 17'h08000 + 17'((18'(quotient_late) + 18'd1) >> 1);

  always_ff @(posedge clk) begin
    if (first[1]) begin
      weight <= weight_next;
    end
  end

endmodule
