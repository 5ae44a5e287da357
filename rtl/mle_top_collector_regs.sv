module mle_top_collector_regs (
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [mle_pkg::FLIT_WIDTH-1:0] flit_in,
  output logic [mle_pkg::FLIT_WIDTH-1:0] flit_out,

  input  logic [31:0]                    results_sent
);

  localparam logic [5:0] ADDR_RESULTS_SENT = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_COMMAND = 6'h10;
  localparam logic [5:0] ADDR_SCRATCH = 6'h3f;

  // ring domain
  logic        write;
  logic [5:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;
  logic [31:0] scratch;
  logic        start;
  logic        request;
  logic        busy;
  logic        finish;
  logic [31:0] sent_count;

  // compute domain
  logic        acknowledge;
  logic        snapshot;
  logic [31:0] snap_sent;

  mle_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .flit_in    (flit_in),
    .flit_out   (flit_out),
    .access     (),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (write && addr == ADDR_SCRATCH) begin
      scratch <= wdata;
    end
  end

  assign start = write & (addr == ADDR_COMMAND) & wdata[1];

  always_comb begin
    case (addr)
      ADDR_RESULTS_SENT: rdata = sent_count;
      ADDR_STATUS: rdata = {30'd0, busy, 1'b0};
      ADDR_SCRATCH: rdata = scratch;
      default: rdata = '0;
    endcase
  end

  // snapshot refresh
  mle_handshake_ring u_handshake_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (start),
    .ack_async  (acknowledge),
    .req        (request),
    .busy       (busy),
    .load       (),
    .finish     (finish),
    .ended      ()
  );

  mle_handshake_compute u_handshake_compute (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_async (request),
    .grant     (1'b1),
    .ack       (acknowledge),
    .pending   (),
    .stale     (),
    .complete  (),
    .snapshot  (snapshot)
  );

  // no reset, so a compute reset leaves the copy alone
  always_ff @(posedge clk) begin
    if (snapshot) begin
      snap_sent <= results_sent;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sent_count <= '0;
    end else if (finish) begin
      sent_count <= snap_sent;
    end
  end

endmodule
