`timescale 1ns/1ps

module tb_solver_fit;

  localparam int EDGE_LATENCY = 117;
  localparam int OPERAND_LATENCY = 123;
  localparam int RESULT_LATENCY = 141;
  localparam int PASS_CYCLES = 100;
  localparam int FIT_LINES = 297;
  localparam int SETTINGS_AT = 5;
  localparam int START_OPERANDS_AT = 21;
  localparam int PASSES_AT = 26;
  localparam int RESULT_AT = 286;

  typedef struct {
    int           due;
    int           slot;
    logic [63:0]  first;
    logic [63:0]  second;
    logic [63:0]  third;
    logic [159:0] params;
    logic [159:0] bounds;
  } expect_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] settings;
  logic         sums_valid;
  logic [1:0]   sums_slot;
  logic [3:0]   sums_pass;
  logic [959:0] sums;
  logic         sums_saturated;
  logic [31:0]  start_s0;
  logic [31:0]  start_sx;
  logic [31:0]  start_sy;
  logic [15:0]  start_b0q;
  logic [4:0]   start_kn;
  logic         operand_valid;
  logic [1:0]   operand_slot;
  logic [16:0]  operand_nq;
  logic [19:0]  operand_bq;
  logic [4:0]   operand_kn;
  logic         edge_valid;
  logic [1:0]   edge_slot;
  logic [19:0]  edge_xf;
  logic [19:0]  edge_yf;
  logic [17:0]  edge_wf;
  logic         result_valid;
  logic [1:0]   result_slot;
  logic [159:0] result_params;
  logic [159:0] result_bounds;
  logic [3:0]   result_flags;

  string        folder;
  logic [63:0]  fits[$];
  expect_t      edges[$];
  expect_t      operands[$];
  expect_t      results[$];
  int           cycle;
  int           errors;
  int           checked_edges;
  int           checked_operands;
  int           checked_results;

  always #5 clk = ~clk;

  mle_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .settings       (settings),
    .sums_valid     (sums_valid),
    .sums_slot      (sums_slot),
    .sums_pass      (sums_pass),
    .sums           (sums),
    .sums_saturated (sums_saturated),
    .start_s0       (start_s0),
    .start_sx       (start_sx),
    .start_sy       (start_sy),
    .start_b0q      (start_b0q),
    .start_kn       (start_kn),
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
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_params  (result_params),
    .result_bounds  (result_bounds),
    .result_flags   (result_flags)
  );

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("mismatch at cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // every port against the oldest expectation of its kind
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
    if (edge_valid) begin
      if (edges.size() == 0 || edges[0].due != cycle) begin
        fail("edge_valid not expected");
      end else begin
        if (edge_slot != 2'(edges[0].slot) || edge_xf != edges[0].first[19:0]
            || edge_yf != edges[0].second[19:0] || edge_wf != edges[0].third[17:0]) begin
          fail($sformatf("edge slot %0d: got %h %h %h, expected %h %h %h", edges[0].slot,
                         edge_xf, edge_yf, edge_wf, edges[0].first[19:0], edges[0].second[19:0],
                         edges[0].third[17:0]));
        end
        void'(edges.pop_front());
        checked_edges++;
      end
    end else if (edges.size() != 0 && edges[0].due <= cycle) begin
      fail("edge_valid missing");
      void'(edges.pop_front());
    end
    if (operand_valid) begin
      if (operands.size() == 0 || operands[0].due != cycle) begin
        fail("operand_valid not expected");
      end else begin
        if (operand_slot != 2'(operands[0].slot) || operand_nq != operands[0].first[16:0]
            || operand_bq != operands[0].second[19:0] || operand_kn != operands[0].third[4:0]) begin
          fail($sformatf("operands slot %0d: got %h %h %h, expected %h %h %h", operands[0].slot,
                         operand_nq, operand_bq, operand_kn, operands[0].first[16:0],
                         operands[0].second[19:0], operands[0].third[4:0]));
        end
        void'(operands.pop_front());
        checked_operands++;
      end
    end else if (operands.size() != 0 && operands[0].due <= cycle) begin
      fail("operand_valid missing");
      void'(operands.pop_front());
    end
    if (result_valid) begin
      if (results.size() == 0 || results[0].due != cycle) begin
        fail("result_valid not expected");
      end else begin
        if (result_slot != 2'(results[0].slot) || result_params != results[0].params
            || result_bounds != results[0].bounds || result_flags != results[0].first[3:0]) begin
          fail($sformatf("result slot %0d: got %h %h %h, expected %h %h %h", results[0].slot,
                         result_params, result_bounds, result_flags, results[0].params,
                         results[0].bounds, results[0].first[3:0]));
        end
        void'(results.pop_front());
        checked_results++;
      end
    end else if (results.size() != 0 && results[0].due <= cycle) begin
      fail("result_valid missing");
      void'(results.pop_front());
    end
  end

  task automatic load(input string name);
    int    handle;
    string line;
    logic [63:0] word;
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s", folder, name);
    end
    void'($fgets(line, handle));
    while ($fscanf(handle, "%h", word) == 1) begin
      fits.push_back(word);
    end
    $fclose(handle);
  endtask

  // one pass of the fit at base in slot, in the cycle given
  task automatic drive(input int base, input int slot, input int pass_number, input int at);
    expect_t entry;
    int      operands_at;
    while (cycle < at) begin
      @(negedge clk);
    end
    sums_valid = 1'b1;
    sums_slot = 2'(slot);
    sums_pass = 4'(pass_number);
    if (pass_number == 0) begin
      sums = '0;
      sums_saturated = 1'b0;
      start_s0 = fits[base][31:0];
      start_sx = fits[base + 1][31:0];
      start_sy = fits[base + 2][31:0];
      start_b0q = fits[base + 3][15:0];
      start_kn = fits[base + 4][4:0];
      operands_at = base + START_OPERANDS_AT;
    end else begin
      for (int s = 0; s < 20; s++) begin
        sums[48*s +: 48] = fits[base + PASSES_AT + 26 * (pass_number - 1) + s][47:0];
      end
      sums_saturated = fits[base + PASSES_AT + 26 * (pass_number - 1) + 20][0];
      start_s0 = $urandom;
      start_sx = $urandom;
      start_sy = $urandom;
      start_b0q = 16'($urandom);
      start_kn = 5'($urandom);
      operands_at = base + PASSES_AT + 26 * (pass_number - 1) + 21;
    end
    entry.slot = slot;
    entry.due = at + EDGE_LATENCY;
    entry.first = fits[operands_at];
    entry.second = fits[operands_at + 1];
    entry.third = fits[operands_at + 2];
    edges.push_back(entry);
    entry.due = at + OPERAND_LATENCY;
    entry.first = fits[operands_at + 3];
    entry.second = fits[operands_at + 4];
    entry.third = fits[base + 4];
    operands.push_back(entry);
    if (pass_number == 10) begin
      entry.due = at + RESULT_LATENCY;
      for (int p = 0; p < 5; p++) begin
        entry.params[32*p +: 32] = fits[base + RESULT_AT + p][31:0];
        entry.bounds[32*p +: 32] = fits[base + RESULT_AT + 5 + p][31:0];
      end
      entry.first = fits[base + RESULT_AT + 10];
      results.push_back(entry);
    end
    @(negedge clk);
    sums_valid = 1'b0;
    sums = {30{$urandom}};
  endtask

  initial begin
    int count;
    int start;
    logic [511:0] group_settings;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit_solver";
    end
    load("solver_fits.hex");
    count = fits.size() / FIT_LINES;
    errors = 0;
    cycle = 0;
    sums_valid = 1'b0;
    sums_slot = '0;
    sums_pass = '0;
    sums = '0;
    sums_saturated = 1'b0;
    start_s0 = '0;
    start_sx = '0;
    start_sy = '0;
    start_b0q = '0;
    start_kn = '0;
    settings = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // groups of three fits, one a slot, each pass of a slot 3 P after the last
    start = 10;
    for (int group = 0; group < count / 3; group++) begin
      for (int i = 0; i < 16; i++) begin
        group_settings[32*i +: 32] = fits[3 * group * FIT_LINES + SETTINGS_AT + i][31:0];
      end
      if (group_settings != settings) begin
        while (edges.size() != 0 || operands.size() != 0 || results.size() != 0) begin
          @(negedge clk);
        end
        repeat (20) @(negedge clk);
        settings = group_settings;
        start = cycle + 10;
      end
      for (int pass_number = 0; pass_number <= 10; pass_number++) begin
        for (int slot = 0; slot < 3; slot++) begin
          drive((3 * group + slot) * FIT_LINES, slot, pass_number,
                start + 3 * PASS_CYCLES * pass_number + PASS_CYCLES * slot);
        end
      end
      start += 33 * PASS_CYCLES;
    end
    while (edges.size() != 0 || operands.size() != 0 || results.size() != 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    $display("solver fits: %0d fits, %0d edge, %0d operand and %0d result strobes checked, %0d errors",
             count, checked_edges, checked_operands, checked_results, errors);
    if (errors != 0 || count == 0 || checked_results != count) begin
      $fatal(1, "solver fits failed");
    end
    $finish;
  end

endmodule
