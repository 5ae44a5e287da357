module tb_start_estimate;

  localparam int LINES = 54;
  localparam int CAPACITY = 20000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] memory [CAPACITY];
  int          vectors;
  int          errors = 0;

  logic               pixel_strobe;
  logic               pixel_first;
  logic [2:0]         pixel_row;
  logic [2:0]         pixel_column;
  logic [15:0]        pixel_signal;
  logic               finish;
  logic signed [31:0] s0;
  logic signed [31:0] sx;
  logic signed [31:0] sy;
  logic [15:0]        b0q;
  logic [4:0]         kn;

  mle_start_estimate dut (.*);

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", vectors)) begin
      $fatal(1, "no +count=N");
    end
    $readmemh(path, memory);
    pixel_strobe = 1'b0;
    finish = 1'b0;
    for (int v = 0; v < vectors; v++) begin
      // pixels in raster order with a gap after every second one
      for (int p = 0; p < 49; p++) begin
        @(negedge clk);
        pixel_strobe = 1'b1;
        pixel_first = p == 0;
        pixel_row = 3'(p / 7);
        pixel_column = 3'(p % 7);
        pixel_signal = memory[v * LINES + p][15:0];
        if (p % 2 == 1) begin
          @(negedge clk);
          pixel_strobe = 1'b0;
        end
      end
      @(negedge clk);
      pixel_strobe = 1'b0;
      finish = 1'b1;
      @(negedge clk);
      finish = 1'b0;
      repeat (2) @(negedge clk);
      if (s0 != $signed(memory[v * LINES + 49]) || sx != $signed(memory[v * LINES + 50])
          || sy != $signed(memory[v * LINES + 51]) || b0q != memory[v * LINES + 52][15:0]
          || kn != memory[v * LINES + 53][4:0]) begin
        $error("vector %0d: S0 %0d Sx %0d Sy %0d b0q %0d kN %0d", v, s0, sx, sy, b0q, kn);
        errors++;
      end
    end
    $display("start: %0d vectors, %0d errors", vectors, errors);
    if (errors != 0) begin
      $fatal(1, "start test failed");
    end
    $finish;
  end

endmodule
