module tb_pixel_path;
  import mle_pkg::*;

  localparam int LINES = 89;
  localparam int CAPACITY = 40000;
  localparam int P = PASS_CYCLES;
  localparam int SUMS_DELAY = P + 34;
  localparam int READY_LIMIT = 25;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  logic [47:0] memory [CAPACITY];
  int          passes;
  int          reset_at;
  int          reset_cycles;
  int          end_cycle;
  int          expected_checks;
  int          edge_delay;
  int          operand_delay;
  int          last_offset;
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;

  logic                      pass_start;
  logic [1:0]                pass_slot;
  logic [3:0]                pass_number;
  logic                      pixel_valid;
  logic [3:0]                pixel_word;
  logic [127:0]              pixel_data;
  logic                      operand_valid;
  logic [1:0]                operand_slot;
  logic [16:0]               operand_nq;
  logic [19:0]               operand_bq;
  logic [4:0]                operand_kn;
  logic                      edge_valid;
  logic [1:0]                edge_slot;
  logic [19:0]               edge_xf;
  logic [19:0]               edge_yf;
  logic [17:0]               edge_wf;
  logic [SLOTS-1:0]          table_ready;
  logic                      sums_valid;
  logic [1:0]                sums_slot;
  logic [3:0]                sums_pass;
  logic [SUMS*SUM_WIDTH-1:0] sums;
  logic                      sums_saturated;
  logic [31:0]               start_s0;
  logic [31:0]               start_sx;
  logic [31:0]               start_sy;
  logic [15:0]               start_b0q;
  logic [4:0]                start_kn;

  mle_pixel_path dut (.*);

  function automatic logic [47:0] field(int record, int line);
    return memory[record * LINES + line];
  endfunction

  function automatic int t0_of(int record);
    return int'(field(record, 0));
  endfunction

  int first_open = 0;
  int edge_cycle [SLOTS];
  int edge_pending [SLOTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive the passes and check what the pixel path returns, in mid-cycle
  always @(negedge clk) begin
    logic expected_sums;
    int   offset;
    int   slot;
    int   word;
    rst_n = !(cycle >= reset_at && cycle < reset_at + reset_cycles) && cycle >= 3;
    pass_start = 1'b0;
    pass_slot = 'x;
    pass_number = 'x;
    pixel_valid = 1'b0;
    pixel_word = 'x;
    pixel_data = 'x;
    operand_valid = 1'b0;
    operand_slot = 'x;
    operand_nq = 'x;
    operand_bq = 'x;
    operand_kn = 'x;
    edge_valid = 1'b0;
    edge_slot = 'x;
    edge_xf = 'x;
    edge_yf = 'x;
    edge_wf = 'x;
    expected_sums = 1'b0;
    while (first_open < passes && t0_of(first_open) + last_offset < cycle) begin
      first_open++;
    end
    for (int r = first_open; r < passes && t0_of(r) <= cycle; r++) begin
      offset = cycle - t0_of(r);
      slot = int'(field(r, 1));
      if (offset == 0) begin
        pass_start = 1'b1;
        pass_slot = 2'(slot);
        pass_number = 4'(field(r, 2));
        if (field(r, 2) != 0 && !table_ready[slot]) begin
          $error("cycle %0d: pass %0d of slot %0d starts without a table", cycle, field(r, 2), slot);
          errors++;
        end
      end
      if (offset >= 2 && offset <= 26 && offset % 2 == 0) begin
        word = (offset - 2) / 2;
        pixel_valid = 1'b1;
        pixel_word = 4'(word);
        for (int q = 0; q < 4; q++) begin
          pixel_data[32 * q +: 32] = field(r, 5 + 4 * word + q)[31:0];
        end
      end
      if (offset == operand_delay && field(r, 4)[1]) begin
        operand_valid = 1'b1;
        operand_slot = 2'(slot);
        operand_nq = field(r, 57)[16:0];
        operand_bq = field(r, 58)[19:0];
        operand_kn = field(r, 59)[4:0];
      end
      if (offset == edge_delay && field(r, 4)[0]) begin
        edge_valid = 1'b1;
        edge_slot = 2'(slot);
        edge_xf = field(r, 60)[19:0];
        edge_yf = field(r, 61)[19:0];
        edge_wf = field(r, 62)[17:0];
        edge_cycle[slot] = cycle;
        edge_pending[slot] = 1;
      end
      if (offset == SUMS_DELAY && field(r, 3) != 0) begin
        expected_sums = 1'b1;
        checks++;
        if (!sums_valid || sums_slot != 2'(slot) || sums_pass != 4'(field(r, 2))) begin
          $error("cycle %0d: sums_valid %b slot %0d pass %0d, expected slot %0d pass %0d",
                 cycle, sums_valid, sums_slot, sums_pass, slot, field(r, 2));
          errors++;
        end
        for (int k = 0; k < SUMS; k++) begin
          if (sums[SUM_WIDTH * k +: SUM_WIDTH] != field(r, 63 + k)) begin
            if (errors < 30) begin
              $error("cycle %0d: slot %0d pass %0d sum %0d is %0d, expected %0d", cycle, slot, field(r, 2), k,
                     $signed(sums[SUM_WIDTH * k +: SUM_WIDTH]), $signed(field(r, 63 + k)));
            end
            errors++;
          end
        end
        if (sums_saturated != field(r, 83)[0]) begin
          $error("cycle %0d: slot %0d pass %0d saturated %b, expected %b", cycle, slot, field(r, 2),
                 sums_saturated, field(r, 83)[0]);
          errors++;
        end
        if (field(r, 2) == 0 && (start_s0 != field(r, 84)[31:0] || start_sx != field(r, 85)[31:0]
            || start_sy != field(r, 86)[31:0] || start_b0q != field(r, 87)[15:0] || start_kn != field(r, 88)[4:0])) begin
          $error("cycle %0d: slot %0d start %0d %0d %0d %0d %0d", cycle, slot, $signed(start_s0), $signed(start_sx),
                 $signed(start_sy), start_b0q, start_kn);
          errors++;
        end
      end
    end
    if (rst_n && sums_valid && !expected_sums) begin
      $error("cycle %0d: sums_valid without a pass", cycle);
      errors++;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (edge_pending[s] != 0 && cycle > edge_cycle[s]) begin
        if (table_ready[s]) begin
          edge_pending[s] = 0;
        end else if (cycle >= edge_cycle[s] + READY_LIMIT) begin
          $error("cycle %0d: table of slot %0d not ready %0d cycles after edge_valid", cycle, s, READY_LIMIT);
          errors++;
          edge_pending[s] = 0;
        end
      end
    end
  end

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", passes) || !$value$plusargs("reset_at=%d", reset_at)
        || !$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("end=%d", end_cycle)
        || !$value$plusargs("checked=%d", expected_checks) || !$value$plusargs("edge_delay=%d", edge_delay)
        || !$value$plusargs("operand_delay=%d", operand_delay)) begin
      $fatal(1, "need +count, +reset_at, +reset_cycles, +end, +checked, +edge_delay and +operand_delay");
    end
    last_offset = SUMS_DELAY;
    if (edge_delay > last_offset) begin
      last_offset = edge_delay;
    end
    if (operand_delay > last_offset) begin
      last_offset = operand_delay;
    end
    $readmemh(path, memory);
    for (int s = 0; s < SLOTS; s++) begin
      edge_pending[s] = 0;
      edge_cycle[s] = 0;
    end
    wait (cycle >= end_cycle);
    $display("pixel path: %0d engines, %0d passes, %0d checked, %0d errors", ENGINES, passes, checks, errors);
    if (errors != 0 || checks != expected_checks) begin
      $fatal(1, "pixel path test failed");
    end
    $finish;
  end

endmodule
