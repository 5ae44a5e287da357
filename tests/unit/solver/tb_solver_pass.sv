`timescale 1ns/1ps

module tb_solver_pass;

  // cycles from sums_valid to each port
  localparam int EDGE_LATENCY = 117;
  localparam int OPERAND_LATENCY = 123;
  localparam int RESULT_LATENCY = 141;
  localparam int PASS_LINES = 90;
  localparam int START_LINES = 32;

  // work order N, b, s, x, y, and each parameter's place in it
  localparam int WORK [5] = '{2, 3, 4, 0, 1};
  localparam int WORK_OF [5] = '{3, 4, 0, 1, 2};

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
  int           errors;
  int           total_errors;
  int           cycle;
  int           edge_seen;
  int           operand_seen;
  int           result_seen;
  logic [16:0]  seen_nq;
  logic [19:0]  seen_bq;
  logic [19:0]  seen_xf;
  logic [19:0]  seen_yf;
  logic [17:0]  seen_wf;
  logic [159:0] seen_params;
  logic [159:0] seen_bounds;
  logic [3:0]   seen_flags;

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

  // The parameters of slot 1 are latch words, so a pass's old parameters
  // are written into the latch cells themselves.
  logic [31:0] preset_theta [5];
  event        preset;

  for (genvar w = 0; w < 5; w++) begin : g_preset
    for (genvar b = 0; b < 32; b++) begin : g_bit
      always @(preset) begin
        dut.u_stage_b.g_slot[1].g_theta_word[w].u_latch.g_bit[b].u_cell.Q = preset_theta[w][b];
      end
    end
  end

  // outputs as they appear, with the cycle after sums_valid
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (edge_valid) begin
      edge_seen <= cycle;
      seen_xf <= edge_xf;
      seen_yf <= edge_yf;
      seen_wf <= edge_wf;
    end
    if (operand_valid) begin
      operand_seen <= cycle;
      seen_nq <= operand_nq;
      seen_bq <= operand_bq;
    end
    if (result_valid) begin
      result_seen <= cycle;
      seen_params <= result_params;
      seen_bounds <= result_bounds;
      seen_flags <= result_flags;
    end
  end

  task automatic load(input string name, ref logic [63:0] values[$]);
    int    handle;
    string line;
    logic [63:0] word;
    values.delete();
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/%s", folder, name);
    end
    void'($fgets(line, handle));
    while ($fscanf(handle, "%h", word) == 1) begin
      values.push_back(word);
    end
    $fclose(handle);
  endtask

  task automatic check(input string what, input int index, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      if (errors < 20) begin
        $display("mismatch: vector %0d %s: got %h, expected %h", index, what, got, want);
      end
      errors++;
    end
  endtask

  // one pass through the solver, then wait until its last port has risen
  task automatic run_pass(input int pass_number);
    @(negedge clk);
    sums_valid = 1'b1;
    sums_pass = 4'(pass_number);
    sums_slot = 2'd1;
    cycle = 0;
    edge_seen = -1;
    operand_seen = -1;
    result_seen = -1;
    @(negedge clk);
    sums_valid = 1'b0;
    sums = 'x;
    start_s0 = 'x;
    start_sx = 'x;
    start_sy = 'x;
    start_b0q = 'x;
    start_kn = 'x;
    repeat (RESULT_LATENCY + 4) @(negedge clk);
  endtask

  task automatic test_passes();
    logic [63:0] v[$];
    int count;
    load("solver.hex", v);
    count = v.size() / PASS_LINES;
    errors = 0;
    for (int index = 0; index < count; index++) begin
      int base;
      int pass_number;
      base = PASS_LINES * index;
      pass_number = int'(v[base + 26]);
      for (int s = 0; s < 20; s++) begin
        sums[48*s +: 48] = v[base + s][47:0];
      end
      for (int i = 0; i < 16; i++) begin
        settings[32*i +: 32] = v[base + 27 + i][31:0];
      end
      for (int w = 0; w < 5; w++) begin
        preset_theta[w] = v[base + 20 + WORK[w]][31:0];
      end
      -> preset;
      #0;
      dut.kn[1] = v[base + 25][4:0];
      dut.flags[1] = 4'd0;
      sums_saturated = 1'b0;
      start_kn = 5'd0;
      run_pass(pass_number);
      check("edge cycle", index, edge_seen, EDGE_LATENCY);
      check("operand cycle", index, operand_seen, OPERAND_LATENCY);
      check("singular", index, dut.b_singular ? dut.u_stage_b.singular : 5'd0,
            (v[base + 68] != 0) ? v[base + 68][4:0] : 5'd0);
      check("Nq", index, seen_nq, v[base + 79][16:0]);
      check("bq", index, seen_bq, v[base + 80][19:0]);
      check("x_f", index, seen_xf, v[base + 81][19:0]);
      check("y_f", index, seen_yf, v[base + 82][19:0]);
      check("w_f", index, seen_wf, v[base + 83][17:0]);
      for (int p = 0; p < 5; p++) begin
        check("parameter", index, dut.u_stage_b.theta[1][WORK_OF[p]], v[base + 74 + p][31:0]);
      end
      check("flags", index, dut.flags[1], v[base + 89][3:0]);
      if (pass_number == 10) begin
        check("result cycle", index, result_seen, RESULT_LATENCY);
        for (int p = 0; p < 5; p++) begin
          check("result parameter", index, seen_params[32*p +: 32], v[base + 74 + p][31:0]);
          check("bound", index, seen_bounds[32*p +: 32], v[base + 84 + p][31:0]);
        end
        check("result flags", index, seen_flags, v[base + 89][3:0]);
      end else begin
        check("no result", index, result_seen, -1);
      end
    end
    $display("solver passes: %0d vectors, %0d errors", count, errors);
    if (count == 0) begin
      errors++;
    end
    total_errors += errors;
  endtask

  task automatic test_start();
    logic [63:0] v[$];
    int count;
    load("solver_start.hex", v);
    count = v.size() / START_LINES;
    errors = 0;
    for (int index = 0; index < count; index++) begin
      int base;
      base = START_LINES * index;
      start_s0 = v[base][31:0];
      start_sx = v[base + 1][31:0];
      start_sy = v[base + 2][31:0];
      start_b0q = v[base + 3][15:0];
      start_kn = v[base + 4][4:0];
      for (int i = 0; i < 16; i++) begin
        settings[32*i +: 32] = v[base + 5 + i][31:0];
      end
      sums = '0;
      sums_saturated = 1'b0;
      dut.flags[1] = 4'hF;
      run_pass(0);
      check("edge cycle", index, edge_seen, EDGE_LATENCY);
      check("operand cycle", index, operand_seen, OPERAND_LATENCY);
      for (int p = 0; p < 5; p++) begin
        check("parameter", index, dut.u_stage_b.theta[1][WORK_OF[p]], v[base + 21 + p][31:0]);
      end
      check("Nq", index, seen_nq, v[base + 26][16:0]);
      check("bq", index, seen_bq, v[base + 27][19:0]);
      check("x_f", index, seen_xf, v[base + 28][19:0]);
      check("y_f", index, seen_yf, v[base + 29][19:0]);
      check("w_f", index, seen_wf, v[base + 30][17:0]);
      check("kN", index, dut.kn[1], v[base + 4][4:0]);
      check("flags", index, dut.flags[1], v[base + 31][3:0]);
      check("no result", index, result_seen, -1);
    end
    $display("solver start program: %0d vectors, %0d errors", count, errors);
    if (count == 0) begin
      errors++;
    end
    total_errors += errors;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/vectors";
    end
    total_errors = 0;
    sums_valid = 1'b0;
    sums_slot = '0;
    sums_pass = '0;
    sums = '0;
    sums_saturated = 1'b0;
    settings = '0;
    start_s0 = '0;
    start_sx = '0;
    start_sy = '0;
    start_b0q = '0;
    start_kn = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    test_start();
    test_passes();
    $display("solver: %0d errors", total_errors);
    if (total_errors != 0) begin
      $fatal(1, "solver failed");
    end
    $finish;
  end

endmodule
