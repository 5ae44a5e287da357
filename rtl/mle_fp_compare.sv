module mle_fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        greater
);

  logic zero_a;
  logic zero_b;
  logic nan_a;
  logic nan_b;

  // Denormals count as zeros of their sign, and the two zeros are equal. The
  // magnitudes are compared as they stand, because a denormal already lies
  // below every normal number and the case of two zeros is decided apart.
  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);

  always_comb begin
    if (nan_a || nan_b || (zero_a && zero_b)) begin
      greater = 1'b0;
    end else begin
      case ({a[31], b[31]})
        2'b00: greater = a[30:0] > b[30:0];
        2'b01: greater = 1'b1;
        2'b10: greater = 1'b0;
        default: greater = a[30:0] < b[30:0];
      endcase
    end
  end

endmodule
