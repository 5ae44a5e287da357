module mle_tile_validate (
  input  logic [mle_pkg::SETTINGS*32-1:0] settings,
  output logic                            valid
);

  localparam logic [31:0] LEAST_SIGMA = 32'h3e99999a;
  localparam logic [31:0] MINUS_EIGHT = 32'hc1000000;
  localparam logic [31:0] EIGHT = 32'h41000000;

  // denormals count as zero of either sign, and -0 equals +0
  function automatic logic less(input logic [31:0] a, input logic [31:0] b);
    logic        a_zero;
    logic        b_zero;
    logic        a_negative;
    logic        b_negative;
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    a_zero = a[30:23] == 8'd0;
    b_zero = b[30:23] == 8'd0;
    a_negative = a[31] & ~a_zero;
    b_negative = b[31] & ~b_zero;
    a_magnitude = a_zero ? 31'd0 : a[30:0];
    b_magnitude = b_zero ? 31'd0 : b[30:0];
    if (a_negative != b_negative) begin
      less = a_negative;
    end else if (a_negative) begin
      less = b_magnitude < a_magnitude;
    end else begin
      less = a_magnitude < b_magnitude;
    end
  endfunction

  function automatic logic in_window(input logic [31:0] value);
    in_window = ~less(value, MINUS_EIGHT) & less(value, EIGHT);
  endfunction

  logic [31:0] value [mle_pkg::SETTINGS];
  logic        finite;
  logic        ordered;
  logic        limits;
  logic        sigma;
  logic        window;

  always_comb begin
    for (int i = 0; i < mle_pkg::SETTINGS; i++) begin
      value[i] = settings[32*i +: 32];
    end
  end

  // values
  always_comb begin
    finite = 1'b1;
    for (int i = 0; i < mle_pkg::SETTINGS; i++) begin
      if (value[i][30:23] == 8'hff) begin
        finite = 1'b0;
      end
    end
  end

  // lo against hi, and limits
  always_comb begin
    ordered = 1'b1;
    limits = 1'b1;
    for (int p = 0; p < 5; p++) begin
      if (less(value[11+p], value[6+p])) begin
        ordered = 1'b0;
      end
      if (less(value[1+p], 32'd0)) begin
        limits = 1'b0;
      end
    end
  end

  // sigma range
  assign sigma = ~less(value[10], LEAST_SIGMA) & ~less(value[0], value[10]) & ~less(value[15], value[0]);

  // x and y bounds within the edge-position range
  assign window = in_window(value[6]) & in_window(value[7]) & in_window(value[11]) & in_window(value[12]);

  assign valid = finite & ordered & limits & sigma & window;

endmodule
