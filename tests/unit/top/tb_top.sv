module tb_top;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = mle_pkg::PASS_CYCLES;
  localparam int ROTATION = 3 * P;
  localparam int TILES = mle_pkg::TILES;
  localparam int CREDITS = mle_pkg::INITIAL_CREDITS;
  localparam int MAX_WINDOWS = 4096;

  // dispatch lies this many cycles after its slot boundary
  localparam int READ_LATENCY = 5;

  // win_credit rises this many cycles after the compute reset's release
  localparam int CREDIT_START = mle_pkg::CREDIT_DELAY;

  // clocks and resets
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;

  always #3.225 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // ports
  logic        win_valid = 1'b0;
  logic        win_first = 1'b0;
  logic [63:0] win_data = '0;
  logic        win_credit;
  logic        res_valid;
  logic        res_first;
  logic [63:0] res_data;
  logic [43:0] ring_in = '0;
  logic [43:0] ring_out;
  logic [15:0] scan_out;
  logic        scan_ring_out;

  mle_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .win_valid     (win_valid),
    .win_first     (win_first),
    .win_data      (win_data),
    .win_credit    (win_credit),
    .res_valid     (res_valid),
    .res_first     (res_first),
    .res_data      (res_data),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_ring_in  (1'b0),
    .scan_out      (scan_out),
    .scan_ring_out (scan_ring_out)
  );

  string test_name;
  int    errors = 0;
  int    cycle = 0;

  // window store, indexed by a serial number that the header carries
  logic [63:0] header_of [MAX_WINDOWS];
  logic [31:0] pixel_of [MAX_WINDOWS][52];
  int          next_serial = 0;
  int          next_pass [MAX_WINDOWS];
  int          slot_of [MAX_WINDOWS];
  int          tile_of [MAX_WINDOWS];
  int          head_cycle [MAX_WINDOWS];
  int          dispatch_cycle [MAX_WINDOWS];

  // expectations
  int          arrival_order [$];
  int          result_order [$];
  int          arrivals = 0;
  int          dispatched = 0;
  int          finished = 0;
  int          results = 0;
  int          latency = -1;
  int          credits_seen = 0;
  int          headers_sent = 0;
  int          cuts_sent = 0;
  int          credit_cycles [$];
  int          free_cycles [$];
  int          buffer_peak = 0;
  int          worst_bursts = 0;
  bit          abort_send = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d at cycle %0d: %s", errors, cycle, message);
  endtask

  // Both counts step at the falling edge, so every check at the rising edge
  // sees the number of the cycle that the edge ends. core_cycle is zero in
  // the first cycle after the compute reset's release.
  int core_cycle = -1;

  always @(negedge clk) begin
    cycle++;
    if (!dut.core_rst_n) begin
      core_cycle = -1;
    end else begin
      core_cycle++;
    end
  end

  function automatic int dut_phase();
    return dut.u_dispatch.slot_index * P + dut.u_dispatch.tile_index * (P / 4) + dut.u_dispatch.quarter;
  endfunction

  always @(posedge clk) begin
    if (dut.core_rst_n && dut_phase() != core_cycle % ROTATION) begin
      fail($sformatf("phase %0d, expected %0d", dut_phase(), core_cycle % ROTATION));
    end
  end

  // sender
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_seen = 0;
    end else if (win_credit) begin
      credits_seen++;
      credit_cycles.push_back(core_cycle);
    end
  end

  function automatic int make_window(input bit messy);
    int serial;
    serial = next_serial;
    next_serial++;
    header_of[serial] = {24'(serial), 12'($urandom), 12'($urandom), 12'($urandom), messy ? 4'($urandom) : 4'd0};
    for (int p = 0; p < 52; p++) begin
      pixel_of[serial][p] = p < 49 ? $urandom : 32'd0;
    end
    // the sender puts noise in the unused upper half of the last beat
    if (messy) begin
      pixel_of[serial][49] = $urandom | 32'd1;
    end
    next_pass[serial] = 0;
    slot_of[serial] = -1;
    tile_of[serial] = -1;
    return serial;
  endfunction

  task automatic drive_beat(input logic first, input logic [63:0] data);
    @(posedge clk);
    win_valid <= 1'b1;
    win_first <= first;
    win_data <= data;
  endtask

  task automatic drive_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_data <= 64'($urandom) << 32 | 64'($urandom);
    end
  endtask

  task automatic wait_credit();
    while (credits_seen - headers_sent <= 0 && !abort_send) begin
      drive_idle(1);
    end
  endtask

  // A window's header and the given number of pixel beats, 25 for a whole
  // window. gap is the percentage of cycles with win_valid low.
  task automatic send_window(input int serial, input int beats, input int gap, input bit use_credit);
    if (use_credit) begin
      wait_credit();
    end
    if (abort_send) begin
      return;
    end
    headers_sent++;
    drive_beat(1'b1, header_of[serial]);
    for (int i = 0; i < beats; i++) begin
      while ($urandom_range(99) < gap) begin
        drive_idle(1);
      end
      if (abort_send) begin
        return;
      end
      drive_beat(1'b0, {pixel_of[serial][2*i+1], pixel_of[serial][2*i]});
    end
    if (beats == 25) begin
      arrival_order.push_back(serial);
    end
  endtask

  task automatic send_stream(input int count, input int gap);
    int serial;
    for (int n = 0; n < count && !abort_send; n++) begin
      serial = make_window($urandom_range(3) == 0);
      send_window(serial, 25, gap, 1'b1);
    end
    drive_idle(1);
  endtask

  // window-bus monitor at the first tile's input, which is the feeder's
  // window-bus register
  int tile_serial [TILES];
  int tile_word [TILES];
  int tile_due [TILES];
  bit tile_busy [TILES];

  task automatic clear_monitor();
    arrival_order.delete();
    result_order.delete();
    for (int k = 0; k < TILES; k++) begin
      tile_busy[k] = 1'b0;
    end
    arrivals = 0;
  endtask

  always @(posedge clk) begin
    logic [127:0] data;
    logic [127:0] expected;
    int k;
    int serial;
    int pass;
    int slot;
    int boundary;
    if (!dut.core_rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        tile_busy[t] = 1'b0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (tile_busy[t] && cycle >= tile_due[t] && !(dut.u_tile_0.wb_in_valid && dut.u_tile_0.wb_in_sel == 4'(1 << t))) begin
          fail($sformatf("tile %0d missed word %0d of window %0d", t, tile_word[t], tile_serial[t]));
          tile_busy[t] = 1'b0;
        end
      end
      if (dut.u_tile_0.wb_in_valid) begin
        data = dut.u_tile_0.wb_in_data;
        k = -1;
        for (int t = 0; t < TILES; t++) begin
          if (dut.u_tile_0.wb_in_sel == 4'(1 << t)) begin
            k = t;
          end
        end
        if (k < 0) begin
          fail($sformatf("select %b is not one-hot", dut.u_tile_0.wb_in_sel));
        end else if (dut.u_tile_0.wb_in_head) begin
          serial = int'(data[63:40]);
          pass = int'(data[67:64]);
          slot = int'(data[69:68]);
          boundary = (dut_phase() - READ_LATENCY + ROTATION) % ROTATION;
          if (tile_busy[k]) begin
            fail($sformatf("head beat for tile %0d during a pass", k));
          end
          if (serial >= next_serial) begin
            fail($sformatf("unknown window %0d", serial));
          end else begin
            expected = {58'd0, 2'(slot), 4'(pass), header_of[serial][63:4], 4'd0};
            if (data !== expected) begin
              fail($sformatf("head beat %h, expected %h", data, expected));
            end
            if (boundary != slot * P + k * (P / 4)) begin
              fail($sformatf("head of tile %0d slot %0d at phase %0d", k, slot, boundary + READ_LATENCY));
            end
            if (pass != next_pass[serial]) begin
              fail($sformatf("window %0d pass %0d, expected %0d", serial, pass, next_pass[serial]));
            end
            if (pass == 0) begin
              if (arrival_order.size() == 0) begin
                fail($sformatf("window %0d dispatched but none is waiting", serial));
              end else begin
                if (arrival_order[0] != serial) begin
                  fail($sformatf("window %0d dispatched before window %0d", serial, arrival_order[0]));
                end
                void'(arrival_order.pop_front());
              end
              if (k != arrivals % TILES) begin
                fail($sformatf("window %0d, number %0d since reset, sent to tile %0d", serial, arrivals, k));
              end
              arrivals++;
              dispatched++;
              slot_of[serial] = slot;
              tile_of[serial] = k;
              dispatch_cycle[serial] = cycle;
              result_order.push_back(serial);
            end else begin
              if (slot != slot_of[serial] || k != tile_of[serial]) begin
                fail($sformatf("window %0d moved to tile %0d slot %0d", serial, k, slot));
              end
              if (cycle != head_cycle[serial] + ROTATION) begin
                fail($sformatf("window %0d pass %0d after %0d cycles", serial, pass, cycle - head_cycle[serial]));
              end
            end
            head_cycle[serial] = cycle;
            next_pass[serial] = pass + 1;
            tile_busy[k] = 1'b1;
            tile_serial[k] = serial;
            tile_word[k] = 0;
            tile_due[k] = cycle + 2;
          end
        end else begin
          if (!tile_busy[k] || cycle != tile_due[k]) begin
            fail($sformatf("stray pixel beat for tile %0d", k));
          end else begin
            serial = tile_serial[k];
            expected = {pixel_of[serial][4*tile_word[k]+3], pixel_of[serial][4*tile_word[k]+2],
                        pixel_of[serial][4*tile_word[k]+1], pixel_of[serial][4*tile_word[k]]};
            if (tile_word[k] == 12) begin
              expected[127:32] = '0;
            end
            if (data !== expected) begin
              fail($sformatf("window %0d word %0d is %h, expected %h", serial, tile_word[k], data, expected));
            end
            if (tile_word[k] == 12) begin
              tile_busy[k] = 1'b0;
              if (next_pass[serial] == mle_pkg::PASSES) begin
                finished++;
                free_cycles.push_back(core_cycle);
              end
            end else begin
              tile_word[k]++;
              tile_due[k] = cycle + 2;
            end
          end
        end
      end
    end
  end

  // result port
  int result_word = 0;
  int result_serial = -1;

  always @(posedge clk) begin
    if (!dut.core_rst_n) begin
      result_word = 0;
    end else if (res_valid) begin
      if (res_first) begin
        if (result_word != 0) begin
          fail("result burst cut short");
        end
        if (result_order.size() == 0) begin
          fail("result with no window dispatched");
        end else begin
          result_serial = result_order.pop_front();
          if (res_data[63:4] != header_of[result_serial][63:4]) begin
            fail($sformatf("result header %h, expected window %0d", res_data, result_serial));
          end
          if (latency < 0) begin
            latency = cycle - dispatch_cycle[result_serial];
          end else if (cycle - dispatch_cycle[result_serial] != latency) begin
            fail($sformatf("window %0d latency %0d, others %0d", result_serial, cycle - dispatch_cycle[result_serial], latency));
          end
        end
        results++;
        result_word = 1;
      end else if (result_word == 0) begin
        fail("result word without a first word");
      end else begin
        result_word = result_word == 5 ? 0 : result_word + 1;
      end
    end else if (result_word != 0) begin
      fail("result burst with a gap");
      result_word = 0;
    end
  end

  // write buffer watch
  always @(posedge clk) begin
    if (dut.core_rst_n) begin
      if (int'(dut.u_ingress.buffer_count) > buffer_peak) begin
        buffer_peak = int'(dut.u_ingress.buffer_count);
      end
    end
  end

  // the worst burst: a window's last word, then the next header with the
  // header word of the window, while a replay read holds the buffer
  logic last_pushed = 1'b0;

  always @(posedge clk) begin
    if (last_pushed && dut.u_ingress.open && dut.u_ingress.push && dut.u_ingress.buffer_count != 0 && !dut.u_ingress.pop) begin
      worst_bursts++;
    end
    last_pushed = dut.u_ingress.push & dut.u_ingress.last_beat;
  end

  // ring
  task automatic ring_access(input bit write, input int hop, input logic [5:0] address, input logic [31:0] data,
                             output logic [43:0] flit);
    int waited;
    @(posedge ring_clk);
    ring_in <= {1'b1, write, 1'b0, 3'(hop), address, data};
    @(posedge ring_clk);
    ring_in <= '0;
    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
    end while (!ring_out[43] && waited < 20);
    flit = ring_out;
    if (!flit[43]) begin
      fail($sformatf("ring flit to hop %0d address %h lost", hop, address));
    end
  endtask

  task automatic ring_write(input int hop, input logic [5:0] address, input logic [31:0] data);
    logic [43:0] flit;
    ring_access(1'b1, hop, address, data, flit);
    if (!flit[41]) begin
      fail($sformatf("write to hop %0d address %h not acknowledged", hop, address));
    end
  endtask

  task automatic ring_read(input int hop, input logic [5:0] address, output logic [31:0] data);
    logic [43:0] flit;
    ring_access(1'b0, hop, address, 32'hdead_beef, flit);
    if (!flit[41]) begin
      fail($sformatf("read of hop %0d address %h not acknowledged", hop, address));
    end
    data = flit[31:0];
  endtask

  task automatic ring_expect(input int hop, input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(hop, address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
    end
  endtask

  task automatic refresh(input int hop);
    logic [31:0] status;
    int polls;
    ring_write(hop, 6'h10, 32'h2);
    polls = 0;
    do begin
      ring_read(hop, 6'h01, status);
      polls++;
    end while (status[1] && polls < 20);
    if (status[1]) begin
      fail($sformatf("refresh of hop %0d never finished", hop));
    end
  endtask

  task automatic expect_counters(input int received, input int dropped, input int cut, input int discarded);
    refresh(0);
    ring_expect(0, 6'h02, 32'(received), "windows_received");
    ring_expect(0, 6'h03, 32'(dropped), "windows_dropped");
    ring_expect(0, 6'h04, 32'(cut), "windows_cut");
    ring_expect(0, 6'h05, 32'(discarded), "beats_discarded");
  endtask

  task automatic set_pause(input bit value);
    ring_write(0, 6'h00, {31'd0, value});
  endtask

  // empty: no window waiting and none in a slot; idle: no window in a slot
  task automatic expect_empty(input bit value);
    logic [31:0] status;
    ring_read(0, 6'h01, status);
    if (status[2] !== value) begin
      fail($sformatf("empty reads %b, expected %b", status[2], value));
    end
  endtask

  task automatic expect_idle(input bit value);
    logic [31:0] status;
    ring_read(0, 6'h01, status);
    if (status[0] !== value) begin
      fail($sformatf("idle reads %b, expected %b", status[0], value));
    end
  endtask

  // runs until every dispatched window has left the result port
  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((arrival_order.size() != 0 || result_order.size() != 0 || result_word != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (arrival_order.size() != 0 || result_order.size() != 0) begin
      fail($sformatf("%0d windows waiting and %0d results missing after %0d cycles",
                     arrival_order.size(), result_order.size(), limit));
    end
    repeat (40) @(posedge clk);
  endtask

  // checks win_credit against the start-up rule from the release onwards
  task automatic check_startup();
    int first;
    int count;
    wait (dut.core_rst_n === 1'b1);
    credit_cycles.delete();
    repeat (CREDIT_START + CREDITS + 20) @(posedge clk);
    if (credit_cycles.size() < CREDITS) begin
      fail($sformatf("%0d credits after the reset, expected %0d", credit_cycles.size(), CREDITS));
    end else begin
      first = credit_cycles[0];
      if (first != CREDIT_START) begin
        fail($sformatf("first credit in cycle %0d after the release, expected %0d", first, CREDIT_START));
      end
      for (int i = 1; i < CREDITS; i++) begin
        if (credit_cycles[i] != first + i) begin
          fail($sformatf("credit %0d in cycle %0d, not consecutive", i, credit_cycles[i]));
        end
      end
    end
    count = credit_cycles.size();
    if (count > CREDITS) begin
      fail($sformatf("%0d credits with no window returned", count));
    end
  endtask

  // tests

  task automatic test_credits();
    int serial;
    int credit_mark;
    int returned_at;
    check_startup();
    // one window: its credit comes back after the last read of pass 10
    serial = make_window(1'b0);
    send_window(serial, 25, 0, 1'b1);
    drive_idle(1);
    credit_mark = credits_seen;
    drain(40 * P);
    if (credits_seen != credit_mark + 1) begin
      fail($sformatf("%0d credits returned for one window", credits_seen - credit_mark));
    end else begin
      returned_at = credit_cycles[credit_cycles.size() - 1];
      // the credit leaves a cycle before the last word reaches the
      // window-bus register
      if (returned_at != free_cycles[0] - 1) begin
        fail($sformatf("credit %0d cycles after the last beat of pass 10", returned_at - free_cycles[0]));
      end
    end
    $display("credit returned %0d cycles after the last beat of pass 10", returned_at - free_cycles[0]);
    expect_counters(1, 0, 0, 0);
  endtask

  task automatic test_order();
    check_startup();
    send_stream(120, 20);
    drain(300 * P);
    if (dispatched != 120 || finished != 120 || results != 120) begin
      fail($sformatf("dispatched %0d, finished %0d, results %0d of 120", dispatched, finished, results));
    end
    if (credits_seen != CREDITS + 120) begin
      fail($sformatf("%0d credits, expected %0d", credits_seen, CREDITS + 120));
    end
    expect_counters(120, 0, 0, 0);
    expect_empty(1'b1);
    refresh(5);
    ring_expect(5, 6'h00, 32'd120, "results_sent");
  endtask

  task automatic test_burst();
    check_startup();
    // no gaps inside or between windows, for as long as credits last
    send_stream(200, 0);
    drain(300 * P);
    if (finished != 200) begin
      fail($sformatf("%0d of 200 windows finished", finished));
    end
    if (worst_bursts == 0) begin
      fail("the worst burst never happened");
    end
    if (buffer_peak > 4) begin
      fail($sformatf("write buffer held %0d words", buffer_peak));
    end
    $display("write buffer peak %0d words, %0d worst bursts", buffer_peak, worst_bursts);
    expect_counters(200, 0, 0, 0);
  endtask

  task automatic test_link();
    int serial;
    int credit_mark;
    int blocked [2];
    check_startup();

    // beats before any header
    drive_beat(1'b0, 64'h1);
    drive_beat(1'b0, 64'h2);
    drive_beat(1'b0, 64'h3);
    drive_idle(3);
    expect_counters(0, 0, 0, 3);

    // two beats after the 25th
    serial = make_window(1'b0);
    send_window(serial, 25, 10, 1'b1);
    drive_beat(1'b0, 64'h4);
    drive_beat(1'b0, 64'h5);
    drive_idle(3);
    expect_counters(1, 0, 0, 5);

    // a header cuts a partial window, whose credit comes back
    credit_mark = credits_seen - headers_sent;
    serial = make_window(1'b0);
    send_window(serial, 10, 10, 1'b1);
    cuts_sent++;
    serial = make_window(1'b0);
    send_window(serial, 25, 10, 1'b1);
    drive_idle(10);
    if (credits_seen - headers_sent != credit_mark - 1) begin
      fail($sformatf("credit balance %0d after a cut, expected %0d", credits_seen - headers_sent, credit_mark - 1));
    end
    drain(40 * P);
    expect_counters(2, 0, 1, 5);

    // a cut with no pixel beat at all
    serial = make_window(1'b0);
    send_window(serial, 0, 0, 1'b1);
    cuts_sent++;
    serial = make_window(1'b0);
    send_window(serial, 25, 0, 1'b1);
    drive_idle(1);
    drain(40 * P);
    expect_counters(3, 0, 2, 5);

    // Fill every bank while paused. Three windows went to banks 0 to 2, so
    // bank 3 is next and the 73rd window finds it full.
    set_pause(1'b1);
    repeat (8) @(posedge clk);
    credit_mark = credits_seen;
    send_stream(CREDITS, 5);
    drive_idle(200);
    expect_empty(1'b0);
    expect_idle(1'b1);
    if (dispatched != 3) begin
      fail($sformatf("%0d windows dispatched while paused", dispatched));
    end
    blocked[0] = make_window(1'b0);
    send_window(blocked[0], 25, 0, 1'b0);
    blocked[1] = make_window(1'b0);
    send_window(blocked[1], 25, 0, 1'b0);
    drive_idle(10);
    // the dropped windows are not waiting
    void'(arrival_order.pop_back());
    void'(arrival_order.pop_back());
    expect_counters(3 + CREDITS, 2, 2, 5);
    if (credits_seen != credit_mark) begin
      fail("credit returned while paused");
    end
    set_pause(1'b0);
    drain(300 * P);
    if (credits_seen != credit_mark + CREDITS) begin
      fail($sformatf("%0d credits back after the drops, expected %0d", credits_seen - credit_mark, CREDITS));
    end
    // the rotation did not advance, so the next window goes to tile 3
    serial = make_window(1'b0);
    send_window(serial, 25, 0, 1'b1);
    drive_idle(1);
    drain(40 * P);
    if (tile_of[serial] != 3) begin
      fail($sformatf("window after the drops went to tile %0d", tile_of[serial]));
    end
    expect_counters(4 + CREDITS, 2, 2, 5);
    expect_empty(1'b1);

    // A stream of cuts during replay reads, every header with a credit.
    // Twelve whole windows keep every slot busy.
    send_stream(12, 0);
    wait (dispatched == 4 + CREDITS + 12);
    for (int n = 0; n < 120; n++) begin
      serial = make_window(1'b0);
      send_window(serial, n % 3 == 2 ? 0 : 2, 0, 1'b1);
      cuts_sent++;
    end
    serial = make_window(1'b0);
    send_window(serial, 25, 0, 1'b1);
    drive_idle(1);
    drain(300 * P);
    $display("write buffer peak %0d words", buffer_peak);
    expect_counters(17 + CREDITS, 2, 122, 5);
    expect_empty(1'b1);
  endtask

  task automatic test_pause();
    int serial;
    check_startup();
    expect_empty(1'b1);
    set_pause(1'b1);
    repeat (4) @(posedge clk);
    send_stream(12, 10);
    repeat (4 * ROTATION) @(posedge clk);
    if (dispatched != 0) begin
      fail($sformatf("%0d windows dispatched while paused", dispatched));
    end
    expect_empty(1'b0);
    set_pause(1'b0);
    // pause set again after some dispatches: running windows finish
    wait (dispatched > 0);
    set_pause(1'b1);
    repeat (10) @(posedge clk);
    serial = dispatched;
    repeat (40 * P) @(posedge clk);
    if (finished != serial || dispatched != serial) begin
      fail($sformatf("%0d of %0d dispatched windows finished under pause, %0d dispatched",
                     finished, serial, dispatched));
    end
    if (dispatched == 12 || dispatched == 0) begin
      fail($sformatf("pause did not hold, %0d dispatched", dispatched));
    end
    set_pause(1'b0);
    drain(300 * P);
    expect_empty(1'b1);
    expect_counters(12, 0, 0, 0);
  endtask

  task automatic test_reset();
    logic [31:0] data;
    check_startup();
    ring_write(0, 6'h3f, 32'h1234_5678);
    ring_write(5, 6'h3f, 32'h8765_4321);
    fork
      send_stream(60, 10);
    join_none
    wait (results >= 3);
    refresh(0);
    // assert the reset in the middle of a result burst
    wait (res_valid && !res_first);
    abort_send = 1'b1;
    #1.3;
    rst_n = 1'b0;
    #0.5;
    if (res_valid !== 1'b0 || res_data !== '0 || win_credit !== 1'b0) begin
      fail("ports not low after the reset's assertion");
    end
    // beats during the reset are uncounted, and a refresh waits for it
    fork
      begin
        ring_write(0, 6'h10, 32'h2);
      end
      begin
        for (int i = 0; i < 60; i++) begin
          drive_beat(1'b0, 64'(i));
          if (res_valid || win_credit) begin
            fail("port active during the reset");
          end
        end
      end
    join
    ring_read(0, 6'h01, data);
    if (!data[1]) begin
      fail("refresh finished during the compute reset");
    end
    ring_expect(0, 6'h3f, 32'h1234_5678, "feeder scratch after the compute reset");
    ring_expect(5, 6'h3f, 32'h8765_4321, "collector scratch after the compute reset");
    ring_read(0, 6'h02, data);
    if (data == 0) begin
      fail("snapshot lost in the compute reset");
    end
    clear_monitor();
    abort_send = 1'b0;
    headers_sent = 0;
    // Beats run on until the first cycle after the release, and only that
    // one counts.
    rst_n = 1'b1;
    @(posedge dut.core_rst_n);
    @(negedge clk);
    @(negedge clk);
    win_valid <= 1'b0;
    check_startup();
    expect_counters(0, 0, 0, 1);
    send_stream(20, 10);
    drain(300 * P);
    expect_counters(20, 0, 0, 1);
    expect_empty(1'b1);
  endtask

  task automatic test_ring_reset();
    logic [31:0] data;
    logic [43:0] flit;
    int dispatch_mark;
    check_startup();
    ring_write(0, 6'h3f, 32'hcafe_f00d);
    ring_write(5, 6'h3f, 32'hfeed_beef);
    expect_counters(0, 0, 0, 0);
    fork
      send_stream(40, 10);
    join_none
    repeat (2 * ROTATION) @(posedge clk);
    refresh(0);
    set_pause(1'b1);
    repeat (2 * ROTATION) @(posedge clk);
    dispatch_mark = dispatched;
    // a read in flight is lost with the reset
    @(posedge ring_clk);
    ring_in <= {1'b1, 1'b0, 1'b0, 3'd5, 6'h3f, 32'd0};
    @(posedge ring_clk);
    ring_in <= {1'b1, 1'b1, 1'b0, 3'd0, 6'h10, 32'h2};
    @(posedge ring_clk);
    ring_in <= '0;
    #3;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    if (ring_out !== '0) begin
      fail("ring output active during the ring reset");
    end
    #5;
    ring_rst_n = 1'b1;
    // a write in the first ring cycle after the release
    @(posedge dut.ring_core_rst_n);
    @(negedge ring_clk);
    ring_in <= {1'b1, 1'b1, 1'b0, 3'd0, 6'h3f, 32'h0bad_cafe};
    @(negedge ring_clk);
    ring_in <= '0;
    for (int i = 0; i < 8; i++) begin
      @(posedge ring_clk);
      if (ring_out[43] && !ring_out[41]) begin
        fail("flit from before the ring reset arrived");
      end
      if (ring_out[43] && ring_out[42]) begin
        flit = ring_out;
      end
    end
    if (flit[41] !== 1'b1 || flit[37:32] !== 6'h3f) begin
      fail("write after the ring reset not acknowledged");
    end
    ring_expect(0, 6'h3f, 32'h0bad_cafe, "feeder scratch written after the ring reset");
    ring_expect(5, 6'h3f, 32'h0, "collector scratch after the ring reset");
    ring_expect(0, 6'h00, 32'h0, "control after the ring reset");
    ring_read(0, 6'h01, data);
    if (data[1] !== 1'b0) begin
      fail("refresh_busy set after the ring reset");
    end
    ring_expect(0, 6'h02, 32'h0, "windows_received after the ring reset");
    ring_expect(5, 6'h00, 32'h0, "results_sent after the ring reset");
    // pause went with the reset, so dispatch resumes
    drain(300 * P);
    if (dispatched == dispatch_mark) begin
      fail("dispatch did not resume after the ring reset");
    end
    expect_counters(40, 0, 0, 0);
    refresh(5);
    ring_expect(5, 6'h00, 32'd40, "results_sent");
  endtask

  task automatic test_registers();
    logic [43:0] flit;
    check_startup();
    ring_write(0, 6'h3f, 32'h5555_aaaa);
    ring_write(5, 6'h3f, 32'haaaa_5555);
    ring_expect(0, 6'h3f, 32'h5555_aaaa, "feeder scratch");
    ring_expect(5, 6'h3f, 32'haaaa_5555, "collector scratch");
    ring_write(0, 6'h00, 32'hffff_ffff);
    ring_expect(0, 6'h00, 32'h1, "control");
    ring_write(0, 6'h00, 32'h0);
    ring_expect(0, 6'h10, 32'h0, "feeder command");
    ring_expect(0, 6'h20, 32'h0, "unmapped feeder address");
    ring_write(0, 6'h20, 32'h1);
    ring_expect(5, 6'h01, 32'h0, "collector status");
    ring_expect(5, 6'h22, 32'h0, "unmapped collector address");
    ring_write(0, 6'h02, 32'h77);
    ring_expect(0, 6'h02, 32'h0, "read-only windows_received");
    // a flit past the last node leaves unacknowledged
    ring_access(1'b0, 6, 6'h3f, 32'h1, flit);
    if (flit[41] || flit[40:38] != 3'd0) begin
      fail($sformatf("flit for hop 6 left as %h", flit));
    end
    // an acknowledged flit passes every later node unchanged
    ring_access(1'b0, 1, 6'h3f, 32'h1, flit);
    if (!flit[41] || flit[40:38] != 3'd0) begin
      fail($sformatf("flit for hop 1 left as %h", flit));
    end
    expect_empty(1'b1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "order";
    end
    // assert both resets as an edge, so that four-state flops see it
    #0.1;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1.1;
    rst_n = 1'b1;
    // no output is unknown once both domains are out of reset
    wait (dut.core_rst_n === 1'b1);
    @(posedge ring_clk);
    if ($isunknown({win_credit, res_valid, res_first, res_data, ring_out, scan_out, scan_ring_out})) begin
      fail("an output is unknown after the reset");
    end
    case (test_name)
      "credits": test_credits();
      "order": test_order();
      "burst": test_burst();
      "link": test_link();
      "pause": test_pause();
      "reset": test_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      default: fail($sformatf("no test %s", test_name));
    endcase
    $display("%s: %0d windows dispatched, %0d finished, %0d results, latency %0d, %0d errors",
             test_name, dispatched, finished, results, latency, errors);
    if (errors != 0) begin
      $fatal(1, "TEST FAILED");
    end
    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "TEST FAILED: timeout");
  end

endmodule
