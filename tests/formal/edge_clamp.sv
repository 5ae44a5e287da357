module harness (
  input logic        clk,
  input logic        edge_valid,
  input logic [1:0]  edge_slot,
  input logic [19:0] edge_xf,
  input logic [19:0] edge_yf,
  input logic [17:0] edge_wf
);

  // reset in the first cycle, every input free after it
  logic first = 1'b1;
  logic rst_n;

  assign rst_n = !first;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic [1:0]  gold_slot, gate_slot;
  logic [2:0]  gold_write, gate_write;
  logic [17:0] gold_e, gate_e;
  logic [17:0] gold_de, gate_de;
  logic [17:0] gold_se, gate_se;
  logic [2:0]  gold_status, gate_status;

  mle_edge_unit gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_valid      (edge_valid),
    .edge_slot       (edge_slot),
    .edge_xf         (edge_xf),
    .edge_yf         (edge_yf),
    .edge_wf         (edge_wf),
    .table_slot      (gold_slot),
    .write_e         (gold_write[0]),
    .write_de        (gold_write[1]),
    .write_se        (gold_write[2]),
    .value_e         (gold_e),
    .value_de        (gold_de),
    .value_se        (gold_se),
    .table_done      (gold_status[0]),
    .table_saturated (gold_status[1]),
    .busy            (gold_status[2])
  );

  mut_mle_edge_unit gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .edge_valid      (edge_valid),
    .edge_slot       (edge_slot),
    .edge_xf         (edge_xf),
    .edge_yf         (edge_yf),
    .edge_wf         (edge_wf),
    .table_slot      (gate_slot),
    .write_e         (gate_write[0]),
    .write_de        (gate_write[1]),
    .write_se        (gate_write[2]),
    .value_e         (gate_e),
    .value_de        (gate_de),
    .value_se        (gate_se),
    .table_done      (gate_status[0]),
    .table_saturated (gate_status[1]),
    .busy            (gate_status[2])
  );

  // the pixel path takes a table value only in the cycle of its write strobe
  always_comb begin
    assert (gold_slot == gate_slot && gold_write == gate_write && gold_status == gate_status);
    assert (!gold_write[0] || gold_e == gate_e);
    assert (!gold_write[1] || gold_de == gate_de);
    assert (!gold_write[2] || gold_se == gate_se);
  end

endmodule
