module tb_ring_node;

  timeunit 1ns;
  timeprecision 1ps;

  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic [43:0] flit_west;
  logic [43:0] flit_middle;
  logic [43:0] flit_east;
  logic        access [2];
  logic        write [2];
  logic [5:0]  addr [2];
  logic [31:0] wdata [2];
  logic [31:0] rdata [2];
  logic [31:0] registers [2][64];
  int          accesses [2];
  int          errors = 0;

  always #20 ring_clk = ~ring_clk;

  mle_ring_node u_first (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .flit_in    (flit_west),
    .flit_out   (flit_middle),
    .access     (access[0]),
    .write      (write[0]),
    .addr       (addr[0]),
    .wdata      (wdata[0]),
    .rdata      (rdata[0])
  );

  mle_ring_node u_second (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .flit_in    (flit_middle),
    .flit_out   (flit_east),
    .access     (access[1]),
    .write      (write[1]),
    .addr       (addr[1]),
    .wdata      (wdata[1]),
    .rdata      (rdata[1])
  );

  // register owners
  for (genvar node = 0; node < 2; node++) begin : g_owner
    assign rdata[node] = registers[node][addr[node]];

    always @(posedge ring_clk) begin
      if (access[node]) begin
        accesses[node] <= accesses[node] + 1;
      end
      if (write[node]) begin
        registers[node][addr[node]] <= wdata[node];
      end
    end
  end

  function automatic logic [43:0] flit(input logic valid, input logic wr, input logic ack,
                                       input int hop, input int address, input logic [31:0] data);
    flit = {valid, wr, ack, 3'(hop), 6'(address), data};
  endfunction

  task automatic check(input string what, input logic [43:0] seen, input logic [43:0] expected);
    if (seen !== expected) begin
      $error("%s: flit %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic check_count(input string what, input int node, input int expected);
    if (accesses[node] != expected) begin
      $error("%s: node %0d made %0d accesses, expected %0d", what, node, accesses[node], expected);
      errors++;
    end
  endtask

  // one flit in, two cycles to the east side
  task automatic send(input logic [43:0] value);
    @(negedge ring_clk);
    flit_west = value;
    @(negedge ring_clk);
    flit_west = '0;
    @(negedge ring_clk);
  endtask

  initial begin
    ring_rst_n = 1'b0;
    flit_west = '0;
    accesses = '{0, 0};
    for (int node = 0; node < 2; node++) begin
      for (int i = 0; i < 64; i++) begin
        registers[node][i] = 32'h1000 * (node + 1) + 32'(i);
      end
    end
    repeat (3) @(negedge ring_clk);
    if (flit_middle !== '0 || flit_east !== '0) begin
      $error("flit registers not cleared by reset");
      errors++;
    end
    ring_rst_n = 1'b1;

    // idle flit
    send('0);
    check("idle", flit_east, '0);
    check_count("idle", 0, 0);
    check_count("idle", 1, 0);

    // write at the first node, then passed unchanged
    send(flit(1, 1, 0, 0, 5, 32'hcafe0005));
    check("write hop 0", flit_east, flit(1, 1, 1, 0, 5, 32'hcafe0005));
    check_count("write hop 0", 0, 1);
    check_count("write hop 0", 1, 0);
    if (registers[0][5] !== 32'hcafe0005 || registers[1][5] !== 32'h2005) begin
      $error("write hop 0 landed in the wrong node");
      errors++;
    end

    // read at the second node
    send(flit(1, 0, 0, 1, 7, 32'hdeadbeef));
    check("read hop 1", flit_east, flit(1, 0, 1, 0, 7, 32'h2007));
    check_count("read hop 1", 0, 1);
    check_count("read hop 1", 1, 1);

    // read back the write
    send(flit(1, 0, 0, 0, 5, 32'h0));
    check("read hop 0", flit_east, flit(1, 0, 1, 0, 5, 32'hcafe0005));
    check_count("read hop 0", 0, 2);
    check_count("read hop 0", 1, 1);

    // addressed beyond both nodes
    send(flit(1, 1, 0, 5, 9, 32'h12345678));
    check("hop 5", flit_east, flit(1, 1, 0, 3, 9, 32'h12345678));
    check_count("hop 5", 0, 2);
    check_count("hop 5", 1, 1);

    // acknowledged, invalid and idle-looking flits pass unchanged
    send(flit(1, 1, 1, 0, 3, 32'h55aa55aa));
    check("acknowledged", flit_east, flit(1, 1, 1, 0, 3, 32'h55aa55aa));
    send(flit(0, 1, 0, 0, 3, 32'h55aa55aa));
    check("not valid", flit_east, flit(0, 1, 0, 0, 3, 32'h55aa55aa));
    send(flit(0, 0, 0, 2, 3, 32'h0));
    check("not valid with hop", flit_east, flit(0, 0, 0, 2, 3, 32'h0));
    send(flit(1, 1, 1, 4, 3, 32'h1));
    check("acknowledged with hop", flit_east, flit(1, 1, 1, 4, 3, 32'h1));
    check_count("passing", 0, 2);
    check_count("passing", 1, 1);
    if (registers[0][3] !== 32'h1003 || registers[1][3] !== 32'h2003) begin
      $error("a passing flit wrote a register");
      errors++;
    end

    // back-to-back flits, one per cycle
    @(negedge ring_clk);
    flit_west = flit(1, 1, 0, 1, 10, 32'ha);
    @(negedge ring_clk);
    flit_west = flit(1, 0, 0, 1, 10, 32'h0);
    @(negedge ring_clk);
    check("stream write", flit_east, flit(1, 1, 1, 0, 10, 32'ha));
    flit_west = '0;
    @(negedge ring_clk);
    check("stream read", flit_east, flit(1, 0, 1, 0, 10, 32'ha));
    @(negedge ring_clk);
    check("stream idle", flit_east, '0);
    check_count("stream", 1, 3);

    // reset in mid-traffic loses the flits
    @(negedge ring_clk);
    flit_west = flit(1, 0, 0, 1, 1, 32'h0);
    @(negedge ring_clk);
    flit_west = '0;
    #5 ring_rst_n = 1'b0;
    #1;
    if (flit_middle !== '0 || flit_east !== '0) begin
      $error("reset did not clear the flits");
      errors++;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // first access after the reset
    flit_west = flit(1, 1, 0, 0, 63, 32'hfeed);
    @(negedge ring_clk);
    flit_west = '0;
    check("after reset", flit_middle, flit(1, 1, 1, 0, 63, 32'hfeed));
    @(negedge ring_clk);
    if (registers[0][63] !== 32'hfeed) begin
      $error("write in the first cycle after reset lost");
      errors++;
    end

    $display("ring node: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "ring node test failed");
    end
    $finish;
  end

endmodule
