module mle_tile_settings (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  input  logic                            ring_access,
  input  logic                            ring_write,
  input  logic [5:0]                      ring_addr,
  input  logic [31:0]                     ring_wdata,
  output logic [31:0]                     ring_rdata,
  input  logic                            idle,
  input  logic                            fit_sent,
  input  logic                            fit_flagged,
  output logic [mle_pkg::SETTINGS*32-1:0] settings
);

  localparam int WORDS = mle_pkg::SETTINGS;

  localparam logic [5:0] ADDR_COMMAND = 6'h10;
  localparam logic [5:0] ADDR_STATUS = 6'h11;
  localparam logic [5:0] ADDR_FITS_DONE = 6'h12;
  localparam logic [5:0] ADDR_FITS_FLAGGED = 6'h13;
  localparam logic [5:0] ADDR_SCRATCH = 6'h3f;

  localparam logic [WORDS*32-1:0] DEFAULTS = mle_pkg::SETTINGS_DEFAULT;

  // ring domain
  logic [WORDS*32-1:0] shadow;
  logic [WORDS*32-1:0] shadow_stored;
  logic                setting_write;
  logic                setting_write_clock;
  logic [31:0]         setting_write_data;
  logic [31:0]         scratch;
  logic                start;
  logic                ring_request;
  logic                request;
  logic                busy;
  logic                load;
  logic                finish;
  logic                ended;
  logic                defaults_level;
  logic                stale_level;
  logic                done;
  logic                refused;
  logic                defaults;
  logic [31:0]         fits_done;
  logic [31:0]         fits_flagged;

  // held for the compute side
  logic [WORDS*32-1:0] hold_settings;
  logic [WORDS*32-1:0] hold_stored;
  logic                hold_apply;

  // compute domain
  logic                acknowledge;
  logic                stale;
  logic                grant;
  logic                complete;
  logic                snapshot;
  logic                held_valid;
  logic                copy;
  logic [WORDS*32-1:0] applied_stored;
  logic                using_defaults;
  logic [31:0]         done_count;
  logic [31:0]         flagged_count;

  // held for the ring side
  logic                snapshot_done;
  logic                snapshot_refused;
  logic [31:0]         snapshot_done_count;
  logic [31:0]         snapshot_flagged_count;

  // ring writes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (ring_access && ring_write && ring_addr == ADDR_SCRATCH) begin
      scratch <= ring_wdata;
    end
  end

  // setting words, each a latch holding the value exclusive-or its default,
  // so that the ring reset's clear gives the default
  assign setting_write = ring_access & ring_write & (ring_addr < 6'(WORDS));

  mle_clock_gate u_setting_write_gate (
    .clk     (ring_clk),
    .enable  (setting_write),
    .scan_en (scan_en),
    .gclk    (setting_write_clock)
  );

  always_ff @(posedge setting_write_clock) begin
    setting_write_data <= ring_wdata;
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_shadow_word
    logic word_clock;

    mle_clock_gate u_gate (
      .clk     (ring_clk),
      .enable  (setting_write && ring_addr == 6'(i)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (ring_rst_n),
      .d       (setting_write_data ^ DEFAULTS[32*i +: 32]),
      .q       (shadow_stored[32*i +: 32])
    );
  end

  assign shadow = shadow_stored ^ DEFAULTS;

  assign start = ring_access & ring_write & (ring_addr == ADDR_COMMAND) & (ring_wdata[1:0] != 2'b00);

  // ring reads
  always_comb begin
    ring_rdata = '0;
    for (int i = 0; i < WORDS; i++) begin
      if (ring_addr == 6'(i)) begin
        ring_rdata = shadow[32*i +: 32];
      end
    end
    if (ring_addr == ADDR_STATUS) begin
      ring_rdata = {28'd0, defaults, refused, done, busy};
    end
    if (ring_addr == ADDR_FITS_DONE) begin
      ring_rdata = fits_done;
    end
    if (ring_addr == ADDR_FITS_FLAGGED) begin
      ring_rdata = fits_flagged;
    end
    if (ring_addr == ADDR_SCRATCH) begin
      ring_rdata = scratch;
    end
  end

  // handshake
  mle_handshake_ring u_handshake_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (start),
    .ack_async  (acknowledge),
    .req        (ring_request),
    .busy       (busy),
    .load       (load),
    .finish     (finish),
    .ended      (ended)
  );

  mle_handshake_compute u_handshake_compute (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_async (request),
    .grant     (grant),
    .ack       (acknowledge),
    .pending   (),
    .stale     (stale),
    .complete  (complete),
    .snapshot  (snapshot)
  );

  // the hold registers have no reset, so that neither reset can change a
  // value while the other side copies it.
  always_ff @(posedge ring_clk) begin
    if (load) begin
      hold_apply <= ring_wdata[0];
    end
  end

  // held words take the setting latches directly, because a command write
  // never writes a setting at the same edge
  for (genvar i = 0; i < WORDS; i++) begin : g_hold_word
    logic word_clock;

    mle_clock_gate u_gate (
      .clk     (ring_clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (shadow_stored[32*i +: 32]),
      .q       (hold_stored[32*i +: 32])
    );
  end

  assign hold_settings = hold_stored ^ DEFAULTS;

  // the request rises one ring cycle after the load, once the held words have
  // closed. A ring reset while they are open, which clears them with the
  // settings, then drops the request too.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= ring_request;
    end
  end

  // results and snapshots into the ring registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done <= 1'b0;
      refused <= 1'b0;
      fits_done <= '0;
      fits_flagged <= '0;
    end else if (load) begin
      done <= 1'b0;
      refused <= 1'b0;
    end else if (finish) begin
      done <= stale_level ? ~hold_apply : snapshot_done;
      refused <= ~stale_level & snapshot_refused;
      fits_done <= snapshot_done_count;
      fits_flagged <= snapshot_flagged_count;
    end
  end

  // A stale acknowledge leaves the snapshots alone, so the results of such a
  // handshake come from the stale flag, which rises at the compute reset and
  // holds until the request falls. It reaches the ring side before the stale
  // acknowledge does.
  mle_sync u_stale_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (stale),
    .q     (stale_level)
  );

  // The defaults flag crosses as a level of its own, because a compute reset
  // sets it while the snapshots keep their values. It is taken as the
  // handshake ends, when an apply's copy has long passed the synchronizer.
  mle_sync u_defaults_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (using_defaults),
    .q     (defaults_level)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      defaults <= 1'b0;
    end else if (ended) begin
      defaults <= defaults_level;
    end
  end

  // an apply waits for the tile to drain. A refresh, or a request left over
  // from before the compute reset, completes at once.
  mle_tile_validate u_validate (
    .settings (hold_settings),
    .valid    (held_valid)
  );

  assign grant = stale | ~hold_apply | idle;
  assign copy = complete & hold_apply & ~stale & held_valid;

  // applied settings, taken from the held words, which stand still from the
  // load until the request has fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      using_defaults <= 1'b1;
    end else if (copy) begin
      using_defaults <= 1'b0;
    end
  end

  for (genvar i = 0; i < WORDS; i++) begin : g_applied_word
    logic word_clock;

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (copy),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (rst_n),
      .d       (hold_stored[32*i +: 32]),
      .q       (applied_stored[32*i +: 32])
    );
  end

  assign settings = applied_stored ^ DEFAULTS;

  // fit counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count <= '0;
      flagged_count <= '0;
    end else if (fit_sent) begin
      done_count <= done_count + 32'd1;
      if (fit_flagged) begin
        flagged_count <= flagged_count + 32'd1;
      end
    end
  end

  // snapshots, also without reset
  always_ff @(posedge clk) begin
    if (snapshot) begin
      snapshot_done <= ~hold_apply | copy;
      snapshot_refused <= hold_apply & ~held_valid;
      snapshot_done_count <= done_count;
      snapshot_flagged_count <= flagged_count;
    end
  end

  request_drained: assert property (
    @(posedge clk) disable iff (!rst_n)
    copy |-> idle
  );

endmodule
