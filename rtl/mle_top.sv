module mle_top (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,

  input  logic                            win_valid,
  input  logic                            win_first,
  input  logic [63:0]                     win_data,
  output logic                            win_credit,

  output logic                            res_valid,
  output logic                            res_first,
  output logic [mle_pkg::RB_WIDTH-1:0]    res_data,

  input  logic [mle_pkg::FLIT_WIDTH-1:0]  ring_in,
  output logic [mle_pkg::FLIT_WIDTH-1:0]  ring_out,

  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [mle_pkg::SCAN_CHAINS-1:0] scan_in,
  input  logic                            scan_ring_in,
  output logic [mle_pkg::SCAN_CHAINS-1:0] scan_out,
  output logic                            scan_ring_out
);

  localparam int TILES = mle_pkg::TILES;
  localparam int WB_WIDTH = mle_pkg::WB_WIDTH;
  localparam int RB_WIDTH = mle_pkg::RB_WIDTH;
  localparam int FLIT_WIDTH = mle_pkg::FLIT_WIDTH;
  localparam int SCAN_CHAINS = mle_pkg::SCAN_CHAINS;

  logic core_rst_n;
  logic ring_core_rst_n;

  // ingress to banks and dispatcher
  logic [TILES-1:0]         write_enable;
  logic [7:0]               write_address;
  logic [WB_WIDTH-1:0]      write_data;
  logic                     complete_valid;
  logic [1:0]               complete_bank;
  logic                     windows_held;
  logic [31:0]              windows_received;
  logic [31:0]              windows_dropped;
  logic [31:0]              windows_cut;
  logic [31:0]              beats_discarded;

  // dispatcher
  logic                     pause;
  logic [TILES-1:0]         read_enable;
  logic [8*TILES-1:0]       read_address;
  logic [WB_WIDTH*TILES-1:0] read_data;
  logic                     free_valid;
  logic [1:0]               free_bank;
  logic                     slots_busy;

  // window bus, result bus, ring and scan chains west to east
  logic                     wb_valid [TILES+1];
  logic                     wb_head [TILES+1];
  logic [TILES-1:0]         wb_sel [TILES+1];
  logic [WB_WIDTH-1:0]      wb_data [TILES+1];
  logic                     rb_valid [TILES+1];
  logic                     rb_first [TILES+1];
  logic [RB_WIDTH-1:0]      rb_data [TILES+1];
  logic [FLIT_WIDTH-1:0]    ring [TILES+1];
  logic [SCAN_CHAINS-1:0]   scan [TILES+1];
  logic                     scan_ring [TILES+1];
  logic [31:0]              results_sent;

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

  // feeder
  mle_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .win_valid        (win_valid),
    .win_first        (win_first),
    .win_data         (win_data),
    .win_credit       (win_credit),
    .read_busy        (read_enable),
    .free_valid       (free_valid),
    .free_bank        (free_bank),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .complete_valid   (complete_valid),
    .complete_bank    (complete_bank),
    .windows_held     (windows_held),
    .windows_received (windows_received),
    .windows_dropped  (windows_dropped),
    .windows_cut      (windows_cut),
    .beats_discarded  (beats_discarded)
  );

  mle_bank u_bank_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read          (read_enable[0]),
    .read_address  (read_address[7:0]),
    .write         (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data[WB_WIDTH-1:0])
  );

  mle_bank u_bank_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read          (read_enable[1]),
    .read_address  (read_address[15:8]),
    .write         (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data[2*WB_WIDTH-1:WB_WIDTH])
  );

  mle_bank u_bank_2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read          (read_enable[2]),
    .read_address  (read_address[23:16]),
    .write         (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data[3*WB_WIDTH-1:2*WB_WIDTH])
  );

  mle_bank u_bank_3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read          (read_enable[3]),
    .read_address  (read_address[31:24]),
    .write         (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data[4*WB_WIDTH-1:3*WB_WIDTH])
  );

  mle_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pause          (pause),
    .complete_valid (complete_valid),
    .complete_bank  (complete_bank),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .free_valid     (free_valid),
    .free_bank      (free_bank),
    .slots_busy     (slots_busy),
    .wb_valid       (wb_valid[0]),
    .wb_head        (wb_head[0]),
    .wb_sel         (wb_sel[0]),
    .wb_data        (wb_data[0])
  );

  mle_feeder_regs u_feeder_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .flit_in          (ring_in),
    .flit_out         (ring[0]),
    .windows_held     (windows_held),
    .slots_busy       (slots_busy),
    .windows_received (windows_received),
    .windows_dropped  (windows_dropped),
    .windows_cut      (windows_cut),
    .beats_discarded  (beats_discarded),
    .pause            (pause)
  );

  // tiles
  assign rb_valid[0] = 1'b0;
  assign rb_first[0] = 1'b0;
  assign rb_data[0] = '0;
  assign scan[0] = scan_in;
  assign scan_ring[0] = scan_ring_in;

  mle_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .wb_in_valid   (wb_valid[0]),
    .wb_in_head    (wb_head[0]),
    .wb_in_sel     (wb_sel[0]),
    .wb_in_data    (wb_data[0]),
    .wb_out_valid  (wb_valid[1]),
    .wb_out_head   (wb_head[1]),
    .wb_out_sel    (wb_sel[1]),
    .wb_out_data   (wb_data[1]),
    .rb_in_valid   (rb_valid[0]),
    .rb_in_first   (rb_first[0]),
    .rb_in_data    (rb_data[0]),
    .rb_out_valid  (rb_valid[1]),
    .rb_out_first  (rb_first[1]),
    .rb_out_data   (rb_data[1]),
    .ring_in       (ring[0]),
    .ring_out      (ring[1]),
    .scan_in       (scan[0]),
    .scan_out      (scan[1]),
    .scan_ring_in  (scan_ring[0]),
    .scan_ring_out (scan_ring[1])
  );

  mle_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .wb_in_valid   (wb_valid[1]),
    .wb_in_head    (wb_head[1]),
    .wb_in_sel     (wb_sel[1]),
    .wb_in_data    (wb_data[1]),
    .wb_out_valid  (wb_valid[2]),
    .wb_out_head   (wb_head[2]),
    .wb_out_sel    (wb_sel[2]),
    .wb_out_data   (wb_data[2]),
    .rb_in_valid   (rb_valid[1]),
    .rb_in_first   (rb_first[1]),
    .rb_in_data    (rb_data[1]),
    .rb_out_valid  (rb_valid[2]),
    .rb_out_first  (rb_first[2]),
    .rb_out_data   (rb_data[2]),
    .ring_in       (ring[1]),
    .ring_out      (ring[2]),
    .scan_in       (scan[1]),
    .scan_out      (scan[2]),
    .scan_ring_in  (scan_ring[1]),
    .scan_ring_out (scan_ring[2])
  );

  mle_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .wb_in_valid   (wb_valid[2]),
    .wb_in_head    (wb_head[2]),
    .wb_in_sel     (wb_sel[2]),
    .wb_in_data    (wb_data[2]),
    .wb_out_valid  (wb_valid[3]),
    .wb_out_head   (wb_head[3]),
    .wb_out_sel    (wb_sel[3]),
    .wb_out_data   (wb_data[3]),
    .rb_in_valid   (rb_valid[2]),
    .rb_in_first   (rb_first[2]),
    .rb_in_data    (rb_data[2]),
    .rb_out_valid  (rb_valid[3]),
    .rb_out_first  (rb_first[3]),
    .rb_out_data   (rb_data[3]),
    .ring_in       (ring[2]),
    .ring_out      (ring[3]),
    .scan_in       (scan[2]),
    .scan_out      (scan[3]),
    .scan_ring_in  (scan_ring[2]),
    .scan_ring_out (scan_ring[3])
  );

  mle_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .wb_in_valid   (wb_valid[3]),
    .wb_in_head    (wb_head[3]),
    .wb_in_sel     (wb_sel[3]),
    .wb_in_data    (wb_data[3]),
    .wb_out_valid  (wb_valid[4]),
    .wb_out_head   (wb_head[4]),
    .wb_out_sel    (wb_sel[4]),
    .wb_out_data   (wb_data[4]),
    .rb_in_valid   (rb_valid[3]),
    .rb_in_first   (rb_first[3]),
    .rb_in_data    (rb_data[3]),
    .rb_out_valid  (rb_valid[4]),
    .rb_out_first  (rb_first[4]),
    .rb_out_data   (rb_data[4]),
    .ring_in       (ring[3]),
    .ring_out      (ring[4]),
    .scan_in       (scan[3]),
    .scan_out      (scan[4]),
    .scan_ring_in  (scan_ring[3]),
    .scan_ring_out (scan_ring[4])
  );

  // collector
  mle_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rb_valid     (rb_valid[TILES]),
    .rb_first     (rb_first[TILES]),
    .rb_data      (rb_data[TILES]),
    .res_valid    (res_valid),
    .res_first    (res_first),
    .res_data     (res_data),
    .results_sent (results_sent)
  );

  mle_top_collector_regs u_collector_regs (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_core_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .flit_in      (ring[TILES]),
    .flit_out     (ring_out),
    .results_sent (results_sent)
  );

  assign scan_out = scan[TILES];
  assign scan_ring_out = scan_ring[TILES];

endmodule
