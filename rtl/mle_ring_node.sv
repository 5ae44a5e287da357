module mle_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [43:0] flit_in,
  output logic [43:0] flit_out,
  output logic        access,
  output logic        write,
  output logic [5:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  logic        flit_valid;
  logic        flit_write;
  logic        flit_ack;
  logic [2:0]  flit_hop;
  logic        passing;
  logic [43:0] flit_next;

  // flit fields
  assign flit_valid = flit_in[43];
  assign flit_write = flit_in[42];
  assign flit_ack = flit_in[41];
  assign flit_hop = flit_in[40:38];

  assign access = flit_valid & ~flit_ack & (flit_hop == 3'd0);
  assign write = access & flit_write;
  assign addr = flit_in[37:32];
  assign wdata = flit_in[31:0];
  assign passing = flit_valid & ~flit_ack & (flit_hop != 3'd0);

  always_comb begin
    flit_next = flit_in;
    if (access) begin
      flit_next[41] = 1'b1;
      if (!flit_write) begin
        flit_next[31:0] = rdata;
      end
    end else if (passing) begin
      flit_next[40:38] = flit_hop - 3'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      flit_out <= '0;
    end else begin
      flit_out <= flit_next;
    end
  end

endmodule
