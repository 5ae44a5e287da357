module mle_handshake_compute (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  input  logic grant,
  output logic ack,
  output logic pending,
  output logic stale,
  output logic complete,
  output logic snapshot
);

  logic       req_sync;
  logic [1:0] settle;

  mle_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  // the synchronizer shows the request from the second edge after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // a request still high from before the reset is stale until it falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b1;
    end else if (settle[1] && !req_sync) begin
      stale <= 1'b0;
    end
  end

  assign pending = req_sync & ~ack;
  assign complete = pending & grant;

  // A stale request may have been acknowledged before the reset, so the ring
  // side can be taking the snapshots now. Only a request seen after the reset
  // loads them.
  assign snapshot = complete & ~stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (complete) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

endmodule
