module tb_handshake;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic core_rst_n;
  logic ring_core_rst_n;

  logic start = 1'b0;
  logic allow = 1'b1;
  logic request;
  logic busy;
  logic load;
  logic finish;
  logic acknowledge;
  logic pending;
  logic stale;
  logic grant;
  logic complete;

  logic [15:0] next_value = 16'h100;
  logic [15:0] hold_value;
  logic [15:0] copied;
  int          loads = 0;
  int          finishes = 0;
  int          completes = 0;
  int          stale_completes = 0;
  int          errors = 0;
  logic        completed = 1'b0;

  // the compute clock may also run slower than the ring clock
  realtime half_period = 3.225ns;

  always #(half_period) clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  mle_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  mle_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (ring_core_rst_n)
  );

  mle_handshake_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .start      (start),
    .ack_async  (acknowledge),
    .req        (request),
    .busy       (busy),
    .load       (load),
    .finish     (finish)
  );

  mle_handshake_compute u_compute (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .req_async (request),
    .grant     (grant),
    .ack       (acknowledge),
    .pending   (pending),
    .stale     (stale),
    .complete  (complete)
  );

  assign grant = allow | stale;

  // held data, loaded only by the ring side
  always @(posedge ring_clk) begin
    if (load) begin
      hold_value <= next_value;
      loads <= loads + 1;
      completed = 1'b0;
    end
    if (finish) begin
      finishes <= finishes + 1;
      if (!completed) begin
        fail("finish before the compute side completed the request");
      end
    end
  end

  always @(posedge clk) begin
    if (complete) begin
      completes <= completes + 1;
      completed = 1'b1;
      if (stale) begin
        stale_completes <= stale_completes + 1;
      end else begin
        copied <= hold_value;
      end
    end
  end

  task automatic fail(input string what);
    $error("%s", what);
    errors++;
  endtask

  task automatic pulse_start();
    @(negedge ring_clk);
    start = 1'b1;
    @(negedge ring_clk);
    start = 1'b0;
  endtask

  task automatic wait_quiet(input string what);
    int cycles;
    cycles = 0;
    while ((busy || acknowledge || request) && cycles < 200) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (busy || acknowledge || request) begin
      fail({what, ": handshake did not return to rest"});
    end
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic wait_for(input string what, ref logic signal);
    int cycles;
    cycles = 0;
    while (signal !== 1'b1 && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    if (signal !== 1'b1) begin
      fail({what, ": timed out"});
    end
  endtask

  // one transfer from rest, with a fresh value and a copy
  task automatic transfer(input string what);
    int loads_before;
    int finishes_before;
    int completes_before;
    int stale_before;
    loads_before = loads;
    finishes_before = finishes;
    completes_before = completes;
    stale_before = stale_completes;
    allow = 1'b1;
    next_value = next_value + 16'd1;
    pulse_start();
    wait_quiet(what);
    if (loads != loads_before + 1) fail({what, ": no load"});
    if (completes != completes_before + 1) fail({what, ": not exactly one completion"});
    if (stale_completes != stale_before) fail({what, ": completed as stale"});
    if (finishes != finishes_before + 1) fail({what, ": not exactly one finish"});
    if (copied !== next_value) fail({what, ": copy differs from the held value"});
  endtask

  // both sides out of reset, with the compute side past its first look at the request
  task automatic wait_settled();
    int cycles;
    cycles = 0;
    while ((!ring_core_rst_n || !core_rst_n || stale) && cycles < 100) begin
      @(negedge ring_clk);
      cycles++;
    end
  endtask

  task automatic ring_reset();
    #7 ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic compute_reset();
    #2 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait_settled();
  endtask

  initial begin
    int count;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if ($test$plusargs("slow_compute")) begin
      half_period = 50ns;
    end
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_settled();

    // normal transfers, the first one in the first cycle after both resets
    transfer("first");
    transfer("second");

    // back to back, each start in the first cycle with busy clear
    count = loads;
    for (int i = 0; i < 6; i++) begin
      next_value = next_value + 16'd1;
      @(negedge ring_clk);
      while (busy) @(negedge ring_clk);
      start = 1'b1;
      @(negedge ring_clk);
      start = 1'b0;
    end
    wait_quiet("back to back");
    if (loads != count + 6 || finishes != count + 6) fail("back-to-back transfers lost");
    if (copied !== next_value) fail("back-to-back copy");

    // a start while busy is dropped
    allow = 1'b0;
    next_value = next_value + 16'd1;
    pulse_start();
    next_value = next_value + 16'd1;
    pulse_start();
    if (loads != count + 7) fail("start while busy was not dropped");
    repeat (20) @(negedge ring_clk);
    if (completes != count + 6) fail("completed without a grant");
    if (!busy || !pending) fail("request lost while waiting for a grant");
    allow = 1'b1;
    wait_quiet("grant late");
    if (copied !== next_value - 16'd1) fail("copy after a late grant");

    // ring reset while the request waits for a grant
    allow = 1'b0;
    pulse_start();
    wait_for("ring reset, pending", pending);
    ring_reset();
    if (busy || request) fail("ring reset left the request up");
    repeat (2) @(negedge ring_clk);
    if (pending) fail("compute side still sees the request");
    count = completes;
    allow = 1'b1;
    repeat (10) @(negedge ring_clk);
    if (completes != count) fail("completed a request lost in the ring reset");
    transfer("after ring reset, pending");

    // ring reset with the acknowledge up, before the ring side saw it
    pulse_start();
    wait_for("ring reset, acknowledged", acknowledge);
    ring_reset();
    wait_quiet("ring reset, acknowledged");
    transfer("after ring reset, acknowledged");

    // ring reset after the finish, with the acknowledge still up
    pulse_start();
    @(posedge ring_clk iff finish);
    #1;
    if (!acknowledge || request) fail("not in the finishing phase");
    ring_reset();
    wait_quiet("ring reset, finishing");
    transfer("after ring reset, finishing");

    // ring reset after the acknowledge fell, before busy cleared
    pulse_start();
    @(posedge ring_clk iff finish);
    while (acknowledge) @(negedge clk);
    if (!busy) fail("not in the ending phase");
    ring_reset();
    wait_quiet("ring reset, ending");
    transfer("after ring reset, ending");

    // compute reset while the request waits: acknowledged without a copy
    allow = 1'b0;
    next_value = next_value + 16'd1;
    pulse_start();
    wait_for("compute reset, pending", pending);
    count = stale_completes;
    compute_reset();
    wait_quiet("compute reset, pending");
    if (stale_completes != count + 1) fail("request held over the compute reset was not acknowledged as stale");
    if (copied === next_value) fail("stale request was copied");
    transfer("after compute reset, pending");

    // compute reset with the acknowledge up
    pulse_start();
    wait_for("compute reset, acknowledged", acknowledge);
    compute_reset();
    wait_quiet("compute reset, acknowledged");
    transfer("after compute reset, acknowledged");

    // compute reset after the finish
    pulse_start();
    @(posedge ring_clk iff finish);
    #1;
    if (!acknowledge || request) fail("not in the finishing phase");
    compute_reset();
    wait_quiet("compute reset, finishing");
    transfer("after compute reset, finishing");

    // a start during the compute reset
    #2 rst_n = 1'b0;
    count = stale_completes;
    pulse_start();
    repeat (3) @(negedge ring_clk);
    if (acknowledge) fail("acknowledged in reset");
    rst_n = 1'b1;
    wait_quiet("start during compute reset");
    if (stale_completes != count + 1) fail("start during compute reset not acknowledged as stale");
    transfer("after start during compute reset");

    // both resets at once
    allow = 1'b0;
    pulse_start();
    wait_for("both resets", pending);
    #3 rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    allow = 1'b1;
    wait_settled();
    wait_quiet("both resets");
    transfer("after both resets");

    $display("handshake: %0d transfers, %0d stale, %0d errors", completes, stale_completes, errors);
    if (errors != 0) begin
      $fatal(1, "handshake test failed");
    end
    $finish;
  end

  // the copy window never sees the held value change
  always @(posedge clk) begin
    if (complete && !stale && load) begin
      fail("held value loaded during a copy");
    end
  end

endmodule
