module tb_tile_settings;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = mle_pkg::SETTINGS;

  // register map
  localparam logic [5:0] COMMAND = 6'h10;
  localparam logic [5:0] STATUS = 6'h11;
  localparam logic [5:0] FITS_DONE = 6'h12;
  localparam logic [5:0] FITS_FLAGGED = 6'h13;
  localparam logic [5:0] SCRATCH = 6'h3f;

  // setting indices
  localparam int SIGMA0 = 0;
  localparam int LIMIT = 1;
  localparam int LO = 6;
  localparam int HI = 11;
  localparam int X = 0;
  localparam int Y = 1;
  localparam int N = 2;
  localparam int B = 3;
  localparam int S = 4;

  // values
  localparam logic [31:0] ZERO = 32'h00000000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;
  localparam logic [31:0] MINUS_DENORMAL = 32'h80000001;
  localparam logic [31:0] DENORMAL = 32'h00000001;
  localparam logic [31:0] TINY_NEGATIVE = 32'h8d800000;
  localparam logic [31:0] INFINITY = 32'h7f800000;
  localparam logic [31:0] MINUS_INFINITY = 32'hff800000;
  localparam logic [31:0] NAN = 32'h7fc00000;
  localparam logic [31:0] ONE_FIFTH = 32'h3e4ccccd;
  localparam logic [31:0] QUARTER = 32'h3e800000;
  localparam logic [31:0] LEAST_SIGMA = 32'h3e99999a;
  localparam logic [31:0] BELOW_LEAST_SIGMA = 32'h3e999999;
  localparam logic [31:0] TWO_FIFTHS = 32'h3ecccccd;
  localparam logic [31:0] MINUS_ONE = 32'hbf800000;
  localparam logic [31:0] ONE_HALF = 32'h3fc00000;
  localparam logic [31:0] TWO = 32'h40000000;
  localparam logic [31:0] THREE = 32'h40400000;
  localparam logic [31:0] THREE_HALVES_TWO = 32'h40600000;
  localparam logic [31:0] SEVEN = 32'h40e00000;
  localparam logic [31:0] SEVEN_HALF = 32'h40f00000;
  localparam logic [31:0] BELOW_EIGHT = 32'h40ffffff;
  localparam logic [31:0] EIGHT = 32'h41000000;
  localparam logic [31:0] MINUS_EIGHT = 32'hc1000000;
  localparam logic [31:0] MINUS_EIGHT_HALF = 32'hc1080000;
  localparam logic [31:0] THOUSAND = 32'h447a0000;
  localparam logic [31:0] FIVE_THOUSAND = 32'h459c4000;
  localparam logic [31:0] TWO_MILLION = 32'h49f42400;

  typedef logic [31:0] set_t [WORDS];

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;
  logic        ring_access = 1'b0;
  logic        ring_write = 1'b0;
  logic [5:0]  ring_addr = '0;
  logic [31:0] ring_wdata = '0;
  logic [31:0] ring_rdata;
  logic        idle = 1'b1;
  logic        fit_sent = 1'b0;
  logic        fit_flagged = 1'b0;
  logic [WORDS*32-1:0] settings;

  set_t defaults;
  set_t base;
  set_t applied;
  int   errors = 0;
  int   accepted = 0;
  int   refused = 0;

  always #3.225 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  mle_tile_settings u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (1'b0),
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

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  task automatic ring_write_word(input logic [5:0] address, input logic [31:0] value);
    @(negedge ring_clk);
    ring_access = 1'b1;
    ring_write = 1'b1;
    ring_addr = address;
    ring_wdata = value;
    @(negedge ring_clk);
    ring_access = 1'b0;
    ring_write = 1'b0;
  endtask

  task automatic ring_read_word(input logic [5:0] address, output logic [31:0] value);
    @(negedge ring_clk);
    ring_access = 1'b1;
    ring_write = 1'b0;
    ring_addr = address;
    #1;
    value = ring_rdata;
    @(negedge ring_clk);
    ring_access = 1'b0;
  endtask

  task automatic expect_read(input string what, input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read_word(address, value);
    if (value !== expected) begin
      $error("%s: read %h at %h, expected %h", what, value, address, expected);
      errors++;
    end
  endtask

  task automatic write_set(input set_t values);
    for (int i = 0; i < WORDS; i++) begin
      ring_write_word(6'(i), values[i]);
    end
  endtask

  // poll status until busy clears, return it
  task automatic wait_done(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0] && polls < 100) begin
      ring_read_word(STATUS, status);
      polls++;
    end
    if (status[0]) fail({what, ": busy never cleared"});
  endtask

  task automatic check_applied(input string what, input set_t expected);
    for (int i = 0; i < WORDS; i++) begin
      if (settings[32*i +: 32] !== expected[i]) begin
        $error("%s: applied setting %0d is %h, expected %h", what, i, settings[32*i +: 32], expected[i]);
        errors++;
      end
    end
  endtask

  // write a set, apply it and check the outcome
  task automatic try_set(input string what, input set_t values, input logic good);
    logic [31:0] status;
    write_set(values);
    ring_write_word(COMMAND, 32'h1);
    wait_done(what, status);
    if (good) begin
      accepted++;
      if (status[3:1] !== 3'b001) begin
        $error("%s: status %h, expected done", what, status);
        errors++;
      end
      applied = values;
    end else begin
      refused++;
      if (status[2:1] !== 2'b10) begin
        $error("%s: status %h, expected refused", what, status);
        errors++;
      end
    end
    check_applied(what, applied);
  endtask

  task automatic try_one(input string what, input int index, input logic [31:0] value, input logic good);
    set_t values;
    values = base;
    values[index] = value;
    try_set(what, values, good);
  endtask

  task automatic try_two(input string what, input int first, input logic [31:0] first_value,
                         input int second, input logic [31:0] second_value, input logic good);
    set_t values;
    values = base;
    values[first] = first_value;
    values[second] = second_value;
    try_set(what, values, good);
  endtask

  task automatic send_fits(input int count, input int flagged);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      fit_sent = 1'b1;
      fit_flagged = i < flagged;
      @(negedge clk);
      fit_sent = 1'b0;
      fit_flagged = 1'b0;
    end
  endtask

  task automatic refresh(input string what, output logic [31:0] status);
    ring_write_word(COMMAND, 32'h2);
    wait_done(what, status);
  endtask

  initial begin
    logic [31:0] status;
    set_t values;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    for (int i = 0; i < WORDS; i++) begin
      defaults[i] = mle_pkg::SETTINGS_DEFAULT[32*i +: 32];
    end
    base = defaults;
    base[HI+X] = SEVEN;
    applied = defaults;

    repeat (3) @(negedge ring_clk);
    check_applied("in reset", defaults);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // registers after reset, in the first cycle
    expect_read("sigma0 after reset", 6'h00, 32'h3fa66666);
    for (int i = 0; i < WORDS; i++) begin
      expect_read("default", 6'(i), defaults[i]);
    end
    expect_read("status after reset", STATUS, 32'h0);
    expect_read("fits_done after reset", FITS_DONE, 32'h0);
    expect_read("fits_flagged after reset", FITS_FLAGGED, 32'h0);
    expect_read("scratch after reset", SCRATCH, 32'h0);
    check_applied("after reset", defaults);

    // plain registers
    ring_write_word(SCRATCH, 32'ha5a5f00f);
    expect_read("scratch", SCRATCH, 32'ha5a5f00f);
    expect_read("command reads zero", COMMAND, 32'h0);
    ring_write_word(6'h20, 32'hffffffff);
    expect_read("unmapped", 6'h20, 32'h0);
    ring_write_word(STATUS, 32'hf);
    ring_write_word(FITS_DONE, 32'h55);
    expect_read("status not writable", STATUS, 32'h0);
    expect_read("fits_done not writable", FITS_DONE, 32'h0);
    ring_write_word(COMMAND, 32'h4);
    expect_read("command without a kind", STATUS, 32'h0);

    // refresh gives the defaults flag
    refresh("first refresh", status);
    if (status !== 32'b1010) fail("first refresh status");

    try_set("defaults", defaults, 1'b1);
    refresh("after applying the defaults", status);
    if (status[3] !== 1'b0) fail("defaults flag after applying the default values");

    // accepted sets
    try_set("base", base, 1'b1);
    refresh("after an apply", status);
    if (status[3] !== 1'b0) fail("defaults flag after a good apply");
    try_one("sigma0 1.5", SIGMA0, ONE_HALF, 1'b1);
    try_one("limit -0", LIMIT+X, MINUS_ZERO, 1'b1);
    try_one("limit negative denormal", LIMIT+Y, MINUS_DENORMAL, 1'b1);
    try_one("limit zero", LIMIT+B, ZERO, 1'b1);
    try_two("lo_s and sigma0 at 0.3", LO+S, LEAST_SIGMA, SIGMA0, LEAST_SIGMA, 1'b1);
    try_one("sigma0 at hi_s", SIGMA0, THREE, 1'b1);
    try_two("x bounds at the range ends", LO+X, MINUS_EIGHT, HI+X, BELOW_EIGHT, 1'b1);
    try_two("lo equal to hi", LO+N, THOUSAND, HI+N, THOUSAND, 1'b1);
    try_two("denormal bounds", LO+B, DENORMAL, HI+B, MINUS_DENORMAL, 1'b1);
    try_two("lo_y -0 and hi_y denormal", LO+Y, MINUS_ZERO, HI+Y, DENORMAL, 1'b1);

    // refused sets keep the last good one
    try_one("sigma0 infinite", SIGMA0, INFINITY, 1'b0);
    try_one("limit_b NaN", LIMIT+B, NAN, 1'b0);
    try_one("hi_N minus infinity", HI+N, MINUS_INFINITY, 1'b0);
    try_one("lo_s NaN", LO+S, NAN, 1'b0);
    try_one("lo_x above hi_x", LO+X, SEVEN_HALF, 1'b0);
    try_one("lo_y above hi_y", LO+Y, BELOW_EIGHT, 1'b0);
    try_one("lo_N above hi_N", LO+N, TWO_MILLION, 1'b0);
    try_one("lo_b above hi_b", LO+B, FIVE_THOUSAND, 1'b0);
    try_two("lo_s above hi_s", LO+S, TWO, HI+S, ONE_HALF, 1'b0);
    try_one("limit_x negative", LIMIT+X, MINUS_ONE, 1'b0);
    try_one("limit_s tiny negative", LIMIT+S, TINY_NEGATIVE, 1'b0);
    try_one("limit_lnN minus infinity", LIMIT+N, MINUS_INFINITY, 1'b0);
    try_one("lo_s at 0.2", LO+S, ONE_FIFTH, 1'b0);
    try_one("lo_s at 0.25", LO+S, QUARTER, 1'b0);
    try_two("lo_s just below 0.3", LO+S, BELOW_LEAST_SIGMA, SIGMA0, LEAST_SIGMA, 1'b0);
    try_one("sigma0 below lo_s", SIGMA0, TWO_FIFTHS, 1'b0);
    try_one("sigma0 above hi_s", SIGMA0, THREE_HALVES_TWO, 1'b0);
    try_one("lo_x below -8", LO+X, MINUS_EIGHT_HALF, 1'b0);
    try_one("hi_x at 8", HI+X, EIGHT, 1'b0);
    try_one("hi_y at 8", HI+Y, EIGHT, 1'b0);
    try_two("lo_y below -8", LO+Y, MINUS_EIGHT_HALF, HI+Y, MINUS_ONE, 1'b0);
    try_one("base again", SIGMA0, base[SIGMA0], 1'b1);

    // an apply waits for the tile to drain, a refresh does not
    idle = 1'b0;
    values = base;
    values[SIGMA0] = TWO;
    write_set(values);
    ring_write_word(COMMAND, 32'h1);
    repeat (30) @(negedge ring_clk);
    expect_read("apply waiting", STATUS, 32'h1);
    check_applied("apply waiting", applied);

    // a second apply and a setting write while busy
    ring_write_word(SIGMA0, ONE_HALF);
    ring_write_word(COMMAND, 32'h1);
    ring_write_word(COMMAND, 32'h2);
    expect_read("setting written while busy", SIGMA0, ONE_HALF);
    repeat (10) @(negedge ring_clk);
    check_applied("apply still waiting", applied);
    idle = 1'b1;
    wait_done("apply after drain", status);
    if (status[2:1] !== 2'b01) fail("apply after drain not done");
    applied = values;
    check_applied("apply after drain", applied);

    idle = 1'b0;
    refresh("refresh while busy", status);
    if (status[2:1] !== 2'b01) fail("refresh while the tile is busy");
    idle = 1'b1;

    // fit counters and snapshots
    send_fits(7, 3);
    expect_read("fits_done before refresh", FITS_DONE, 32'h0);
    refresh("counters", status);
    expect_read("fits_done", FITS_DONE, 32'd7);
    expect_read("fits_flagged", FITS_FLAGGED, 32'd3);
    send_fits(2, 2);
    refresh("counters again", status);
    expect_read("fits_done again", FITS_DONE, 32'd9);
    expect_read("fits_flagged again", FITS_FLAGGED, 32'd5);

    // compute reset alone: applied settings and counters return, ring kept
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check_applied("in compute reset", defaults);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    applied = defaults;
    expect_read("snapshot kept over compute reset", FITS_DONE, 32'd9);
    expect_read("setting kept over compute reset", SIGMA0, ONE_HALF);
    refresh("after compute reset", status);
    if (status !== 32'b1010) fail("status after compute reset");
    expect_read("fits_done after compute reset", FITS_DONE, 32'd0);
    try_set("base after compute reset", base, 1'b1);
    refresh("defaults cleared", status);
    if (status[3]) fail("defaults flag after apply");

    // a request pending over a compute reset is acknowledged without a copy
    idle = 1'b0;
    values = base;
    values[SIGMA0] = THREE;
    write_set(values);
    ring_write_word(COMMAND, 32'h1);
    repeat (5) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    applied = defaults;
    wait_done("stale apply", status);
    if (status !== 32'b1000) fail("stale apply status");
    check_applied("stale apply", applied);
    idle = 1'b1;

    // ring reset alone: ring registers return, applied settings stay
    try_set("before ring reset", base, 1'b1);
    send_fits(1, 0);
    refresh("before ring reset", status);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    expect_read("setting after ring reset", HI+X, defaults[HI+X]);
    expect_read("status after ring reset", STATUS, 32'h0);
    expect_read("fits_done after ring reset", FITS_DONE, 32'h0);
    check_applied("after ring reset", applied);
    refresh("after ring reset", status);
    expect_read("fits_done after ring reset and refresh", FITS_DONE, 32'd1);

    // ring reset in the middle of a waiting apply
    idle = 1'b0;
    write_set(base);
    ring_write_word(COMMAND, 32'h1);
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    idle = 1'b1;
    repeat (10) @(negedge ring_clk);
    check_applied("apply lost in ring reset", applied);
    expect_read("status after lost apply", STATUS, 32'h0);
    values = base;
    values[SIGMA0] = TWO;
    try_set("after lost apply", values, 1'b1);

    // ring reset while the held words are open, in the half cycle after the
    // apply: the request never rises and the applied settings stay
    values[SIGMA0] = THREE;
    write_set(values);
    @(negedge ring_clk);
    ring_access = 1'b1;
    ring_write = 1'b1;
    ring_addr = COMMAND;
    ring_wdata = 32'h1;
    @(posedge ring_clk);
    #15 ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_access = 1'b0;
    ring_write = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    check_applied("apply cut by a ring reset in the load cycle", applied);
    expect_read("status after the cut apply", STATUS, 32'h0);
    values = base;
    values[SIGMA0] = ONE_HALF;
    try_set("after the cut apply", values, 1'b1);

    $display("settings: %0d sets accepted, %0d refused, %0d errors", accepted, refused, errors);
    if (errors != 0) begin
      $fatal(1, "settings test failed");
    end
    $finish;
  end

endmodule
