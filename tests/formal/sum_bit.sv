module harness (
  input logic         clk,
  input logic         start_request,
  input logic [1:0]   pass_slot,
  input logic [3:0]   pass_number,
  input logic [127:0] pixel_data,
  input logic         operand_request,
  input logic [1:0]   operand_slot,
  input logic [16:0]  operand_nq,
  input logic [19:0]  operand_bq,
  input logic [4:0]   operand_kn,
  input logic         edge_request,
  input logic [1:0]   edge_slot,
  input logic [19:0]  edge_xf,
  input logic [19:0]  edge_yf,
  input logic [17:0]  edge_wf
);

  // reset in the first cycle
  logic first = 1'b1;
  logic rst_n;

  assign rst_n = !first;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // window bus passes as the feeder sends them: a head at t0 at least P
  // cycles after the last one, then pixel word w at t0 + 2 + 2w
  logic [8:0] since_pass = 9'd511;
  logic [1:0] flight_slot;
  logic       pass_start;
  logic       pixel_valid;
  logic [3:0] pixel_word;
  logic       in_flight;

  assign pass_start = start_request && !first && since_pass >= 9'd99 && table_complete;
  assign pixel_valid = since_pass >= 9'd2 && since_pass <= 9'd26 && !since_pass[0];
  assign pixel_word = 4'((since_pass - 9'd2) >> 1);
  assign in_flight = since_pass <= 9'd135;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      since_pass <= 9'd1;
      flight_slot <= pass_slot;
    end else if (since_pass != 9'd511) begin
      since_pass <= since_pass + 9'd1;
    end
  end

  // solver writes: never to the slot in the engines, a table at a time, and
  // a pass after pass 0 only on a complete table of its slot
  logic [4:0]      since_edge = 5'd31;
  logic [2:0][4:0] table_age;
  logic [2:0]      table_built = 3'b000;
  logic            operand_valid;
  logic            edge_valid;
  logic            table_complete;

  assign operand_valid = operand_request && !first && !(in_flight && operand_slot == flight_slot);
  assign edge_valid = edge_request && !first && since_edge >= 5'd24 && !(in_flight && edge_slot == flight_slot);
  assign table_complete = pass_number == 4'd0
                          || (table_built[pass_slot] && table_age[pass_slot] >= 5'd25);

  always_ff @(posedge clk) begin
    since_edge <= edge_valid ? 5'd1 : (since_edge == 5'd31 ? since_edge : since_edge + 5'd1);
    for (int s = 0; s < 3; s++) begin
      if (edge_valid && edge_slot == 2'(s)) begin
        table_age[s] <= 5'd1;
        table_built[s] <= 1'b1;
      end else if (table_age[s] != 5'd31) begin
        table_age[s] <= table_age[s] + 5'd1;
      end
    end
  end

  always_comb begin
    assume (pass_slot != 2'd3 && pass_number <= 4'd10);
    assume (operand_slot != 2'd3 && edge_slot != 2'd3 && operand_kn <= 5'd7);
  end

  logic         gold_valid, gate_valid;
  logic [5:0]   gold_tag, gate_tag;
  logic [959:0] gold_sums, gate_sums;
  logic         gold_saturated, gate_saturated;
  logic [116:0] gold_start, gate_start;
  logic [2:0]   gold_ready, gate_ready;

  mle_pixel_path gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .pass_slot      (pass_slot),
    .pass_number    (pass_number),
    .pixel_valid    (pixel_valid),
    .pixel_word     (pixel_word),
    .pixel_data     (pixel_data),
    .operand_valid  (operand_valid),
    .operand_slot   (operand_slot),
    .operand_nq     (operand_nq),
    .operand_bq     (operand_bq),
    .operand_kn     (operand_kn),
    .edge_valid     (edge_valid),
    .edge_slot      (edge_slot),
    .edge_xf        (edge_xf),
    .edge_yf        (edge_yf),
    .edge_wf        (edge_wf),
    .table_ready    (gold_ready),
    .sums_valid     (gold_valid),
    .sums_slot      (gold_tag[1:0]),
    .sums_pass      (gold_tag[5:2]),
    .sums           (gold_sums),
    .sums_saturated (gold_saturated),
    .start_s0       (gold_start[31:0]),
    .start_sx       (gold_start[63:32]),
    .start_sy       (gold_start[95:64]),
    .start_b0q      (gold_start[111:96]),
    .start_kn       (gold_start[116:112])
  );

  mut_mle_pixel_path gate (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .pass_slot      (pass_slot),
    .pass_number    (pass_number),
    .pixel_valid    (pixel_valid),
    .pixel_word     (pixel_word),
    .pixel_data     (pixel_data),
    .operand_valid  (operand_valid),
    .operand_slot   (operand_slot),
    .operand_nq     (operand_nq),
    .operand_bq     (operand_bq),
    .operand_kn     (operand_kn),
    .edge_valid     (edge_valid),
    .edge_slot      (edge_slot),
    .edge_xf        (edge_xf),
    .edge_yf        (edge_yf),
    .edge_wf        (edge_wf),
    .table_ready    (gate_ready),
    .sums_valid     (gate_valid),
    .sums_slot      (gate_tag[1:0]),
    .sums_pass      (gate_tag[5:2]),
    .sums           (gate_sums),
    .sums_saturated (gate_saturated),
    .start_s0       (gate_start[31:0]),
    .start_sx       (gate_start[63:32]),
    .start_sy       (gate_start[95:64]),
    .start_b0q      (gate_start[111:96]),
    .start_kn       (gate_start[116:112])
  );

  // the solver takes sums and start values only with sums_valid
  always_comb begin
    assert (gold_valid == gate_valid && gold_ready == gate_ready);
    assert (!gold_valid || (gold_tag == gate_tag && gold_sums == gate_sums && gold_saturated == gate_saturated
                            && gold_start == gate_start));
  end

endmodule
