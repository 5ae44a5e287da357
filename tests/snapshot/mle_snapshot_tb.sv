module mle_snapshot_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = 4 * ((49 + mle_pkg::ENGINES - 1) / mle_pkg::ENGINES);
  localparam int ROTATION = 3 * P;
  localparam int PASSES = 11;
  localparam int MAX_WINDOWS = 60;
  localparam int T_TILE_PLANNED = 277;
  localparam realtime RING_PERIOD = 40.0;

  // tile registers
  localparam logic [5:0] COMMAND = 6'h10;
  localparam logic [5:0] STATUS = 6'h11;
  localparam logic [5:0] FITS_DONE = 6'h12;
  localparam logic [5:0] FITS_FLAGGED = 6'h13;
  localparam logic [5:0] SCRATCH = 6'h3f;
  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] REFRESH = 32'h2;
  localparam logic [31:0] STATUS_DONE = 32'h2;

  // header flags that fits_flagged counts, singular and non_finite
  localparam logic [3:0] COUNTED_FLAGS = 4'b0101;

  // acknowledge band and judging
  // a fit may be counted at word 0 or only once word 5 has left, a cycle late
  // at most, so it is surely in the snapshot only when word 0 left
  // COUNT_DELAY cycles before the earliest acknowledge edge
  localparam int MARGIN = 2;
  localparam int COUNT_DELAY = 6;
  localparam int AFTER_GAP = 1 + MARGIN;
  localparam int BEFORE_GAP = 1 + COUNT_DELAY + MARGIN;
  localparam int CLOSE = 12;
  localparam int MIN_JUDGED = 10;
  localparam int MIN_CLOSE = 6;
  localparam int POLL_LIMIT = 16;
  localparam int QUIET_LEAD = 200;
  localparam int QUIET_SPACING = 250;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         wb_in_valid = 1'b0;
  logic         wb_in_head = 1'b0;
  logic [3:0]   wb_in_sel = '0;
  logic [127:0] wb_in_data = '0;
  logic         wb_out_valid;
  logic         wb_out_head;
  logic [3:0]   wb_out_sel;
  logic [127:0] wb_out_data;
  logic         rb_out_valid;
  logic         rb_out_first;
  logic [63:0]  rb_out_data;
  logic [43:0]  ring_in = '0;
  logic [43:0]  ring_out;
  logic [15:0]  scan_out;
  logic         scan_ring_out;

  mle_tile dut (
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
    .rb_in_valid   (1'b0),
    .rb_in_first   (1'b0),
    .rb_in_data    (64'h0),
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

  real     period_ns = 6.45;
  int      seed = 1;
  int      windows = 9;
  realtime ring_start = 0.0;
  int      cycle = 0;
  realtime edge_time = 0.0;
  logic    running = 1'b0;
  int      errors = 0;
  string   first_error = "";

  // windows
  logic [63:0] headers [MAX_WINDOWS];
  logic [31:0] pixels [MAX_WINDOWS][52];
  int          pass10_edge [MAX_WINDOWS];
  int          slot_window [3];
  int          slot_pass [3];
  int          next_window = 0;
  logic        feeding = 1'b0;
  int          phase_origin = -1;

  // fits seen on the result bus
  int   departures [$];
  int   departed_flagged [$];
  int   word = 6;
  int   t_tile = T_TILE_PLANNED;
  int   flagged_fits = 0;

  // samples
  int refreshes = 0;
  int judged = 0;
  int judged_close = 0;
  int skipped = 0;
  int missed = 0;
  int mismatches = 0;
  int most_polls = 0;

  function automatic void fail(input string what);
    $display("miss at cycle %0d: %s", cycle, what);
    if (errors == 0) first_error = what;
    errors++;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ring_start = real'($urandom_range(0, 39999)) * 0.001;
    #(ring_start);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  // index of the first clk edge strictly after time t
  function automatic int edge_after(input realtime t);
    return cycle + int'($floor((t - edge_time) / period_ns)) + 1;
  endfunction

  // watchdog
  initial begin
    void'($value$plusargs("windows=%d", windows));
    repeat ((windows / 3 + 3) * PASSES * ROTATION) @(posedge clk);
    $display("BENCH FAIL watchdog at cycle %0d, %0d fits seen", cycle, departures.size());
    $finish;
  end

  // test windows
  task automatic make_windows();
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      headers[w] = {24'(4000 + w), 12'(w), 12'($urandom_range(0, 2047)), 12'($urandom_range(0, 2047)), 4'h0};
      pass10_edge[w] = -1;
      for (int i = 0; i < 52; i++) begin
        pixels[w][i] = '0;
      end

      // a spot on a flat background, or noise
      if (w % 2 == 0) begin
        real x0, y0, sigma, photons, background, value;
        x0 = 2.4 + real'($urandom_range(0, 220)) / 100.0;
        y0 = 2.4 + real'($urandom_range(0, 220)) / 100.0;
        sigma = 1.1 + real'($urandom_range(0, 50)) / 100.0;
        photons = 400.0 + real'($urandom_range(0, 4000));
        background = 4.0 + real'($urandom_range(0, 40));
        for (int r = 0; r < 7; r++) begin
          for (int c = 0; c < 7; c++) begin
            value = background + photons / (6.2831853 * sigma * sigma) *
                    $exp(-((c - x0) ** 2 + (r - y0) ** 2) / (2.0 * sigma * sigma));
            if (value > 4000.0) value = 4000.0;
            pixels[w][7 * r + c] = {16'(32 + $urandom_range(0, 32)), 16'($rtoi(value * 16.0))};
          end
        end
      end else begin
        for (int i = 0; i < 49; i++) begin
          pixels[w][i] = $urandom;
        end
      end
    end
  endtask

  function automatic logic [127:0] pixel_word(input int w, input int index);
    return {pixels[w][4 * index + 3], pixels[w][4 * index + 2], pixels[w][4 * index + 1], pixels[w][4 * index]};
  endfunction

  // window bus, driven on the falling edge for the next rising one
  always @(negedge clk) begin
    int stand;
    int phase;
    int offset;
    stand = cycle + 1;
    if (feeding && phase_origin < 0) phase_origin = stand;
    phase = phase_origin < 0 ? -1 : (stand - phase_origin) % ROTATION;
    wb_in_valid = 1'b0;
    wb_in_head = 1'b0;
    wb_in_sel = '0;
    for (int s = 0; s < 3; s++) begin
      offset = phase - s * P;
      if (feeding && offset == 0 && slot_window[s] < 0 && next_window < windows) begin
        slot_window[s] = next_window;
        slot_pass[s] = 0;
        next_window++;
      end
      if (slot_window[s] >= 0 && offset >= 0 && offset <= 26 && offset % 2 == 0) begin
        wb_in_valid = 1'b1;
        wb_in_sel = 4'b0001;
        if (offset == 0) begin
          wb_in_head = 1'b1;
          wb_in_data = {58'd0, 2'(s), 4'(slot_pass[s]), headers[slot_window[s]]};
          if (slot_pass[s] == PASSES - 1) begin
            pass10_edge[slot_window[s]] = stand;
          end
        end else begin
          wb_in_data = pixel_word(slot_window[s], (offset - 2) / 2);
        end
        if (offset == 26) begin
          slot_pass[s]++;
          if (slot_pass[s] == PASSES) begin
            slot_window[s] = -1;
          end
        end
      end
    end
  end

  // result bus: six words a fit, the first marks its departure
  always @(negedge clk) begin
    if (running) begin
      if ($isunknown({rb_out_valid, rb_out_first, wb_out_valid, ring_out})) begin
        fail("control output unknown");
      end
      if (rb_out_valid && rb_out_first) begin
        int fit;
        int latency;
        if (word < 6) fail("fit cut short by the next one");
        word = 0;
        fit = departures.size();
        if (fit >= windows) begin
          fail("more fits than windows");
        end else begin
          if (rb_out_data[63:4] !== headers[fit][63:4]) begin
            fail($sformatf("fit %0d header %h, expected %h", fit, rb_out_data, headers[fit]));
          end
          latency = cycle - pass10_edge[fit];
          if (fit == 0) begin
            t_tile = latency;
          end else if (latency != t_tile) begin
            fail($sformatf("fit %0d left %0d cycles after its pass 10, the first after %0d", fit, latency, t_tile));
          end
        end
        departures.push_back(cycle);
        departed_flagged.push_back(int'((rb_out_data[3:0] & COUNTED_FLAGS) != 4'h0));
        flagged_fits += int'((rb_out_data[3:0] & COUNTED_FLAGS) != 4'h0);
      end else if (rb_out_valid) begin
        if (word >= 5) fail("result word outside a fit");
        word++;
      end else begin
        if (word < 5) fail("gap inside a fit");
        if (rb_out_first) fail("rb_out_first without rb_out_valid");
        word = 6;
      end
    end
  end

  // one flit at a falling edge of ring_clk and its reply one ring cycle later, when the next may go
  task automatic transfer(input logic write, input logic [2:0] hop, input logic [5:0] address,
                          input logic [31:0] value, output logic [31:0] data);
    logic [43:0] sent;
    logic [43:0] expected;
    sent = {1'b1, write, 1'b0, hop, address, value};
    ring_in = sent;
    @(negedge ring_clk);
    ring_in = '0;
    if (hop == 3'd0) begin
      if (ring_out[43:32] !== {1'b1, write, 1'b1, 3'd0, address} || (write && ring_out[31:0] !== value)) begin
        fail($sformatf("flit %h not performed, reply %h", sent, ring_out));
      end
    end else begin
      expected = {1'b1, write, 1'b0, hop - 3'd1, address, value};
      if (ring_out !== expected) begin
        fail($sformatf("flit %h for a later node left as %h, expected %h", sent, ring_out, expected));
      end
    end
    data = ring_out[31:0];
  endtask

  // a command, then status polls until busy clears
  task automatic command_and_wait(input logic [31:0] command, output logic [31:0] status, output int polls);
    logic [31:0] data;
    transfer(1'b1, 3'd0, COMMAND, command, data);
    polls = 0;
    do begin
      transfer(1'b0, 3'd0, STATUS, 32'h0, status);
      polls++;
      if (polls == 1 && status[0] !== 1'b1) begin
        fail($sformatf("busy not set after command %0h, status %h", command, status));
      end
    end while (status[0] === 1'b1 && polls < POLL_LIMIT);
    if (status[0] !== 1'b0) fail($sformatf("busy still set after %0d polls", polls));
    if (polls > most_polls) most_polls = polls;
  endtask

  // one refresh, judged against the fits that left before the acknowledge
  task automatic refresh_sample(input string kind);
    realtime write_edge;
    int      ack_early;
    int      ack_late;
    int      fall_edge;
    int      band_early;
    int      band_late;
    int      polls;
    int      expected_done;
    int      expected_flagged;
    int      uncertain;
    int      close;
    int      offset;
    logic [31:0] status;
    logic [31:0] done_value;
    logic [31:0] flagged_value;
    string   verdict;
    string   nearest;

    // write at the next rising edge, request one ring cycle later, then two
    // clk stages; one more edge is allowed for a request that just misses one
    write_edge = $realtime + RING_PERIOD / 2;
    ack_early = edge_after(write_edge + RING_PERIOD) + 2;
    ack_late = ack_early + 1;
    fall_edge = edge_after(write_edge + 4 * RING_PERIOD);
    // the late model expects the count at the request's fall, and the design must fail it
`ifdef LATE_SNAPSHOT_MODEL
    band_early = fall_edge - 1;
    band_late = fall_edge + 2;
`else
    band_early = ack_early;
    band_late = ack_late;
`endif

    command_and_wait(REFRESH, status, polls);
    if (status !== STATUS_DONE) fail($sformatf("status %h after a refresh, expected %h", status, STATUS_DONE));
    transfer(1'b0, 3'd0, FITS_DONE, 32'h0, done_value);
    transfer(1'b0, 3'd0, FITS_FLAGGED, 32'h0, flagged_value);
    refreshes++;

    expected_done = 0;
    expected_flagged = 0;
    uncertain = 0;
    close = 0;
    foreach (departures[i]) begin
      if (departures[i] <= band_early - 1 - COUNT_DELAY - MARGIN) begin
        expected_done++;
        expected_flagged += departed_flagged[i];
      end else if (departures[i] < band_late + MARGIN) begin
        uncertain++;
      end
      if (departures[i] >= ack_late + MARGIN && departures[i] < ack_late + MARGIN + CLOSE) begin
        close++;
      end
    end
    nearest = "no fit";
    offset = 0;
    foreach (departures[i]) begin
      if (i == 0 || (departures[i] - ack_early) ** 2 < offset ** 2) begin
        offset = departures[i] - ack_early;
        nearest = $sformatf("fit %0d at %0d", i, offset);
      end
    end

    if (uncertain != 0) begin
      skipped++;
      verdict = "skipped";
    end else begin
      judged++;
      if (close != 0) judged_close++;
      verdict = "judged";
      if (done_value !== 32'(expected_done) || flagged_value !== 32'(expected_flagged)) begin
        mismatches++;
        verdict = "MISMATCH";
        fail($sformatf("refresh %0d: fits_done %0d, fits_flagged %0d, expected %0d and %0d",
                       refreshes, done_value, flagged_value, expected_done, expected_flagged));
      end
    end
    $display("refresh %0d %s: write at %0.3f ns, acknowledge at edge %0d to %0d, nearest %s, fits_done %0d (expected %0d), fits_flagged %0d (%0d), %0d polls, %s",
             refreshes, kind, write_edge, ack_early, ack_late, nearest, done_value, expected_done, flagged_value,
             expected_flagged, polls, verdict);
  endtask

  // ring access rules at this node
  task automatic check_ring();
    logic [31:0] data;
    transfer(1'b1, 3'd0, SCRATCH, 32'h5a5a_0f0f, data);
    for (int hop = 1; hop <= 4; hop++) begin
      transfer(1'b1, 3'(hop), SCRATCH, 32'h1111_1111 * hop, data);
    end
    transfer(1'b0, 3'd0, SCRATCH, 32'h0, data);
    if (data !== 32'h5a5a_0f0f) fail($sformatf("scratch %h, written by flits for later nodes", data));

    // an invalid flit crosses untouched
    ring_in = {1'b0, 1'b1, 1'b0, 3'd0, SCRATCH, 32'hdead_beef};
    @(negedge ring_clk);
    ring_in = '0;
    if (ring_out !== {1'b0, 1'b1, 1'b0, 3'd0, SCRATCH, 32'hdead_beef}) fail("invalid flit changed by the node");
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    int fit;
    int last_end;
    string kind;

    for (int s = 0; s < 3; s++) begin
      slot_window[s] = -1;
      slot_pass[s] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("windows=%d", windows));
    if (windows < 1 || windows > MAX_WINDOWS) begin
      $display("BENCH FAIL +windows=%0d outside 1 to %0d", windows, MAX_WINDOWS);
      $finish;
    end
    make_windows();

    // both resets, released apart
    #0.001;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    running = 1'b1;
    $display("seed %0d, %0d windows, clk %0.3f ns, ring_clk 40 ns from %0.3f ns, pass %0d cycles",
             seed, windows, period_ns, ring_start, P);

    // ring registers cleared by the ring reset
    transfer(1'b0, 3'd0, STATUS, 32'h0, status);
    if (status !== 32'h0) fail($sformatf("status %h after the ring reset", status));
    transfer(1'b0, 3'd0, FITS_DONE, 32'h0, data);
    if (data !== 32'h0) fail($sformatf("fits_done %h after the ring reset", data));

    // defaults applied while the tile is empty, because an apply waits for a drain
    command_and_wait(APPLY, status, polls);
    if (status !== STATUS_DONE) fail($sformatf("status %h after apply on an empty tile", status));
    feeding = 1'b1;
    check_ring();
    refresh_sample("idle");

    // one refresh timed to each fit, whose word 0 then leaves just after the
    // latest acknowledge edge (fit 2 well before the earliest), and quiet
    // refreshes in the gaps between groups of fits
    fit = 0;
    last_end = cycle;
    while (fit < windows) begin
      int departure;
      int ack_now;
      int ack_next;
      realtime write_edge;
      departure = pass10_edge[fit] < 0 ? cycle + 1 + t_tile : pass10_edge[fit] + t_tile;
      if (departure - cycle > QUIET_LEAD) begin
        if (cycle - last_end >= QUIET_SPACING) begin
          refresh_sample("quiet");
          last_end = cycle;
        end else begin
          @(negedge ring_clk);
        end
        continue;
      end
      kind = fit == 2 ? "before" : "after";
      write_edge = $realtime + RING_PERIOD / 2;
      ack_now = edge_after(write_edge + RING_PERIOD) + 2;
      ack_next = edge_after(write_edge + 2 * RING_PERIOD) + 2;
      if (kind == "after" && ack_now > departure - AFTER_GAP) begin
        missed++;
        fit++;
      end else if ((kind == "after" && ack_next > departure - AFTER_GAP) ||
                   (kind == "before" && ack_now >= departure + BEFORE_GAP)) begin
        refresh_sample(kind);
        last_end = cycle;
        fit++;
      end else begin
        @(negedge ring_clk);
      end
    end

    // every fit out, then a last count
    while (departures.size() < windows) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
    refresh_sample("final");
    if (departures.size() != windows) fail($sformatf("%0d fits for %0d windows", departures.size(), windows));

    if (judged < MIN_JUDGED) fail($sformatf("only %0d refreshes judged", judged));
    if (judged_close < MIN_CLOSE && judged_close < windows - 1) begin
      fail($sformatf("only %0d refreshes judged with a fit just after the acknowledge", judged_close));
    end
    if (missed != 0) fail($sformatf("%0d fits left without a timed refresh", missed));
    $display("%0d refreshes, %0d judged (%0d with a fit just after the acknowledge), %0d skipped, %0d mismatches, %0d fits (%0d flagged), tile latency %0d, busy clear after %0d polls at most",
             refreshes, judged, judged_close, skipped, mismatches, departures.size(), flagged_fits, t_tile, most_polls);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d misses)", first_error, errors);
    end
    $finish;
  end

endmodule
