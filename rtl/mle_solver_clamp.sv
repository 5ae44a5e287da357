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
  logic        use_fallback;
  logic [31:0] kept;
  logic        value_below;
  logic        value_above;
  logic        fallback_below;
  logic        fallback_above;
  logic        below;
  logic        above;
  logic        crossed;
  logic        kept_high;
  logic [31:0] clamped;

  // a value that is not finite gives way to the fallback first
  assign infinite_or_nan = value[30:23] == 8'hFF;
  assign use_fallback = infinite_or_nan && mode != 2'd2;
  assign kept = use_fallback ? fallback : value;

  // min(max(kept, low), high); the value and the fallback are compared side
  // by side, so that the choice between them comes after the comparisons
  mle_fp_compare u_value_below (
    .a       (low),
    .b       (value),
    .greater (value_below)
  );

  mle_fp_compare u_value_above (
    .a       (value),
    .b       (high),
    .greater (value_above)
  );

  mle_fp_compare u_fallback_below (
    .a       (low),
    .b       (fallback),
    .greater (fallback_below)
  );

  mle_fp_compare u_fallback_above (
    .a       (fallback),
    .b       (high),
    .greater (fallback_above)
  );

  mle_fp_compare u_crossed (
    .a       (low),
    .b       (high),
    .greater (crossed)
  );

  assign below = use_fallback ? fallback_below : value_below;
  assign above = use_fallback ? fallback_above : value_above;
  assign kept_high = use_fallback ? fallback == high : value == high;

  always_comb begin
    if (below) begin
      clamped = crossed ? high : low;
    end else if (above) begin
      clamped = high;
    end else begin
      clamped = kept;
    end
  end

  // A strict comparison never holds between equal words, so the result
  // differs from kept whenever kept is below or above, except where the
  // bounds cross and kept is high itself.
  always_ff @(posedge clk) begin
    result <= clamped;
    non_finite <= infinite_or_nan && (mode == MODE_LIMIT || mode == MODE_BOUND);
    changed <= (below ? (!crossed || !kept_high) : above) && (mode == MODE_BOUND);
  end

endmodule
