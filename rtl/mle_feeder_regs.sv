module mle_feeder_regs (
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [mle_pkg::FLIT_WIDTH-1:0]    flit_in,
  output logic [mle_pkg::FLIT_WIDTH-1:0]    flit_out,

  input  logic                              windows_held,
  input  logic                              slots_busy,
  input  logic [31:0]                       windows_received,
  input  logic [31:0]                       windows_dropped,
  input  logic [31:0]                       windows_cut,
  input  logic [31:0]                       beats_discarded,
  output logic                              pause
);

  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_STATUS = 6'h01;
  localparam logic [5:0] ADDR_WINDOWS_RECEIVED = 6'h02;
  localparam logic [5:0] ADDR_WINDOWS_DROPPED = 6'h03;
  localparam logic [5:0] ADDR_WINDOWS_CUT = 6'h04;
  localparam logic [5:0] ADDR_BEATS_DISCARDED = 6'h05;
  localparam logic [5:0] ADDR_COMMAND = 6'h10;
  localparam logic [5:0] ADDR_SCRATCH = 6'h3f;

  // ring domain
  logic        write;
  logic [5:0]  addr;
  logic [31:0] wdata;
  logic [31:0] rdata;
  logic        pause_bit;
  logic [31:0] scratch;
  logic        idle;
  logic        empty;
  logic        start;
  logic        request;
  logic        busy;
  logic        finish;
  logic [31:0] received_count;
  logic [31:0] dropped_count;
  logic [31:0] cut_count;
  logic [31:0] discarded_count;

  // compute domain
  logic        idle_flag;
  logic        empty_flag;
  logic        acknowledge;
  logic        snapshot;
  logic [31:0] snap_received;
  logic [31:0] snap_dropped;
  logic [31:0] snap_cut;
  logic [31:0] snap_discarded;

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

  // ring writes
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pause_bit <= 1'b0;
      scratch <= '0;
    end else if (write) begin
      if (addr == ADDR_CONTROL) begin
        pause_bit <= wdata[0];
      end
      if (addr == ADDR_SCRATCH) begin
        scratch <= wdata;
      end
    end
  end

  assign start = write & (addr == ADDR_COMMAND) & wdata[1];

  // ring reads
  always_comb begin
    case (addr)
      ADDR_CONTROL: rdata = {31'd0, pause_bit};
      ADDR_STATUS: rdata = {29'd0, empty, busy, idle};
      ADDR_WINDOWS_RECEIVED: rdata = received_count;
      ADDR_WINDOWS_DROPPED: rdata = dropped_count;
      ADDR_WINDOWS_CUT: rdata = cut_count;
      ADDR_BEATS_DISCARDED: rdata = discarded_count;
      ADDR_SCRATCH: rdata = scratch;
      default: rdata = '0;
    endcase
  end

  // pause and idle cross as levels
  mle_sync u_pause_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pause_bit),
    .q     (pause)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_flag <= 1'b1;
      empty_flag <= 1'b1;
    end else begin
      idle_flag <= ~slots_busy;
      empty_flag <= ~windows_held & ~slots_busy;
    end
  end

  mle_sync u_idle_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (idle_flag),
    .q     (idle)
  );

  mle_sync u_empty_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (empty_flag),
    .q     (empty)
  );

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

  // The snapshot registers have no reset, so that a compute reset cannot
  // change them while the ring side copies them.
  always_ff @(posedge clk) begin
    if (snapshot) begin
      snap_received <= windows_received;
      snap_dropped <= windows_dropped;
      snap_cut <= windows_cut;
      snap_discarded <= beats_discarded;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      received_count <= '0;
      dropped_count <= '0;
      cut_count <= '0;
      discarded_count <= '0;
    end else if (finish) begin
      received_count <= snap_received;
      dropped_count <= snap_dropped;
      cut_count <= snap_cut;
      discarded_count <= snap_discarded;
    end
  end

endmodule
