module mle_solver_stage_a (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sums_valid,
  input  logic [959:0]         sums,
  input  logic                 start_program,
  input  logic [31:0]          start_s0,
  input  logic [31:0]          start_sx,
  input  logic [31:0]          start_sy,
  input  logic [15:0]          start_b0q,
  input  logic [4:0]           kn,

  output logic                 handover,
  output logic [10*32-1:0]     l_words,
  output logic [5*32-1:0]      r_words,
  output logic [5*32-1:0]      z_words,
  output logic [4:0]           singular
);

  localparam logic [6:0]  STEP_IDLE = 7'd127;
  localparam logic [31:0] SIGN = 32'h80000000;
  localparam logic [31:0] HALF = 32'h3F000000;

  // diagonal and column of each lower-triangle word, work order, row by row
  localparam int DIAGONAL [5] = '{0, 2, 5, 9, 14};
  localparam int E_COLUMN [15] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 0, 1, 2, 3, 4};
  localparam logic E_BELOW [15] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0,
                                    1'b1, 1'b1, 1'b1, 1'b1, 1'b0};

  // the sum that each word takes at sums_valid
  localparam int E_SUM [15] = '{14, 15, 17, 16, 18, 19, 7, 8, 9, 5, 11, 12, 13, 6, 10};
  localparam int Z_SUM [5] = '{2, 3, 4, 0, 1};

  // program word; bank and index fields load the operand registers for the next cycle
  logic       cvt_bank;
  logic [3:0] cvt_index;
  logic [2:0] word_cvt_scale;
  logic       cvt_write;
  logic       cvt_write_bank;
  logic [3:0] cvt_write_index;
  logic       cvt_threshold;
  logic [2:0] cvt_column;
  logic       mul_a_bank;
  logic [3:0] mul_a_index;
  logic [1:0] mul_b_bank;
  logic [3:0] mul_b_index;
  logic [1:0] mul_b_forward;
  logic       mul_write;
  logic [3:0] mul_write_index;
  logic       mul_mask;
  logic [2:0] mul_column;
  logic       add_a_bank;
  logic [3:0] add_a_index;
  logic [1:0] add_a_forward;
  logic       add_write;
  logic       add_write_bank;
  logic [3:0] add_write_index;
  logic       rcp_start;
  logic       rcp_source;
  logic       rcp_write;
  logic [2:0] rcp_index;
  logic       rcp_mask;
  logic [2:0] rcp_column;
  logic       cmp_issue;
  logic [2:0] cmp_index;

  // sequence
  logic [6:0] step;
  logic [6:0] step_next;
  logic       program_start;
  logic       program_next;
  logic [4:0] kn_hold;
  logic [4:0] kn_now;

  // files; E and Z take the sums whole and their FP32 values in the low half
  logic [47:0] e_file [15];
  logic [47:0] z_file [5];
  logic [31:0] l_file [10];
  logic [31:0] r_file [5];
  logic [31:0] t_file [5];

  // operand registers
  logic [47:0] cvt_read;
  logic [31:0] mul_a_read;
  logic [31:0] mul_b_read;
  logic [31:0] add_a_read;
  logic [47:0] cvt_operand;
  logic [31:0] mul_a_operand;
  logic [31:0] mul_b_operand;
  logic [31:0] add_a_operand;

  // units
  logic [47:0] cvt_value;
  logic [2:0]  cvt_scale;
  logic [8:0]  cvt_shift;
  logic [31:0] cvt_out;
  logic [31:0] threshold;
  logic [31:0] mul_b;
  logic [31:0] mul_out;
  logic        mul_zero;
  logic [31:0] mul_result;
  logic [31:0] add_a;
  logic [31:0] add_out;
  logic [31:0] add_last;
  logic [31:0] rcp_in;
  logic [31:0] rcp_out;
  logic        rcp_zero;
  logic [31:0] rcp_result;
  logic        mul_zero_next;
  logic        rcp_zero_next;
  logic [31:0] pivot;
  logic [31:0] pivot_threshold;
  logic        pivot_above;

  // The program word is registered, so the ROM is read with the next step.
  always_comb begin
    if (sums_valid) begin
      step_next = 7'd1;
    end else if (handover || step == STEP_IDLE) begin
      step_next = STEP_IDLE;
    end else begin
      step_next = step + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_start <= 1'b0;
    end else if (sums_valid) begin
      program_start <= start_program;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      kn_hold <= kn;
    end
  end

  assign program_next = sums_valid ? start_program : program_start;
  assign kn_now = sums_valid ? kn : kn_hold;

  mle_solver_program_a u_program (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_program   (program_next),
    .step            (step_next),
    .cvt_bank        (cvt_bank),
    .cvt_index       (cvt_index),
    .cvt_scale       (word_cvt_scale),
    .cvt_write       (cvt_write),
    .cvt_write_bank  (cvt_write_bank),
    .cvt_write_index (cvt_write_index),
    .cvt_threshold   (cvt_threshold),
    .cvt_column      (cvt_column),
    .mul_a_bank      (mul_a_bank),
    .mul_a_index     (mul_a_index),
    .mul_b_bank      (mul_b_bank),
    .mul_b_index     (mul_b_index),
    .mul_b_forward   (mul_b_forward),
    .mul_write       (mul_write),
    .mul_write_index (mul_write_index),
    .mul_mask        (mul_mask),
    .mul_column      (mul_column),
    .add_a_bank      (add_a_bank),
    .add_a_index     (add_a_index),
    .add_a_forward   (add_a_forward),
    .add_write       (add_write),
    .add_write_bank  (add_write_bank),
    .add_write_index (add_write_index),
    .rcp_start       (rcp_start),
    .rcp_source      (rcp_source),
    .rcp_write       (rcp_write),
    .rcp_index       (rcp_index),
    .rcp_mask        (rcp_mask),
    .rcp_column      (rcp_column),
    .cmp_issue       (cmp_issue),
    .cmp_index       (cmp_index),
    .handover        (handover)
  );

  // operand registers, from the file as it stands; a below-diagonal word of
  // a singular column reads as zero
  always_comb begin
    cvt_read = '0;
    mul_a_read = '0;
    mul_b_read = HALF;
    add_a_read = '0;
    for (int i = 0; i < 15; i++) begin
      if (!cvt_bank && cvt_index == 4'(i)) begin
        cvt_read = e_file[i];
      end
      if (!mul_a_bank && mul_a_index == 4'(i) && !(E_BELOW[i] && singular[E_COLUMN[i]])) begin
        mul_a_read = e_file[i][31:0];
      end
      if (!add_a_bank && add_a_index == 4'(i)) begin
        add_a_read = e_file[i][31:0];
      end
    end
    for (int i = 0; i < 10; i++) begin
      if (mul_a_bank && mul_a_index == 4'(i)) begin
        mul_a_read = l_file[i];
      end
      if (mul_b_bank == 2'd0 && mul_b_index == 4'(i)) begin
        mul_b_read = l_file[i];
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (cvt_bank && cvt_index == 4'(i)) begin
        cvt_read = z_file[i];
      end
      if (mul_b_bank == 2'd1 && mul_b_index == 4'(i)) begin
        mul_b_read = r_file[i];
      end
      if (mul_b_bank == 2'd2 && mul_b_index == 4'(i)) begin
        mul_b_read = z_file[i][31:0];
      end
      if (add_a_bank && add_a_index == 4'(i)) begin
        add_a_read = z_file[i][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    cvt_operand <= cvt_read;
    mul_a_operand <= mul_a_read;
    mul_b_operand <= mul_b_read;
    add_a_operand <= add_a_read;
  end

  // conversion in place; in cycle 0 the Fisher sum of N, or S0, comes straight from the port
  always_comb begin
    if (!sums_valid) begin
      cvt_value = cvt_operand;
    end else if (start_program) begin
      cvt_value = {{16{start_s0[31]}}, start_s0};
    end else begin
      cvt_value = sums[48*14 +: 48];
    end
  end

  assign cvt_scale = sums_valid ? (start_program ? 3'd4 : 3'd2) : word_cvt_scale;

  always_comb begin
    case (cvt_scale)
      3'd0: cvt_shift = {4'd0, kn_now} - 9'd16;
      3'd1: cvt_shift = -9'sd12;
      3'd2: cvt_shift = {3'd0, kn_now, 1'b0} - 9'd8;
      3'd3: cvt_shift = -9'sd24;
      3'd4: cvt_shift = 9'd0;
      default: cvt_shift = -9'sd4;
    endcase
  end

  mle_fp_from_int u_cvt (
    .clk    (clk),
    .value  (cvt_value),
    .scale  (cvt_shift),
    .result (cvt_out)
  );

  // pivot threshold F * 2^-20, exact but for the flush
  always_comb begin
    if (cvt_out[30:23] == 8'hFF) begin
      threshold = cvt_out;
    end else if (cvt_out[30:23] <= 8'd20) begin
      threshold = {cvt_out[31], 31'd0};
    end else begin
      threshold = {cvt_out[31], cvt_out[30:23] - 8'd20, cvt_out[22:0]};
    end
  end

  // multiplier
  always_comb begin
    case (mul_b_forward)
      2'd1: mul_b = mul_result;
      2'd2: mul_b = rcp_result;
      default: mul_b = mul_b_operand;
    endcase
  end

  mle_fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a_operand),
    .b      (mul_b),
    .result (mul_out)
  );

  // L and r of a singular column are zero; the word decides a cycle ahead
  always_comb begin
    mul_zero_next = 1'b0;
    rcp_zero_next = 1'b0;
    for (int j = 0; j < 5; j++) begin
      if (mul_column == 3'(j)) begin
        mul_zero_next = mul_mask && singular[j];
      end
      if (rcp_column == 3'(j)) begin
        rcp_zero_next = rcp_mask && singular[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_zero <= 1'b0;
      rcp_zero <= 1'b0;
    end else begin
      mul_zero <= mul_zero_next;
      rcp_zero <= rcp_zero_next;
    end
  end

  assign mul_result = mul_zero ? 32'd0 : mul_out;

  // adder, always acc - product
  always_comb begin
    case (add_a_forward)
      2'd1: add_a = add_out;
      2'd2: add_a = add_last;
      default: add_a = add_a_operand;
    endcase
  end

  mle_fp_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (mul_result ^ SIGN),
    .result (add_out)
  );

  always_ff @(posedge clk) begin
    add_last <= add_out;
  end

  // reciprocal of a pivot as it leaves the adder, or of F[0][0] from the converter
  assign rcp_in = rcp_source ? cvt_out : add_out;

  mle_fp_recip u_rcp (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (rcp_start),
    .a      (rcp_in),
    .result (rcp_out)
  );

  assign rcp_result = rcp_zero ? 32'd0 : rcp_out;

  // singular pivot test: not (D > F * 2^-20), also for NaN
  always_comb begin
    pivot = '0;
    pivot_threshold = '0;
    for (int j = 0; j < 5; j++) begin
      if (cmp_index == 3'(j)) begin
        pivot = e_file[DIAGONAL[j]][31:0];
        pivot_threshold = t_file[j];
      end
    end
  end

  mle_fp_compare u_pivot (
    .a       (pivot),
    .b       (pivot_threshold),
    .greater (pivot_above)
  );

  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      if (cmp_issue && cmp_index == 3'(j)) begin
        singular[j] <= !pivot_above;
      end
    end
  end

  // file writes; sums_valid fills E and Z, in pass 0 with the start sums
  always_ff @(posedge clk) begin
    for (int i = 0; i < 15; i++) begin
      if (sums_valid) begin
        e_file[i] <= sums[48*E_SUM[i] +: 48];
      end else if (cvt_write && !cvt_write_bank && cvt_write_index == 4'(i)) begin
        e_file[i][31:0] <= cvt_out;
      end else if (add_write && !add_write_bank && add_write_index == 4'(i)) begin
        e_file[i][31:0] <= add_out;
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (sums_valid) begin
        z_file[i] <= sums[48*Z_SUM[i] +: 48];
      end else if (cvt_write && cvt_write_bank && cvt_write_index == 4'(i)) begin
        z_file[i][31:0] <= cvt_out;
      end else if (add_write && add_write_bank && add_write_index == 4'(i)) begin
        z_file[i][31:0] <= add_out;
      end
    end
    if (sums_valid && start_program) begin
      e_file[0] <= {{16{start_s0[31]}}, start_s0};
      e_file[2] <= {{16{start_sx[31]}}, start_sx};
      e_file[5] <= {{16{start_sy[31]}}, start_sy};
      z_file[0] <= {{16{start_s0[31]}}, start_s0};
      z_file[1] <= {32'd0, start_b0q};
    end
  end

  // L, r and the pivot thresholds are latch words. A word opens in the cycle
  // after its write and takes its producer's write register, so it changes at
  // the edge at which a flop would. The multiplier, the reciprocal and the
  // converter can write in one cycle, so each has its own write register.
  logic        mul_write_clock;
  logic        rcp_write_clock;
  logic        threshold_write_clock;
  logic [31:0] mul_write_data;
  logic [31:0] rcp_write_data;
  logic [31:0] threshold_write_data;

  mle_clock_gate u_mul_write_gate (
    .clk     (clk),
    .enable  (mul_write),
    .scan_en (scan_en),
    .gclk    (mul_write_clock)
  );

  mle_clock_gate u_rcp_write_gate (
    .clk     (clk),
    .enable  (rcp_write),
    .scan_en (scan_en),
    .gclk    (rcp_write_clock)
  );

  mle_clock_gate u_threshold_write_gate (
    .clk     (clk),
    .enable  (cvt_threshold),
    .scan_en (scan_en),
    .gclk    (threshold_write_clock)
  );

  always_ff @(posedge mul_write_clock) begin
    mul_write_data <= mul_result;
  end

  always_ff @(posedge rcp_write_clock) begin
    rcp_write_data <= rcp_result;
  end

  always_ff @(posedge threshold_write_clock) begin
    threshold_write_data <= threshold;
  end

  for (genvar i = 0; i < 10; i++) begin : g_l_word
    logic        word_clock;
    logic [31:0] word_value;

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (mul_write && mul_write_index == 4'(i)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (mul_write_data),
      .q       (word_value)
    );

    assign l_file[i] = word_value;
  end

  for (genvar i = 0; i < 5; i++) begin : g_r_word
    logic        word_clock;
    logic [31:0] word_value;

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (rcp_write && rcp_index == 3'(i)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (rcp_write_data),
      .q       (word_value)
    );

    assign r_file[i] = word_value;
  end

  for (genvar i = 0; i < 5; i++) begin : g_threshold_word
    logic        word_clock;
    logic [31:0] word_value;

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (cvt_threshold && cvt_column == 3'(i)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (threshold_write_data),
      .q       (word_value)
    );

    assign t_file[i] = word_value;
  end

  // stage B reads these words until the next pass writes them again
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      l_words[32*i +: 32] = l_file[i];
    end
    for (int i = 0; i < 5; i++) begin
      r_words[32*i +: 32] = r_file[i];
      z_words[32*i +: 32] = z_file[i][31:0];
    end
  end

  running_alone: assert property (
    @(posedge clk) disable iff (!rst_n)
    sums_valid |-> step == STEP_IDLE
  );

endmodule
