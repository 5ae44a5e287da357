module tb_tile;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = mle_pkg::PASS_CYCLES;
  localparam int ROTATION = 3 * P;
  localparam int WINDOWS = 8;
  localparam int TILE_LATENCY_LIMIT = 294;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;

  logic         wb_in_valid;
  logic         wb_in_head;
  logic [3:0]   wb_in_sel;
  logic [127:0] wb_in_data;
  logic         wb_out_valid;
  logic         wb_out_head;
  logic [3:0]   wb_out_sel;
  logic [127:0] wb_out_data;
  logic         rb_in_valid;
  logic         rb_in_first;
  logic [63:0]  rb_in_data;
  logic         rb_out_valid;
  logic         rb_out_first;
  logic [63:0]  rb_out_data;
  logic [43:0]  ring_in;
  logic [43:0]  ring_out;
  logic [15:0]  scan_out;
  logic         scan_ring_out;

  // stimulus state
  logic [63:0]  headers [WINDOWS];
  logic [127:0] words [WINDOWS][13];
  int           slot_window [3];
  int           slot_pass [3];
  int           next_window;
  logic         feeding;
  int           cycle;
  int           last_pass10 [3];
  logic         collide;
  int           collisions;

  // previous cycle's inputs
  logic         previous_wb_valid;
  logic         previous_wb_head;
  logic [3:0]   previous_wb_sel;
  logic [127:0] previous_wb_data;
  logic         previous_rb_valid;
  logic         previous_rb_first;
  logic [63:0]  previous_rb_data;
  int           drive_word;
  int           previous_word;
  logic         loaded;

  // expected own words
  logic [63:0]  own_data [int];
  logic         own_first [int];
  int           own_window [int];
  int           tile_latency [$];
  int           fits = 0;
  int           foreign_words = 0;
  int           gated_edges = 0;
  int           enabled_cycles = 0;
  int           errors = 0;
  logic [63:0]  signature = '0;
  logic         ungated;

  always #3.225 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  mle_tile u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .wb_in_valid   (wb_in_valid),
    .wb_in_head    (wb_in_head),
    .wb_in_sel     (wb_in_sel),
    .wb_in_data    (wb_in_data),
    .wb_out_valid  (wb_out_valid),
    .wb_out_head   (wb_out_head),
    .wb_out_sel    (wb_out_sel),
    .wb_out_data   (wb_out_data),
    .rb_in_valid   (rb_in_valid),
    .rb_in_first   (rb_in_first),
    .rb_in_data    (rb_in_data),
    .rb_out_valid  (rb_out_valid),
    .rb_out_first  (rb_out_first),
    .rb_out_data   (rb_out_data),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .scan_ring_in  (1'b0),
    .scan_ring_out (scan_ring_out)
  );

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic make_windows();
    for (int w = 0; w < WINDOWS; w++) begin
      headers[w] = {24'(w + 100), 12'(w), 12'($urandom), 12'($urandom), 4'h0};
      for (int i = 0; i < 13; i++) begin
        words[w][i] = random_word();
      end
      words[w][12][127:32] = '0;
    end
  endtask

  task automatic restart_feeder();
    for (int s = 0; s < 3; s++) begin
      slot_window[s] = -1;
      slot_pass[s] = 0;
      last_pass10[s] = -1;
    end
  endtask

  // window bus and result bus drivers, one beat a cycle
  always @(negedge clk) begin
    int phase;
    int offset;
    logic own;

    own = 1'b0;
    drive_word = -1;
    phase = cycle % ROTATION;
    wb_in_valid = 1'b0;
    wb_in_head = 1'b0;
    wb_in_sel = '0;
    wb_in_data = random_word();

    for (int s = 0; s < 3; s++) begin
      offset = phase - s * P;
      if (feeding && offset == 0 && slot_window[s] < 0 && next_window < WINDOWS) begin
        slot_window[s] = next_window;
        slot_pass[s] = 0;
        next_window++;
      end
      if (feeding && slot_window[s] >= 0 && offset >= 0 && offset <= 26 && offset % 2 == 0) begin
        own = 1'b1;
        wb_in_valid = 1'b1;
        wb_in_sel = 4'b0001;
        if (offset == 0) begin
          wb_in_head = 1'b1;
          wb_in_data = {58'd0, 2'(s), 4'(slot_pass[s]), headers[slot_window[s]]};
          if (slot_pass[s] == 10) begin
            last_pass10[s] = cycle + 1;
          end
        end else begin
          drive_word = (offset - 2) / 2;
          wb_in_data = words[slot_window[s]][drive_word];
        end
        if (offset == 26) begin
          slot_pass[s]++;
          if (slot_pass[s] == 11) begin
            slot_window[s] = -1;
          end
        end
      end
    end

    // beats for the tiles further east
    if (!own && ($urandom % 2) == 0) begin
      wb_in_valid = $urandom % 4 != 0;
      wb_in_head = $urandom % 2;
      wb_in_sel = 4'b0010 << ($urandom % 3);
    end

    // result words from the west, never on an own word unless told to
    rb_in_valid = ($urandom % 3) == 0;
    rb_in_first = $urandom % 2;
    rb_in_data = {$urandom, $urandom};
    if (u_tile.word_valid) begin
      rb_in_valid = collide;
      if (collide) begin
        collisions++;
      end
    end
  end

  // what the bus registers take at this edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    previous_wb_valid <= wb_in_valid;
    previous_wb_head <= wb_in_head;
    previous_wb_sel <= wb_in_sel;
    previous_wb_data <= wb_in_data;
    previous_rb_valid <= rb_in_valid;
    previous_rb_first <= rb_in_first;
    previous_rb_data <= rb_in_data;
    previous_word <= drive_word;
    loaded <= u_tile.core_rst_n;
  end

  // expected own words from the solver's result strobe
  always @(negedge clk) begin
    if (rst_n && u_tile.result_valid) begin
      int slot;
      slot = u_tile.result_slot;
      if (slot_window[slot] >= 0) begin
        fail("result for a slot still being fed");
      end
      own_data[cycle + 2] = {u_tile.headers[64*slot+4 +: 60], u_tile.result_flags};
      own_first[cycle + 2] = 1'b1;
      for (int p = 0; p < 5; p++) begin
        own_data[cycle + 3 + p] = {u_tile.result_params[32*p +: 32], u_tile.result_bounds[32*p +: 32]};
        own_first[cycle + 3 + p] = 1'b0;
      end
      if (last_pass10[slot] < 0) begin
        fail("result without a pass 10");
      end else begin
        tile_latency.push_back(cycle + 2 - last_pass10[slot]);
      end
      if (u_tile.headers[64*slot +: 64] !== headers[fits % WINDOWS] && feeding) begin
        fail("header kept for the slot differs from the window's");
      end
      fits++;
    end
  end

  // bus registers
  always @(negedge clk) begin
    if (loaded && u_tile.core_rst_n) begin
      if (wb_out_valid !== previous_wb_valid || wb_out_head !== previous_wb_head ||
          wb_out_data !== previous_wb_data || wb_out_sel !== {1'b0, previous_wb_sel[3:1]}) begin
        fail("window bus register");
      end
      if (own_data.exists(cycle)) begin
        if (!rb_out_valid || rb_out_first !== own_first[cycle] || rb_out_data !== own_data[cycle]) begin
          $error("own word at cycle %0d: %b %b %h, expected %h", cycle, rb_out_valid, rb_out_first,
                 rb_out_data, own_data[cycle]);
          errors++;
        end
        signature = {signature[62:0], signature[63]} ^ rb_out_data ^ 64'(cycle);
        own_data.delete(cycle);
      end else begin
        if (rb_out_valid !== previous_rb_valid || rb_out_first !== previous_rb_first ||
            (previous_rb_valid && rb_out_data !== previous_rb_data)) begin
          fail("result bus register");
        end
        if (previous_rb_valid) begin
          foreign_words++;
        end
      end
    end
  end

  // pass control
  always @(negedge clk) begin
    if (loaded && u_tile.core_rst_n) begin
      logic mine;
      mine = previous_wb_valid & previous_wb_sel[0];
      if (u_tile.pass_start !== (mine & previous_wb_head)) begin
        fail("pass_start");
      end
      if (u_tile.pixel_valid !== (mine & ~previous_wb_head)) begin
        fail("pixel_valid");
      end
      if (u_tile.pass_start && (u_tile.pass_slot !== previous_wb_data[69:68] || u_tile.pass_number !== previous_wb_data[67:64])) begin
        fail("pass slot or number");
      end
      if (u_tile.pixel_valid && u_tile.pixel_data !== previous_wb_data) begin
        fail("pixel_data");
      end
      if (u_tile.pixel_valid && u_tile.pixel_word !== 4'(previous_word)) begin
        $error("pixel_word %0d, expected %0d", u_tile.pixel_word, previous_word);
        errors++;
      end
    end
  end

  // clock gating
  always @(posedge u_tile.pixel_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    logic enabled;
    enabled = u_tile.active;
    if (enabled) begin
      enabled_cycles++;
    end
    #0.5;
    if (rst_n && u_tile.core_rst_n && u_tile.pixel_clk !== (enabled | ungated)) begin
      $error("gated clock %b with enable %b at cycle %0d", u_tile.pixel_clk, enabled, cycle);
      errors++;
    end
  end

  // applied settings change only with no window in flight
  always @(negedge clk) begin
    logic [511:0] seen;
    if (rst_n && seen !== u_tile.settings && u_tile.occupied != 0 && cycle > 2) begin
      fail("settings changed with a window in flight");
    end
    seen = u_tile.settings;
  end

  // ring access through the node, hop zero
  task automatic ring_transfer(input logic wr, input logic [5:0] address, input logic [31:0] value,
                               output logic [31:0] data);
    @(negedge ring_clk);
    ring_in = {1'b1, wr, 1'b0, 3'd0, address, value};
    @(negedge ring_clk);
    ring_in = '0;
    if (ring_out[43:41] !== {1'b1, wr, 1'b1} || ring_out[37:32] !== address) begin
      $error("ring flit not acknowledged: %h", ring_out);
      errors++;
    end
    data = ring_out[31:0];
  endtask

  // ring reset alone while fits run
  task automatic ring_reset_in_traffic();
    logic [511:0] applied;
    logic [31:0]  data;
    repeat (4 * ROTATION) @(negedge clk);
    applied = u_tile.settings;
    @(negedge ring_clk);
    ring_in = {1'b1, 1'b0, 1'b0, 3'd0, 6'h00, 32'h0};
    #5 ring_rst_n = 1'b0;
    #1;
    if (ring_out !== '0) fail("ring node not cleared by the ring reset");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // the synchronizer holds the node for two more cycles, so this flit is lost
    ring_in = {1'b1, 1'b1, 1'b0, 3'd0, 6'h3f, 32'h1234};
    @(negedge ring_clk);
    ring_in = '0;
    if (ring_out !== '0) fail("flit taken while the node is held in reset");
    while (!u_tile.ring_core_rst_n) @(negedge ring_clk);

    // first cycle out of reset
    ring_transfer(1'b0, 6'h3f, 32'h0, data);
    if (data !== 32'h0) fail("scratch after the ring reset");
    ring_transfer(1'b0, 6'h00, 32'h0, data);
    if (data !== mle_pkg::SETTINGS_DEFAULT[31:0]) fail("sigma0 after the ring reset");
    ring_transfer(1'b0, 6'h11, 32'h0, data);
    if (data !== 32'h0) fail("status after the ring reset");
    if (u_tile.settings !== applied) fail("applied settings changed by the ring reset");
  endtask

  task automatic run_windows(input int count);
    int start_fits;
    start_fits = fits;
    while (fits < start_fits + count && cycle < 200000) begin
      @(negedge clk);
    end
    if (fits < start_fits + count) fail("fits did not finish");
  endtask

  initial begin
    logic [31:0] data;
    int quiet_edges;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    collide = $test$plusargs("collide");
    ungated = $test$plusargs("ungated");
    collisions = 0;
    cycle = 0;
    feeding = 1'b0;
    next_window = 0;
    ring_in = '0;
    wb_in_valid = 1'b0;
    wb_in_head = 1'b0;
    wb_in_sel = '0;
    wb_in_data = '0;
    rb_in_valid = 1'b0;
    rb_in_first = 1'b0;
    rb_in_data = '0;
    make_windows();
    restart_feeder();
    // only the units' gates are held open: scan_en would also open every
    // latch word of the stores
    if (ungated) begin
      force u_tile.u_pixel_gate.scan_en = 1'b1;
      force u_tile.u_solver_gate.scan_en = 1'b1;
    end
    if ($test$plusargs("late_table")) begin
      force u_tile.u_pixel_path.table_ready = 3'b000;
    end

    repeat (4) @(negedge ring_clk);
    if ($isunknown({wb_out_valid, wb_out_head, wb_out_sel, rb_out_valid, rb_out_first, ring_out,
                    scan_out, scan_ring_out})) begin
      fail("control output unknown in reset");
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // a new sigma0, applied before traffic
    ring_transfer(1'b1, 6'h0b, 32'h40e00000, data);
    ring_transfer(1'b1, 6'h0c, 32'h40e00000, data);
    ring_transfer(1'b1, 6'h00, 32'h3fc00000, data);
    ring_transfer(1'b1, 6'h10, 32'h1, data);
    repeat (8) @(negedge ring_clk);
    ring_transfer(1'b0, 6'h11, 32'h0, data);
    if (data !== 32'h2) fail("apply before traffic");
    if (u_tile.settings[31:0] !== 32'h3fc00000) fail("sigma0 not applied");

    // traffic, with an apply that waits for the drain
    feeding = 1'b1;
    repeat (2 * ROTATION) @(negedge clk);
    ring_transfer(1'b1, 6'h00, 32'h40000000, data);
    ring_transfer(1'b1, 6'h10, 32'h1, data);
    ring_transfer(1'b0, 6'h11, 32'h0, data);
    if (data !== 32'h1) fail("apply did not wait for the drain");
    run_windows(WINDOWS);
    repeat (2 * ROTATION) @(negedge clk);
    ring_transfer(1'b0, 6'h11, 32'h0, data);
    if (data !== 32'h2) fail("apply after the drain");
    if (u_tile.settings[31:0] !== 32'h40000000) fail("second sigma0 not applied");
    ring_transfer(1'b1, 6'h10, 32'h2, data);
    repeat (8) @(negedge ring_clk);
    ring_transfer(1'b0, 6'h12, 32'h0, data);
    if (data !== WINDOWS) fail("fits_done snapshot");

    // gated clocks stop once the tile is empty
    quiet_edges = gated_edges;
    repeat (ROTATION) @(negedge clk);
    if (gated_edges != quiet_edges && !ungated) fail("gated clock ran with no slot active");

    // compute reset in mid-traffic
    next_window = 0;
    make_windows();
    while (!u_tile.result_valid) @(negedge clk);
    repeat (4) @(negedge clk);
    if (!rb_out_valid || u_tile.occupied == 0) fail("reset not in the middle of a result");
    #1 rst_n = 1'b0;
    feeding = 1'b0;
    #1;
    if (rb_out_valid || wb_out_valid) fail("buses not stopped by the compute reset");
    own_data.delete();
    restart_feeder();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    next_window = 0;
    fits = 0;
    make_windows();
    repeat (2) @(negedge clk);
    feeding = 1'b1;
    fork
      run_windows(WINDOWS);
      ring_reset_in_traffic();
    join
    ring_transfer(1'b1, 6'h10, 32'h2, data);
    repeat (8) @(negedge ring_clk);
    ring_transfer(1'b0, 6'h11, 32'h0, data);
    if (data !== 32'b1010) fail("status after compute reset");

    repeat (ROTATION) @(negedge clk);
    foreach (tile_latency[i]) begin
      if (tile_latency[i] != tile_latency[0] || tile_latency[i] > TILE_LATENCY_LIMIT) begin
        $error("tile latency %0d of fit %0d, first %0d", tile_latency[i], i, tile_latency[0]);
        errors++;
      end
    end
    if (own_data.size() != 0) fail("own words never seen");

    $display("signature %h", signature);
    $display("tile: %0d fits, tile latency %0d, %0d foreign result words, %0d of %0d cycles clocked, %0d errors",
             tile_latency.size(), tile_latency[0], foreign_words, enabled_cycles, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "tile test failed");
    end
    $finish;
  end

endmodule
