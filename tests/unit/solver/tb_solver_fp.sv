`timescale 1ns/1ps

module tb_solver_fp;

  localparam int MUL_LATENCY = 3;
  localparam int ADD_LATENCY = 3;
  localparam int RECIP_LATENCY = 9;
  localparam int CVT_LATENCY = 2;
  localparam int FIX_LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_y;
  logic        recip_start;
  logic [31:0] recip_a;
  logic [31:0] recip_y;
  logic [47:0] cvt_value;
  logic [8:0]  cvt_scale;
  logic [31:0] cvt_y;
  logic [31:0] fix_a;
  logic signed [5:0]  fix_scale;
  logic signed [20:0] fix_low;
  logic signed [20:0] fix_high;
  logic signed [20:0] fix_y;
  logic        fix_saturated;

  string       folder;
  int          errors;
  int          total_errors;

  always #5 clk = ~clk;

  mle_fp_mul u_mul (.clk(clk), .a(mul_a), .b(mul_b), .result(mul_y));
  mle_fp_add u_add (.clk(clk), .a(add_a), .b(add_b), .result(add_y));
  mle_fp_recip u_recip (.clk(clk), .rst_n(rst_n), .start(recip_start), .a(recip_a), .result(recip_y));
  mle_fp_from_int u_cvt (.clk(clk), .value(cvt_value), .scale(cvt_scale), .result(cvt_y));
  mle_fp_to_fixed u_fix (
    .clk       (clk),
    .a         (fix_a),
    .scale     (fix_scale),
    .low       (fix_low),
    .high      (fix_high),
    .result    (fix_y),
    .saturated (fix_saturated)
  );

  // one value a line after a comment line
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

  task automatic report(input string name, input int vectors);
    $display("%s: %0d vectors, %0d errors", name, vectors, errors);
    if (vectors == 0) begin
      $error("%s: no vectors", name);
      errors++;
    end
    total_errors += errors;
  endtask

  task automatic check(input string name, input int index, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      if (errors < 10) begin
        $display("mismatch: %s vector %0d: got %h, expected %h", name, index, got, want);
      end
      errors++;
    end
  endtask

  task automatic test_binary(input string name, input int latency);
    logic [63:0] v[$];
    int count;
    load({name, ".hex"}, v);
    count = v.size() / 3;
    errors = 0;
    for (int cycle = 0; cycle < count + latency - 1; cycle++) begin
      if (cycle < count) begin
        if (name == "fp_mul") begin
          mul_a = v[3 * cycle][31:0];
          mul_b = v[3 * cycle + 1][31:0];
        end else begin
          add_a = v[3 * cycle][31:0];
          add_b = v[3 * cycle + 1][31:0];
        end
      end
      @(posedge clk);
      #1;
      if (cycle + 1 >= latency) begin
        int index;
        index = cycle + 1 - latency;
        check(name, index, name == "fp_mul" ? mul_y : add_y, v[3 * index + 2][31:0]);
      end
    end
    report(name, count);
  endtask

  task automatic test_recip();
    logic [63:0] v[$];
    int count;
    load("fp_recip.hex", v);
    count = v.size() / 2;
    errors = 0;
    for (int index = 0; index < count; index++) begin
      recip_a = v[2 * index][31:0];
      recip_start = 1'b1;
      @(posedge clk);
      #1;
      recip_start = 1'b0;
      recip_a = 32'hDEADBEEF;
      repeat (RECIP_LATENCY - 1) @(posedge clk);
      #1;
      check("fp_recip", index, recip_y, v[2 * index + 1][31:0]);
    end
    report("fp_recip", count);
  endtask

  task automatic test_cvt();
    logic [63:0] v[$];
    int count;
    load("fp_cvt.hex", v);
    count = v.size() / 3;
    errors = 0;
    for (int cycle = 0; cycle < count + CVT_LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        cvt_value = v[3 * cycle][47:0];
        cvt_scale = v[3 * cycle + 1][8:0];
      end
      @(posedge clk);
      #1;
      if (cycle + 1 >= CVT_LATENCY) begin
        int index;
        index = cycle + 1 - CVT_LATENCY;
        check("fp_cvt", index, cvt_y, v[3 * index + 2][31:0]);
      end
    end
    report("fp_cvt", count);
  endtask

  task automatic test_fix();
    logic [63:0] v[$];
    int count;
    load("fp_fixed.hex", v);
    count = v.size() / 6;
    errors = 0;
    for (int cycle = 0; cycle < count + FIX_LATENCY - 1; cycle++) begin
      if (cycle < count) begin
        fix_a = v[6 * cycle][31:0];
        fix_scale = v[6 * cycle + 1][5:0];
        fix_low = v[6 * cycle + 2][20:0];
        fix_high = v[6 * cycle + 3][20:0];
      end
      @(posedge clk);
      #1;
      if (cycle + 1 >= FIX_LATENCY) begin
        int index;
        index = cycle + 1 - FIX_LATENCY;
        check("fp_fixed", index, {fix_saturated, 11'd0, fix_y}, {v[6 * index + 5][0], 11'd0, v[6 * index + 4][20:0]});
      end
    end
    report("fp_fixed", count);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/vectors";
    end
    total_errors = 0;
    recip_start = 1'b0;
    recip_a = '0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    test_binary("fp_mul", MUL_LATENCY);
    test_binary("fp_add", ADD_LATENCY);
    test_recip();
    test_cvt();
    test_fix();
    $display("fp units: %0d errors", total_errors);
    if (total_errors != 0) begin
      $fatal(1, "fp units failed");
    end
    $finish;
  end

endmodule
