module mle_fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        greater
);

  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] mag_a;
  logic [30:0] mag_b;

  // denormals count as zeros of their sign, and the two zeros are equal
  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign mag_a = zero_a ? 31'd0 : a[30:0];
  assign mag_b = zero_b ? 31'd0 : b[30:0];

  always_comb begin
    if (nan_a || nan_b || (zero_a && zero_b)) begin
      greater = 1'b0;
    end else begin
      case ({a[31], b[31]})
        2'b00: greater = mag_a > mag_b;
        2'b01: greater = 1'b1;
        2'b10: greater = 1'b0;
        default: greater = mag_a < mag_b;
      endcase
    end
  end

endmodule
