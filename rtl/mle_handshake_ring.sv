module mle_handshake_ring (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic start,
  input  logic ack_async,
  output logic req,
  output logic busy,
  output logic load,
  output logic finish,
  output logic ended
);

  logic ack_sync;

  mle_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_async),
    .q     (ack_sync)
  );

  // a start while busy is dropped
  assign load = start & ~busy;
  assign finish = req & ack_sync;
  assign ended = busy & ~req & ~ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (load) begin
        req <= 1'b1;
        busy <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end else if (ended) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
