module tb_edge_unit;

  localparam int LINES = 110;
  localparam int CAPACITY = 200000;
  localparam int READY_LIMIT = 25;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [19:0] memory [CAPACITY];
  int          vectors;
  int          errors = 0;
  int          checked = 0;
  int          outside = 0;

  logic               edge_valid;
  logic [1:0]         edge_slot;
  logic signed [19:0] edge_xf;
  logic signed [19:0] edge_yf;
  logic [17:0]        edge_wf;
  logic [1:0]         table_slot;
  logic               write_e;
  logic               write_de;
  logic               write_se;
  logic signed [17:0] value_e;
  logic signed [17:0] value_de;
  logic signed [17:0] value_se;
  logic               table_done;
  logic               table_saturated;
  logic               busy;

  mle_edge_unit dut (.*);

  function automatic logic signed [19:0] field(int vector, int line);
    return memory[vector * LINES + line];
  endfunction

  // the writes of one table, in order for each kind
  logic signed [17:0] written_e [14];
  logic signed [17:0] written_de [14];
  logic signed [17:0] written_se [14];
  int                 count_e;
  int                 count_de;
  int                 count_se;

  task automatic check_table(int vector, int cycles);
    if (cycles > READY_LIMIT - 1) begin
      $error("vector %0d: table done %0d cycles after edge_valid", vector, cycles);
      errors++;
    end
    if (count_e != 14 || count_de != 14 || count_se != 14) begin
      $error("vector %0d: %0d, %0d and %0d writes", vector, count_e, count_de, count_se);
      errors++;
    end
    for (int i = 0; i < 14; i++) begin
      // expected order: Ex dEx sEx Ey dEy sEy, seven each
      automatic int axis = i / 7;
      automatic int column = i % 7;
      automatic logic signed [17:0] expected_e = 18'(field(vector, 3 + 21 * axis + column));
      automatic logic signed [17:0] expected_de = 18'(field(vector, 10 + 21 * axis + column));
      automatic logic signed [17:0] expected_se = 18'(field(vector, 17 + 21 * axis + column));
      checked += 3;
      if (written_e[i] != expected_e || written_de[i] != expected_de || written_se[i] != expected_se) begin
        if (errors < 20) begin
          $error("vector %0d entry %0d: %0d %0d %0d, expected %0d %0d %0d", vector, i,
                 written_e[i], written_de[i], written_se[i], expected_e, expected_de, expected_se);
        end
        errors++;
      end
    end
    if (table_saturated != field(vector, 45)[0]) begin
      $error("vector %0d: saturated %b, expected %b", vector, table_saturated, field(vector, 45)[0]);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (write_e) begin
      written_e[count_e] = value_e;
      count_e++;
    end
    if (write_de) begin
      written_de[count_de] = value_de;
      count_de++;
    end
    if (write_se) begin
      written_se[count_se] = value_se;
      count_se++;
    end
  end

  string path;
  int    start;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", vectors)) begin
      $fatal(1, "no +count=N");
    end
    $readmemh(path, memory);
    edge_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int v = 0; v < vectors; v++) begin
      // w_f is 18 bits at the port; a vector beyond that cannot be applied
      if (field(v, 2) > 20'h3ffff) begin
        outside++;
        continue;
      end
      // start as soon as the unit is free, in the cycle after the last table
      @(negedge clk);
      edge_valid = 1'b1;
      edge_slot = 2'(v % 3);
      edge_xf = field(v, 0);
      edge_yf = field(v, 1);
      edge_wf = 18'(field(v, 2));
      count_e = 0;
      count_de = 0;
      count_se = 0;
      start = 0;
      @(negedge clk);
      edge_valid = 1'b0;
      edge_xf = 'x;
      edge_yf = 'x;
      edge_wf = 'x;
      while (!table_done) begin
        @(negedge clk);
        start++;
        if (start > 100) begin
          $fatal(1, "vector %0d: no table", v);
        end
      end
      if (table_slot != 2'(v % 3)) begin
        $error("vector %0d: slot %0d", v, table_slot);
        errors++;
      end
      @(posedge clk);
      #1;
      check_table(v, start + 1);
    end
    $display("edge: %0d vectors, %0d with w_f beyond 18 bits not applied, %0d values checked, %0d errors",
             vectors, outside, checked, errors);
    if (errors != 0 || checked != (vectors - outside) * 42) begin
      $fatal(1, "edge test failed");
    end
    $finish;
  end

endmodule
