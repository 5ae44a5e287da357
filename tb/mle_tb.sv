module mle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mle_tb_pkg::*;

  localparam realtime RING_START = 17.3ns;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic win_valid;
  logic win_first;
  logic [63:0] win_data;
  logic win_credit;
  logic res_valid;
  logic res_first;
  logic [63:0] res_data;
  logic [43:0] ring_in;
  logic [43:0] ring_out;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic scan_ring_in;
  logic [15:0] scan_out;
  logic scan_ring_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_ring_in  (scan_ring_in),
    .scan_out      (scan_out),
    .scan_ring_out (scan_ring_out)
  );

  string test_name = "workload";
  int seed = 1;
  real period_ns = 6.45;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) clk = ~clk;
  end

  initial begin
    #(RING_START);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // pins
  // The resets fall 1 ps after the start, so that every asynchronous clear
  // sees an edge even when the simulator starts the design in a random state.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    win_valid = 1'b0;
    win_first = 1'b0;
    win_data = '0;
    ring_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    scan_ring_in = 1'b0;
  end

  always @(bench::drive_resets) begin
    rst_n = bench::rst_level;
    ring_rst_n = bench::ring_rst_level;
    test_mode = bench::test_mode_level;
  end

  // outputs are sampled on the rising edge and inputs driven on the falling one
  always @(posedge clk) begin
    bench::compute_edge(win_credit, res_valid, res_first, res_data);
    -> bench::clock_rise;
  end

  always @(negedge clk) begin
    bench::link_edge(win_valid, win_first, win_data);
    -> bench::clock_fall;
  end

  // ring side
  always @(posedge ring_clk) begin
    bench::ring_edge(ring_out);
    -> bench::ring_rise;
  end

  always @(negedge ring_clk) begin
    ring_in = bench::ring_drive();
    -> bench::ring_fall;
  end

  // watchdog
  initial begin
    static longint limit = 200000;
    void'($value$plusargs("watchdog=%d", limit));
    repeat (limit) @(posedge clk);
    bench::fail($sformatf("watchdog: run not finished after %0d cycles", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("run %s, seed %0d, clk period %0.3f ns, pass %0d cycles", test_name, seed, period_ns, PASS_CYCLES);
    bench::run(test_name, seed);
    $display("%0d fits checked, %0d errors, %0d cycles", bench::fits_checked, bench::errors, bench::cycle);
    if (bench::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
