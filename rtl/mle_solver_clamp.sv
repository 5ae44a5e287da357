module mle_solver_clamp (
  input  logic        clk,
  input  logic [1:0]  mode,
  input  logic [31:0] value,
  input  logic [31:0] fallback,
  input  logic [31:0] low,
  input  logic [31:0] high,
  output logic [31:0] result,
  output logic        non_finite,
  output logic        changed
);

  localparam logic [1:0] MODE_LIMIT = 2'd0;
  localparam logic [1:0] MODE_BOUND = 2'd1;

  logic        infinite_or_nan;
  logic [31:0] kept;
  logic        below;
  logic        above;
  logic        crossed;
  logic [31:0] clamped;

  // a value that is not finite gives way to the fallback first
  assign infinite_or_nan = value[30:23] == 8'hFF;
  assign kept = (infinite_or_nan && mode != 2'd2) ? fallback : value;

  // min(max(kept, low), high), with all three comparisons side by side
  mle_fp_compare u_below (
    .a       (low),
    .b       (kept),
    .greater (below)
  );

  mle_fp_compare u_above (
    .a       (kept),
    .b       (high),
    .greater (above)
  );

  mle_fp_compare u_crossed (
    .a       (low),
    .b       (high),
    .greater (crossed)
  );

  always_comb begin
    if (below) begin
      clamped = crossed ? high : low;
    end else if (above) begin
      clamped = high;
    end else begin
      clamped = kept;
    end
  end

  always_ff @(posedge clk) begin
    result <= clamped;
    non_finite <= infinite_or_nan && (mode == MODE_LIMIT || mode == MODE_BOUND);
    changed <= (clamped != kept) && (mode == MODE_BOUND);
  end

endmodule
