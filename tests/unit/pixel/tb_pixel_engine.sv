module tb_pixel_engine;
  import mle_pkg::*;

  localparam int LINES = 49;
  localparam int CAPACITY = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [47:0] memory [CAPACITY];
  int          vectors;
  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;
  localparam int START_CYCLE = 8;

  logic                           issue;
  logic                           issue_valid;
  logic                           issue_first;
  logic [1:0]                     issue_slot;
  logic [5:0]                     issue_pixel;
  logic [2:0]                     issue_column;
  logic [2:0]                     issue_row;
  logic [31:0]                    pixel_data;
  logic [53:0]                    table_column;
  logic [53:0]                    table_row;
  logic [SLOTS-1:0][16:0]         operand_nq;
  logic [SLOTS-1:0][19:0]         operand_bq;
  logic [SLOTS-1:0][2:0]          operand_kn;
  logic                           late_table_read;
  logic [1:0]                     late_table_slot;
  logic [2:0]                     late_table_column;
  logic [2:0]                     late_table_row;
  logic                           late_pixel_read;
  logic [5:0]                     late_pixel_index;
  logic [SUMS-1:0]                addend_strobe;
  logic [SUMS-1:0][SUM_WIDTH-1:0] addend;
  logic                           addend_valid;
  logic                           addend_first;
  logic                           pixel_done;
  logic                           pixel_saturated;

  mle_pixel_engine dut (.*);

  // vector line of a field
  function automatic logic [47:0] field(int vector, int line);
    return memory[vector * LINES + line];
  endfunction

  // period p carries vector (p / 4) * 3 + p % 4, except every fourth period
  function automatic int vector_of(int period);
    if (period < 0 || period % 4 == 3) begin
      return -1;
    end
    return (period / 4) * 3 + period % 4;
  endfunction

  function automatic logic [53:0] column_values(int vector);
    return {field(vector, 4)[17:0], field(vector, 3)[17:0], field(vector, 2)[17:0]};
  endfunction

  function automatic logic [53:0] row_values(int vector);
    return {field(vector, 7)[17:0], field(vector, 6)[17:0], field(vector, 5)[17:0]};
  endfunction

  function automatic logic [31:0] pixel_values(int vector);
    return {field(vector, 1)[15:0], field(vector, 0)[15:0]};
  endfunction

  int period_now;
  int vector_now;
  int vector_table;
  int vector_pixel;

  // issue every fourth cycle, answer late reads by the age of the request
  always_comb begin
    period_now = (cycle - START_CYCLE) / 4;
    vector_now = vector_of(period_now);
    vector_table = vector_of((cycle - START_CYCLE - 9) / 4);
    vector_pixel = vector_of((cycle - START_CYCLE - 15) / 4);
    issue = cycle >= START_CYCLE && (cycle - START_CYCLE) % 4 == 0 && vector_now >= 0 && vector_now < vectors;
    issue_valid = 1'b1;
    issue_first = period_now % 2 == 0;
    issue_slot = 2'(period_now % 4);
    issue_pixel = 6'(period_now % 64);
    issue_column = 3'(period_now % 8);
    issue_row = 3'((period_now / 8) % 8);
    pixel_data = '0;
    table_column = '0;
    table_row = '0;
    if (issue) begin
      pixel_data = pixel_values(vector_now);
      table_column = column_values(vector_now);
      table_row = row_values(vector_now);
    end
    if (late_table_read && vector_table >= 0) begin
      table_column = column_values(vector_table);
      table_row = row_values(vector_table);
    end
    if (late_pixel_read && vector_pixel >= 0) begin
      pixel_data = pixel_values(vector_pixel);
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (issue) begin
      operand_nq[issue_slot] <= field(vector_now, 8)[16:0];
      operand_bq[issue_slot] <= field(vector_now, 9)[19:0];
      operand_kn[issue_slot] <= field(vector_now, 10)[2:0];
    end
  end

  // addends of the pixel issued 23 to 26 cycles ago
  int vector_done;
  int period_done;

  always @(posedge clk) begin
    period_done = (cycle - START_CYCLE - 23) / 4;
    vector_done = vector_of(period_done);
    if (rst_n && cycle - START_CYCLE >= 23 && vector_done < 0 && addend_valid) begin
      $error("cycle %0d: addend of an invalid pixel", cycle);
      errors++;
    end
    if (cycle - START_CYCLE >= 23 && vector_done >= 0 && vector_done < vectors) begin
      if (!addend_valid || addend_first != (period_done % 2 == 0)) begin
        $error("vector %0d: pixel flags valid %b first %b", vector_done, addend_valid, addend_first);
        errors++;
      end
      for (int k = 0; k < SUMS; k++) begin
        if (addend_strobe[k]) begin
          checked++;
          if ($signed(addend[k]) != $signed(field(vector_done, 28 + k))) begin
            if (errors < 20) begin
              $error("vector %0d: addend %0d is %0d, expected %0d", vector_done, k, $signed(addend[k]), $signed(field(vector_done, 28 + k)));
            end
            errors++;
          end
        end
      end
      if (pixel_done && pixel_saturated != field(vector_done, 48)[0]) begin
        $error("vector %0d: saturated %b, expected %b", vector_done, pixel_saturated, field(vector_done, 48)[0]);
        errors++;
      end
    end
  end

  string path;
  int    last_cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", vectors)) begin
      $fatal(1, "no +count=N");
    end
    $readmemh(path, memory);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    last_cycle = START_CYCLE + (vectors / 3 + 2) * 16 + 40;
    wait (cycle >= last_cycle);
    $display("engine: %0d vectors, %0d addends checked, %0d errors", vectors, checked, errors);
    if (errors != 0 || checked != vectors * SUMS) begin
      $fatal(1, "engine test failed");
    end
    $finish;
  end

endmodule
