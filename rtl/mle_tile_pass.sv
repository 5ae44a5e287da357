module mle_tile_pass (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_head,
  input  logic [127:0] beat_data,
  input  logic [2:0]   table_ready,
  input  logic         fit_sent,
  input  logic [1:0]   fit_slot,
  output logic         pass_start,
  output logic [1:0]   pass_slot,
  output logic [3:0]   pass_number,
  output logic         pixel_valid,
  output logic [3:0]   pixel_word,
  output logic [127:0] pixel_data,
  output logic [191:0] headers,
  output logic [2:0]   occupied,
  output logic         active
);

  localparam int ACTIVITY_CYCLES = 3 * mle_pkg::PASS_CYCLES;

  logic [3:0]  word_count;
  logic [9:0]  activity;
  logic        in_reset;
  logic        header_write_clock;
  logic [63:0] header_write_data;

  // head beat fields
  assign pass_start = beat_valid & beat_head;
  assign pass_slot = beat_data[69:68];
  assign pass_number = beat_data[67:64];

  // pixel words
  assign pixel_valid = beat_valid & ~beat_head;
  assign pixel_word = word_count;
  assign pixel_data = beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (pass_start) begin
      word_count <= '0;
    end else if (pixel_valid) begin
      word_count <= word_count + 4'd1;
    end
  end

  // window headers for word 0 of the result, a latch word a slot. The bus
  // moves on at the next edge, so the words take a write register.
  mle_clock_gate u_header_write_gate (
    .clk     (clk),
    .enable  (pass_start),
    .scan_en (scan_en),
    .gclk    (header_write_clock)
  );

  always_ff @(posedge header_write_clock) begin
    header_write_data <= beat_data[63:0];
  end

  for (genvar slot = 0; slot < 3; slot++) begin : g_header
    logic word_clock;

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (pass_start && pass_slot == 2'(slot)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (64)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (header_write_data),
      .q       (headers[64*slot +: 64])
    );
  end

  // slot occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (pass_start && pass_slot == 2'(slot)) begin
          occupied[slot] <= 1'b1;
        end else if (fit_sent && fit_slot == 2'(slot)) begin
          occupied[slot] <= 1'b0;
        end
      end
    end
  end

  // every pass finishes its work within three passes of its start, so the
  // counter keeps the units clocked even when a result leaves before the
  // edge-function unit has built the slot's next table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity <= '0;
    end else if (pass_start) begin
      activity <= 10'(ACTIVITY_CYCLES - 1);
    end else if (activity != '0) begin
      activity <= activity - 10'd1;
    end
  end

  // the gated units also get clock edges while the tile is in reset, so that
  // they reset in a simulation whose reset net never falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= 1'b0;
    end
  end

  assign active = in_reset | pass_start | (occupied != '0) | (activity != '0);

  // checks
  table_complete: assert property (
    @(posedge clk) disable iff (!rst_n)
    pass_start && pass_number != 4'd0 |-> table_ready[pass_slot]
  );

  slot_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    pass_start |-> pass_slot != 2'd3 && pass_number < 4'(mle_pkg::PASSES)
  );

  word_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    pixel_valid |-> word_count < 4'(mle_pkg::WINDOW_WORDS - 1)
  );

endmodule
