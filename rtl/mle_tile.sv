module mle_tile (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,

  input  logic                          wb_in_valid,
  input  logic                          wb_in_head,
  input  logic [mle_pkg::TILES-1:0]     wb_in_sel,
  input  logic [mle_pkg::WB_WIDTH-1:0]  wb_in_data,
  output logic                          wb_out_valid,
  output logic                          wb_out_head,
  output logic [mle_pkg::TILES-1:0]     wb_out_sel,
  output logic [mle_pkg::WB_WIDTH-1:0]  wb_out_data,

  input  logic                          rb_in_valid,
  input  logic                          rb_in_first,
  input  logic [mle_pkg::RB_WIDTH-1:0]  rb_in_data,
  output logic                          rb_out_valid,
  output logic                          rb_out_first,
  output logic [mle_pkg::RB_WIDTH-1:0]  rb_out_data,

  input  logic [mle_pkg::FLIT_WIDTH-1:0] ring_in,
  output logic [mle_pkg::FLIT_WIDTH-1:0] ring_out,

  input  logic [mle_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [mle_pkg::SCAN_CHAINS-1:0] scan_out,
  input  logic                            scan_ring_in,
  output logic                            scan_ring_out
);

  localparam int SUMS_BITS = mle_pkg::SUMS * mle_pkg::SUM_WIDTH;

  logic         core_rst_n;
  logic         ring_core_rst_n;

  // bus registers
  logic                         wb_valid;
  logic                         wb_head;
  logic [mle_pkg::TILES-1:0]    wb_sel;
  logic [mle_pkg::WB_WIDTH-1:0] wb_data;
  logic                         rb_valid;
  logic                         rb_first;
  logic [mle_pkg::RB_WIDTH-1:0] rb_data;

  // pass control
  logic         pass_start;
  logic [1:0]   pass_slot;
  logic [3:0]   pass_number;
  logic         pixel_valid;
  logic [3:0]   pixel_word;
  logic [127:0] pixel_data;
  logic [191:0] headers;
  logic [2:0]   occupied;
  logic         active;

  // gated clocks
  logic         pixel_clk;
  logic         solver_clk;

  // pixel path to solver
  logic                 sums_valid;
  logic [1:0]           sums_slot;
  logic [3:0]           sums_pass;
  logic [SUMS_BITS-1:0] sums;
  logic                 sums_saturated;
  logic [31:0]          start_s0;
  logic [31:0]          start_sx;
  logic [31:0]          start_sy;
  logic [15:0]          start_b0q;
  logic [4:0]           start_kn;

  // solver to pixel path
  logic         operand_valid;
  logic [1:0]   operand_slot;
  logic [16:0]  operand_nq;
  logic [19:0]  operand_bq;
  logic [4:0]   operand_kn;
  logic         edge_valid;
  logic [1:0]   edge_slot;
  logic [19:0]  edge_xf;
  logic [19:0]  edge_yf;
  logic [17:0]  edge_wf;
  logic [2:0]   table_ready;

  // results
  logic         result_valid;
  logic [1:0]   result_slot;
  logic [159:0] result_params;
  logic [159:0] result_bounds;
  logic [3:0]   result_flags;
  logic         word_valid;
  logic         word_first;
  logic [63:0]  word_data;
  logic         fit_sent;
  logic [1:0]   fit_slot;
  logic         fit_flagged;
  logic         idle;

  // settings and ring
  logic [mle_pkg::SETTINGS*32-1:0] settings;
  logic         ring_access;
  logic         ring_write;
  logic [5:0]   ring_addr;
  logic [31:0]  ring_wdata;
  logic [31:0]  ring_rdata;

  // resets
  mle_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  mle_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_core_rst_n)
  );

  // window bus register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wb_valid <= 1'b0;
      wb_head <= 1'b0;
      wb_sel <= '0;
    end else begin
      wb_valid <= wb_in_valid;
      wb_head <= wb_in_head;
      wb_sel <= wb_in_sel;
    end
  end

  always_ff @(posedge clk) begin
    wb_data <= wb_in_data;
  end

  assign wb_out_valid = wb_valid;
  assign wb_out_head = wb_head;
  assign wb_out_sel = {1'b0, wb_sel[mle_pkg::TILES-1:1]};
  assign wb_out_data = wb_data;

  // pass control
  mle_tile_pass u_pass (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (wb_valid & wb_sel[0]),
    .beat_head   (wb_head),
    .beat_data   (wb_data),
    .table_ready (table_ready),
    .fit_sent    (fit_sent),
    .fit_slot    (fit_slot),
    .pass_start  (pass_start),
    .pass_slot   (pass_slot),
    .pass_number (pass_number),
    .pixel_valid (pixel_valid),
    .pixel_word  (pixel_word),
    .pixel_data  (pixel_data),
    .headers     (headers),
    .occupied    (occupied),
    .active      (active)
  );

  // clock gates
  mle_clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (pixel_clk)
  );

  mle_clock_gate u_solver_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (solver_clk)
  );

  // units
  mle_pixel_path u_pixel_path (
    .clk            (pixel_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_slot      (pass_slot),
    .pass_number    (pass_number),
    .pixel_valid    (pixel_valid),
    .pixel_word     (pixel_word),
    .pixel_data     (pixel_data),
    .operand_valid  (operand_valid),
    .operand_slot   (operand_slot),
    .operand_nq     (operand_nq),
    .operand_bq     (operand_bq),
    .operand_kn     (operand_kn),
    .edge_valid     (edge_valid),
    .edge_slot      (edge_slot),
    .edge_xf        (edge_xf),
    .edge_yf        (edge_yf),
    .edge_wf        (edge_wf),
    .table_ready    (table_ready),
    .sums_valid     (sums_valid),
    .sums_slot      (sums_slot),
    .sums_pass      (sums_pass),
    .sums           (sums),
    .sums_saturated (sums_saturated),
    .start_s0       (start_s0),
    .start_sx       (start_sx),
    .start_sy       (start_sy),
    .start_b0q      (start_b0q),
    .start_kn       (start_kn)
  );

  mle_solver u_solver (
    .clk            (solver_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .settings       (settings),
    .sums_valid     (sums_valid),
    .sums_slot      (sums_slot),
    .sums_pass      (sums_pass),
    .sums           (sums),
    .sums_saturated (sums_saturated),
    .start_s0       (start_s0),
    .start_sx       (start_sx),
    .start_sy       (start_sy),
    .start_b0q      (start_b0q),
    .start_kn       (start_kn),
    .operand_valid  (operand_valid),
    .operand_slot   (operand_slot),
    .operand_nq     (operand_nq),
    .operand_bq     (operand_bq),
    .operand_kn     (operand_kn),
    .edge_valid     (edge_valid),
    .edge_slot      (edge_slot),
    .edge_xf        (edge_xf),
    .edge_yf        (edge_yf),
    .edge_wf        (edge_wf),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_params  (result_params),
    .result_bounds  (result_bounds),
    .result_flags   (result_flags)
  );

  // formatter
  mle_formatter u_formatter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_params (result_params),
    .result_bounds (result_bounds),
    .result_flags  (result_flags),
    .headers       (headers),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_data     (word_data),
    .fit_sent      (fit_sent),
    .fit_slot      (fit_slot),
    .fit_flagged   (fit_flagged)
  );

  // result bus register, own word ahead of the passing one
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rb_valid <= 1'b0;
      rb_first <= 1'b0;
    end else if (word_valid) begin
      rb_valid <= 1'b1;
      rb_first <= word_first;
    end else begin
      rb_valid <= rb_in_valid;
      rb_first <= rb_in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      rb_data <= word_data;
    end else begin
      rb_data <= rb_in_data;
    end
  end

  assign rb_out_valid = rb_valid;
  assign rb_out_first = rb_first;
  assign rb_out_data = rb_data;

  result_bus_free: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    word_valid |-> !rb_in_valid
  );

  // settings, status and the apply handshake
  assign idle = (occupied == '0) & ~pass_start & ~word_valid;

  mle_tile_settings u_settings (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_core_rst_n),
    .ring_access (ring_access),
    .ring_write  (ring_write),
    .ring_addr   (ring_addr),
    .ring_wdata  (ring_wdata),
    .ring_rdata  (ring_rdata),
    .idle        (idle),
    .fit_sent    (fit_sent),
    .fit_flagged (fit_flagged),
    .settings    (settings)
  );

  // ring
  mle_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .flit_in    (ring_in),
    .flit_out   (ring_out),
    .access     (ring_access),
    .write      (ring_write),
    .addr       (ring_addr),
    .wdata      (ring_wdata),
    .rdata      (ring_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
