module mle_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [1:0]   result_slot,
  input  logic [159:0] result_params,
  input  logic [159:0] result_bounds,
  input  logic [3:0]   result_flags,
  input  logic [191:0] headers,
  output logic         word_valid,
  output logic         word_first,
  output logic [63:0]  word_data,
  output logic         fit_sent,
  output logic [1:0]   fit_slot,
  output logic         fit_flagged
);

  logic         sending;
  logic [2:0]   index;
  logic [1:0]   slot;
  logic [3:0]   flags;
  logic [159:0] params;
  logic [159:0] bounds;
  logic [59:0]  header;

  // capture
  always_ff @(posedge clk) begin
    if (result_valid) begin
      slot <= result_slot;
      flags <= result_flags;
      params <= result_params;
      bounds <= result_bounds;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      index <= '0;
    end else if (result_valid) begin
      sending <= 1'b1;
      index <= '0;
    end else if (sending) begin
      sending <= index != 3'd5;
      index <= index + 3'd1;
    end
  end

  // six words
  always_comb begin
    case (slot)
      2'd0: header = headers[63:4];
      2'd1: header = headers[127:68];
      default: header = headers[191:132];
    endcase
  end

  always_comb begin
    word_data = {header, flags};
    for (int p = 0; p < 5; p++) begin
      if (index == 3'(p + 1)) begin
        word_data = {params[32*p +: 32], bounds[32*p +: 32]};
      end
    end
  end

  assign word_valid = sending;
  assign word_first = sending & (index == 3'd0);
  assign fit_sent = sending & (index == 3'd5);
  assign fit_slot = slot;
  assign fit_flagged = flags[0] | flags[2];

  result_spacing: assert property (
    @(posedge clk) disable iff (!rst_n)
    result_valid |-> !sending
  );

endmodule
