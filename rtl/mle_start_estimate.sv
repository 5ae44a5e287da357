module mle_start_estimate (
  input  logic               clk,
  input  logic               pixel_strobe,
  input  logic               pixel_first,
  input  logic [2:0]         pixel_row,
  input  logic [2:0]         pixel_column,
  input  logic [15:0]        pixel_signal,
  input  logic               finish,
  output logic signed [31:0] s0,
  output logic signed [31:0] sx,
  output logic signed [31:0] sy,
  output logic [15:0]        b0q,
  output logic [4:0]         kn
);

  logic        strobe;
  logic        first;
  logic [2:0]  row;
  logic [2:0]  column;
  logic [15:0] signal;
  logic        finishing;
  logic [21:0] signal_total;
  logic [24:0] column_total;
  logic [24:0] row_total;
  logic [15:0] border_minimum;
  logic        border;
  logic [20:0] column_term;
  logic [20:0] row_term;

  // the pixel comes from the shared read port, so it is registered first
  always_ff @(posedge clk) begin
    strobe <= pixel_strobe;
    first <= pixel_first;
    row <= pixel_row;
    column <= pixel_column;
    signal <= pixel_signal;
    finishing <= finish;
  end

  assign border = row == 3'd0 || row == 3'd6 || column == 3'd0 || column == 3'd6;
  assign column_term = signal * {column, 1'b1};
  assign row_term = signal * {row, 1'b1};

  // running sums over the pixels in any order
  always_ff @(posedge clk) begin
    if (strobe) begin
      if (first) begin
        signal_total <= 22'(signal);
        column_total <= 25'(column_term);
        row_total <= 25'(row_term);
        border_minimum <= border ? signal : 16'hffff;
      end else begin
        signal_total <= signal_total + 22'(signal);
        column_total <= column_total + 25'(column_term);
        row_total <= row_total + 25'(row_term);
        if (border && signal < border_minimum) begin
          border_minimum <= signal;
        end
      end
    end
  end

  // border minimum taken off, held until the pass's sums are sent
  logic signed [22:0] s0_held;
  logic signed [25:0] sx_held;
  logic signed [25:0] sy_held;

  always_ff @(posedge clk) begin
    if (finishing) begin
      s0_held <= $signed({1'b0, signal_total}) - $signed({1'b0, 22'(border_minimum) * 22'd49});
      sx_held <= $signed({1'b0, column_total}) - $signed({1'b0, 25'(border_minimum) * 25'd343});
      sy_held <= $signed({1'b0, row_total}) - $signed({1'b0, 25'(border_minimum) * 25'd343});
      b0q <= border_minimum;
    end
  end

  assign s0 = 32'(s0_held);
  assign sx = 32'(sx_held);
  assign sy = 32'(sy_held);

  // kN = bit length of S0 less 15, at least 0
  always_comb begin
    kn = '0;
    if (s0_held > 0) begin
      for (int i = 15; i < 23; i++) begin
        if (s0_held[i]) begin
          kn = 5'(i - 14);
        end
      end
    end
  end

endmodule
