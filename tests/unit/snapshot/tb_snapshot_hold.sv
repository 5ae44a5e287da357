module tb_snapshot_hold;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FLIT = mle_pkg::FLIT_WIDTH;

  typedef enum {TILE, FEEDER, COLLECTOR} unit_t;

  logic            clk = 1'b0;
  logic            ring_clk = 1'b0;
  logic            rst_port_n = 1'b0;
  logic            ring_rst_port_n = 1'b0;
  logic            rst_n;
  logic            ring_rst_n;

  // tile register port
  logic            ring_access = 1'b0;
  logic            ring_write = 1'b0;
  logic [5:0]      ring_addr = '0;
  logic [31:0]     ring_wdata = '0;
  logic [31:0]     ring_rdata;

  // feeder and collector ring nodes
  logic [FLIT-1:0] feeder_in = '0;
  logic [FLIT-1:0] feeder_out;
  logic [FLIT-1:0] collector_in = '0;
  logic [FLIT-1:0] collector_out;

  logic            counting = 1'b0;
  logic [31:0]     sent;
  logic [31:0]     flagged;

  unit_t           unit;
  logic            request;
  logic            acknowledge;
  logic [127:0]    snapshots;
  logic [127:0]    last;
  logic            watching = 1'b0;
  int              rises = 0;
  int              rises_seen = 0;
  int              windows = 0;
  int              copies = 0;
  int              violations = 0;
  string           current = "first refresh";
  int              errors = 0;
  int              trials = 0;
  int              failing = 0;
  int              previous = 0;
  int              done_uncopied = 0;

  // The compute clock starts 1.237 ns late, so that on the 1 ps grid none of
  // its edges meets a ring edge and the phase between the two keeps moving.
  initial begin
    #1.237;
    forever #3.225 clk = ~clk;
  end

  always #20 ring_clk = ~ring_clk;

  mle_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_port_n),
    .test_mode  (1'b0),
    .rst_n_sync (rst_n)
  );

  mle_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_port_n),
    .test_mode  (1'b0),
    .rst_n_sync (ring_rst_n)
  );

  // moving counts, cleared by the compute reset like those of the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
      flagged <= '0;
    end else if (counting) begin
      sent <= sent + 32'd1;
      if (sent[0]) begin
        flagged <= flagged + 32'd1;
      end
    end
  end

  mle_tile_settings u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_access (ring_access),
    .ring_write  (ring_write),
    .ring_addr   (ring_addr),
    .ring_wdata  (ring_wdata),
    .ring_rdata  (ring_rdata),
    .idle        (1'b1),
    .fit_sent    (counting),
    .fit_flagged (sent[0]),
    .settings    ()
  );

  mle_feeder_regs u_feeder (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .flit_in          (feeder_in),
    .flit_out         (feeder_out),
    .windows_held     (1'b0),
    .slots_busy       (1'b0),
    .windows_received (sent),
    .windows_dropped  (flagged),
    .windows_cut      (~sent),
    .beats_discarded  (sent + flagged),
    .pause            ()
  );

  mle_top_collector_regs u_collector (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .flit_in      (collector_in),
    .flit_out     (collector_out),
    .results_sent (sent)
  );

  // unit under test
  always_comb begin
    case (unit)
      TILE: begin
        request = u_tile.request;
        acknowledge = u_tile.acknowledge;
        snapshots = {62'd0, u_tile.snapshot_done, u_tile.snapshot_refused,
                     u_tile.snapshot_done_count, u_tile.snapshot_flagged_count};
      end
      FEEDER: begin
        request = u_feeder.request;
        acknowledge = u_feeder.acknowledge;
        snapshots = {u_feeder.snap_received, u_feeder.snap_dropped,
                     u_feeder.snap_cut, u_feeder.snap_discarded};
      end
      default: begin
        request = u_collector.request;
        acknowledge = u_collector.acknowledge;
        snapshots = {96'd0, u_collector.snap_sent};
      end
    endcase
  end

  // hold window
  always @(posedge acknowledge) begin
    rises++;
  end

  // The acknowledge rises at a clk edge and a compute reset can clear it
  // before the next one, so the window opens on the count of its rises. It
  // closes at the first edge that sees the request low.
  always @(posedge clk) begin
    if (request && !watching && rises != rises_seen) begin
      windows++;
    end
    watching <= request & (watching | (rises != rises_seen));
    rises_seen <= rises;
    last <= snapshots;
    if (unit == TILE && u_tile.copy) begin
      copies++;
    end
  end

  snapshot_stable: assert property (@(posedge clk) watching |-> snapshots === last)
    else begin
      violations++;
      if (violations <= 3) begin
        $error("%s: snapshot changed from %h to %h while the request is high", current, last, snapshots);
      end
    end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $error("%s", what);
    end
  endtask

  // one access to the unit under test
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    logic [FLIT-1:0] flit;
    flit = {1'b1, write, 1'b0, 3'd0, address, data};
    @(negedge ring_clk);
    case (unit)
      TILE: begin
        ring_access = 1'b1;
        ring_write = write;
        ring_addr = address;
        ring_wdata = data;
        #1;
        value = ring_rdata;
      end
      FEEDER: feeder_in = flit;
      default: collector_in = flit;
    endcase
    @(negedge ring_clk);
    ring_access = 1'b0;
    ring_write = 1'b0;
    feeder_in = '0;
    collector_in = '0;
    if (unit != TILE) begin
      flit = unit == FEEDER ? feeder_out : collector_out;
      if (flit[43:41] !== {1'b1, write, 1'b1}) begin
        fail($sformatf("flit %h not acknowledged", flit));
      end
      value = flit[31:0];
    end
  endtask

  task automatic command(input logic apply);
    logic [31:0] value;
    access(1'b1, 6'h10, apply ? 32'h1 : 32'h2, value);
  endtask

  // poll the status until the handshake is over, return the status
  task automatic wait_idle(input string what, output logic [31:0] status);
    logic [5:0] address;
    int         busy_bit;
    int         polls;
    address = unit == TILE ? 6'h11 : 6'h01;
    busy_bit = unit == TILE ? 0 : 1;
    polls = 0;
    do begin
      access(1'b0, address, '0, status);
      polls++;
    end while (status[busy_bit] && polls < 200);
    if (status[busy_bit] || acknowledge || request) begin
      fail({what, ": handshake did not return to rest"});
    end
  endtask

  task automatic expect_read(input string what, input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, value, address, expected));
    end
  endtask

  // a refresh with the counts standing still must return them
  task automatic fresh_refresh(input string what);
    logic [31:0] status;
    command(1'b0);
    wait_idle(what, status);
    case (unit)
      TILE: begin
        if (status[3:0] !== 4'b1010) begin
          fail($sformatf("%s: status %b, expected defaults and done", what, status[3:0]));
        end
        expect_read(what, 6'h12, sent);
        expect_read(what, 6'h13, flagged);
      end
      FEEDER: begin
        expect_read(what, 6'h02, sent);
        expect_read(what, 6'h03, flagged);
        expect_read(what, 6'h04, ~sent);
        expect_read(what, 6'h05, sent + flagged);
      end
      default: begin
        expect_read(what, 6'h00, sent);
      end
    endcase
  endtask

  // a handshake with a compute reset asserted some cycles after the request
  // is seen, then a fresh refresh
  task automatic trial(input logic apply, input int delay, input realtime pulse, input realtime skew);
    string        what;
    logic [127:0] start_value;
    logic [31:0]  status;
    int           windows_before;
    int           copies_before;
    int           violations_before;
    what = $sformatf("%s %s, reset %0.1f ns after clk edge %0d of the request, %0.0f ns long",
                     unit.name(), apply ? "apply" : "refresh", skew, delay, pulse);
    current = what;
    violations_before = violations;
    counting = 1'b1;

    // the feeder and collector raise the request before the write ends
    fork
      command(apply);
      begin
        @(posedge clk iff request);
        start_value = snapshots;
        windows_before = windows;
        copies_before = copies;
        repeat (delay) @(posedge clk);
        #(skew);
        rst_port_n = 1'b0;
        #(pulse);
        rst_port_n = 1'b1;
      end
    join

    wait_idle(what, status);
    trials++;
    if (violations != violations_before) begin
      failing++;
      $display("snapshot changed: %s", what);
    end
    if (windows == windows_before) begin
      fail({what, ": the acknowledge never rose with the request high"});
    end
    if (snapshots === start_value) begin
      previous++;
    end
    if (unit == TILE && apply && status[1] && copies == copies_before) begin
      done_uncopied++;
      fail({what, ": the apply reads done without a copy"});
    end
    repeat (20) @(negedge clk);
    counting = 1'b0;
    @(negedge clk);
    fresh_refresh({what, ", next refresh"});
  endtask

  initial begin
    string     name;
    realtime   pulses [11] = '{2.0, 8.0, 20.0, 35.0, 45.0, 50.0, 55.0, 65.0, 90.0, 150.0, 300.0};
    realtime   skews [2] = '{0.4, 3.6};
    int        span;

    if (!$value$plusargs("unit=%s", name)) begin
      $fatal(1, "no +unit= given");
    end
    case (name)
      "tile": unit = TILE;
      "feeder": unit = FEEDER;
      "collector": unit = COLLECTOR;
      default: $fatal(1, "unknown unit %s", name);
    endcase

    repeat (3) @(negedge ring_clk);
    rst_port_n = 1'b1;
    ring_rst_port_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // a refresh without reset measures how long the request stays high
    counting = 1'b1;
    span = 0;
    fork
      command(1'b0);
      begin
        @(posedge clk iff request);
        while (request) begin
          @(posedge clk);
          span++;
        end
      end
    join
    counting = 1'b0;
    repeat (40) @(negedge clk);
    fresh_refresh("first refresh");

    // Resets start from the request's rise until 24 edges past its nominal
    // fall, which is beyond the end of the handshake.
    span = span + 24;
    for (int kind = 0; kind < (unit == TILE ? 2 : 1); kind++) begin
      for (int p = 0; p < $size(pulses); p++) begin
        for (int s = 0; s < $size(skews); s++) begin
          for (int delay = 0; delay <= span; delay++) begin
            trial(kind == 1, delay, pulses[p], skews[s]);
          end
        end
      end
    end

    $display("%s: %0d reset timings, %0d hold windows, %0d returned the previous snapshot, %0d applies read done without a copy, %0d violations in %0d trials, %0d errors",
             name, trials, windows, previous, done_uncopied, violations, failing, errors);
    if (violations != 0 || errors != 0) begin
      $fatal(1, "snapshot hold test failed");
    end
    $finish;
  end

endmodule
