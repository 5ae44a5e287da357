module mle_solver_stage_b (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [16*32-1:0]      settings,

  input  logic                  handover,
  input  logic [1:0]            slot,
  input  logic                  start_program,
  input  logic                  start_positive,
  input  logic [4:0]            kn,
  input  logic [4:0]            singular_in,
  input  logic [10*32-1:0]      l_words,
  input  logic [5*32-1:0]       r_words,
  input  logic [5*32-1:0]       z_words,

  output logic                  edge_ready,
  output logic                  operand_ready,
  output logic                  finish,
  output logic [5*32-1:0]       params,
  output logic [5*32-1:0]       bounds,
  output logic [19:0]           x_fixed,
  output logic [19:0]           y_fixed,
  output logic [17:0]           w_fixed,
  output logic [16:0]           n_fixed,
  output logic [19:0]           b_fixed,
  output logic                  non_finite,
  output logic                  clamped,
  output logic                  saturated
);

  localparam logic [6:0]  STEP_IDLE = 7'd127;
  localparam logic [31:0] SIGN = 32'h80000000;
  localparam logic [31:0] MAX_FLOAT = 32'h7F7FFFFF;
  localparam logic [31:0] CENTRE = 32'h40600000;

  // parameter of each work index: N, b, s, x, y
  localparam int WORK [5] = '{2, 3, 4, 0, 1};

  // program word; bank and index fields load the operand registers for the next cycle
  logic [2:0] mul_a_bank;
  logic [3:0] mul_a_index;
  logic       mul_a_forward;
  logic [2:0] mul_b_bank;
  logic [3:0] mul_b_index;
  logic [2:0] mul_b_forward;
  logic       mul_b_negate;
  logic       mul_write;
  logic       mul_write_bank;
  logic [3:0] mul_write_index;
  logic       mul_mask;
  logic [2:0] mul_column;
  logic [2:0] add_a_bank;
  logic [3:0] add_a_index;
  logic [1:0] add_a_forward;
  logic       add_b_source;
  logic       add_b_negate;
  logic       add_write;
  logic [1:0] add_write_bank;
  logic [3:0] add_write_index;
  logic [1:0] clamp_mode;
  logic [2:0] clamp_work;
  logic [1:0] clamp_bank;
  logic [3:0] clamp_index;
  logic [1:0] clamp_forward;
  logic       clamp_done;
  logic       clamp_write;
  logic [2:0] clamp_write_index;
  logic [2:0] rcp_index;
  logic       rcp_start;
  logic       rcp_forward;
  logic [2:0] fix_index;
  logic [2:0] fix_kind;
  logic [1:0] fix_forward;
  logic       fix_write;
  logic [2:0] fix_kind_out;

  // sequence
  logic [6:0] step;
  logic [6:0] step_next;
  logic       program_start;
  logic       program_next;
  logic       positive;
  logic [4:0] kn_hold;
  logic [1:0] slot_hold;

  // settings without denormals
  logic [31:0] setting [16];

  // stage A's words, work order
  logic [31:0] l_word [10];
  logic [31:0] r_word [5];
  logic [31:0] za_word [5];

  // parameters of the three slots, work order; the new ones replace the old
  logic [31:0] theta [3][5];
  logic [31:0] theta_now [5];

  // own words
  logic [31:0] z_file [5];
  logic [31:0] v_file [6];
  logic [31:0] var_file [4];
  logic [31:0] theta_n;
  logic [4:0]  singular;

  // operand registers, and the clamp's mode, bounds and fallback
  logic [31:0] mul_a_operand;
  logic [31:0] mul_b_operand;
  logic [31:0] add_a_operand;
  logic [31:0] clamp_operand;
  logic [1:0]  clamp_mode_hold;
  logic [31:0] clamp_fallback;
  logic [31:0] clamp_low;
  logic [31:0] clamp_high;
  logic [31:0] rcp_operand;
  logic [31:0] fix_operand;
  logic [31:0] mul_a_read;
  logic [31:0] mul_b_read;
  logic [31:0] add_a_read;
  logic [31:0] clamp_read;
  logic [31:0] rcp_read;
  logic [31:0] fix_read;
  logic [31:0] limit_read;
  logic [31:0] low_read;
  logic [31:0] high_read;
  logic [31:0] fallback_read;
  logic [2:0]  parameter_index;
  logic        start_default;

  // units
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_out;
  logic        mul_zero_next;
  logic        mul_zero;
  logic [31:0] mul_result;
  logic [31:0] mul_last;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_out;
  logic [31:0] add_last;
  logic [31:0] clamp_value;
  logic [31:0] clamp_out;
  logic        clamp_non_finite;
  logic        clamp_changed;
  logic [31:0] rcp_in;
  logic [31:0] rcp_out;
  logic [31:0] fix_in;
  logic signed [5:0]  fix_shift;
  logic signed [20:0] fix_low;
  logic signed [20:0] fix_high;
  logic signed [20:0] fix_out;
  logic        fix_saturated;

  // The program word is registered, so the ROM is read with the next step.
  always_comb begin
    if (handover) begin
      step_next = 7'd1;
    end else if (finish || step == STEP_IDLE) begin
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

  // the pass, and what the pass needs to keep of stage A and of the old N
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_start <= 1'b0;
    end else if (handover) begin
      program_start <= start_program;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      positive <= start_positive;
      kn_hold <= kn;
      slot_hold <= slot;
      singular <= singular_in;
      for (int s = 0; s < 3; s++) begin
        if (slot == 2'(s)) begin
          theta_n <= theta[s][0];
        end
      end
    end
  end

  assign program_next = handover ? start_program : program_start;

  mle_solver_program_b u_program (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_program   (program_next),
    .step            (step_next),
    .mul_a_bank        (mul_a_bank),
    .mul_a_index       (mul_a_index),
    .mul_a_forward     (mul_a_forward),
    .mul_b_bank        (mul_b_bank),
    .mul_b_index       (mul_b_index),
    .mul_b_forward     (mul_b_forward),
    .mul_b_negate      (mul_b_negate),
    .mul_write         (mul_write),
    .mul_write_bank    (mul_write_bank),
    .mul_write_index   (mul_write_index),
    .mul_mask          (mul_mask),
    .mul_column        (mul_column),
    .add_a_bank        (add_a_bank),
    .add_a_index       (add_a_index),
    .add_a_forward     (add_a_forward),
    .add_b_source      (add_b_source),
    .add_b_negate      (add_b_negate),
    .add_write         (add_write),
    .add_write_bank    (add_write_bank),
    .add_write_index   (add_write_index),
    .clamp_mode        (clamp_mode),
    .clamp_work        (clamp_work),
    .clamp_bank        (clamp_bank),
    .clamp_index       (clamp_index),
    .clamp_forward     (clamp_forward),
    .clamp_done        (clamp_done),
    .clamp_write       (clamp_write),
    .clamp_write_index (clamp_write_index),
    .rcp_index         (rcp_index),
    .rcp_start         (rcp_start),
    .rcp_forward       (rcp_forward),
    .fix_index         (fix_index),
    .fix_kind          (fix_kind),
    .fix_forward       (fix_forward),
    .fix_write         (fix_write),
    .fix_kind_out      (fix_kind_out),
    .edge_valid      (edge_ready),
    .operand_valid   (operand_ready),
    .finish          (finish)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      setting[i] = settings[32*i +: 32];
      if (setting[i][30:23] == 8'd0) begin
        setting[i] = {setting[i][31], 31'd0};
      end
    end
    for (int i = 0; i < 10; i++) begin
      l_word[i] = l_words[32*i +: 32];
    end
    for (int w = 0; w < 5; w++) begin
      r_word[w] = r_words[32*w +: 32];
      za_word[w] = z_words[32*w +: 32];
      theta_now[w] = '0;
      for (int s = 0; s < 3; s++) begin
        if (slot_hold == 2'(s)) begin
          theta_now[w] = theta[s][w];
        end
      end
    end
  end

  // operand registers, from the files as they stand
  always_comb begin
    mul_a_read = '0;
    mul_b_read = theta_n;
    add_a_read = '0;
    clamp_read = setting[0];
    rcp_read = '0;
    fix_read = '0;
    fallback_read = '0;
    for (int i = 0; i < 10; i++) begin
      if (mul_a_bank == 3'd2 && mul_a_index == 4'(i)) begin
        mul_a_read = l_word[i];
      end
      if (mul_b_bank == 3'd3 && mul_b_index == 4'(i)) begin
        mul_b_read = l_word[i];
      end
      if (add_a_bank == 3'd2 && add_a_index == 4'(i)) begin
        add_a_read = l_word[i];
      end
      if (clamp_bank == 2'd2 && clamp_index == 4'(i)) begin
        clamp_read = l_word[i];
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (mul_a_bank == 3'd5 && mul_a_index == 4'(i)) begin
        mul_a_read = v_file[i];
      end
      if (mul_b_bank == 3'd2 && mul_b_index == 4'(i)) begin
        mul_b_read = v_file[i];
      end
      if (add_a_bank == 3'd3 && add_a_index == 4'(i)) begin
        add_a_read = v_file[i];
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (mul_a_bank == 3'd0 && mul_a_index == 4'(i)) begin
        mul_a_read = za_word[i];
      end
      if (mul_a_bank == 3'd1 && mul_a_index == 4'(i)) begin
        mul_a_read = z_file[i];
      end
      if (mul_a_bank == 3'd3 && mul_a_index == 4'(i)) begin
        mul_a_read = theta_now[i];
      end
      if (mul_b_bank == 3'd0 && mul_b_index == 4'(i)) begin
        mul_b_read = r_word[i];
      end
      if (mul_b_bank == 3'd1 && mul_b_index == 4'(i)) begin
        mul_b_read = z_file[i];
      end
      if (mul_b_bank == 3'd4 && mul_b_index == 4'(i)) begin
        mul_b_read = theta_now[i];
      end
      if (add_a_bank == 3'd0 && add_a_index == 4'(i)) begin
        add_a_read = z_file[i];
      end
      if (add_a_bank == 3'd1 && add_a_index == 4'(i)) begin
        add_a_read = theta_now[i];
      end
      if (add_a_bank == 3'd4 && add_a_index == 4'(i)) begin
        add_a_read = r_word[i];
      end
      if (clamp_bank == 2'd0 && clamp_index == 4'(i)) begin
        clamp_read = z_file[i];
      end
      if (clamp_bank == 2'd1 && clamp_index == 4'(i)) begin
        clamp_read = za_word[i];
      end
      if (rcp_index == 3'(i)) begin
        rcp_read = theta_now[i];
      end
      if (fix_index == 3'(i)) begin
        fix_read = theta_now[i];
      end
      if (clamp_work == 3'(i)) begin
        fallback_read = theta_now[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (mul_a_bank == 3'd4 && mul_a_index == 4'(i)) begin
        mul_a_read = var_file[i];
      end
      if (add_a_bank == 3'd5 && add_a_index == 4'(i)) begin
        add_a_read = var_file[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    mul_a_operand <= mul_a_read;
    mul_b_operand <= mul_b_read;
    add_a_operand <= add_a_read;
    rcp_operand <= rcp_read;
    fix_operand <= fix_read;
  end

  // clamp set-up: a step to its limit, a new parameter to its bounds with the
  // old one to fall back on, or a start value, which is the centre or no
  // photons when S0 is not positive
  always_comb begin
    parameter_index = '0;
    limit_read = '0;
    low_read = '0;
    high_read = '0;
    for (int w = 0; w < 5; w++) begin
      if (clamp_work == 3'(w)) begin
        parameter_index = 3'(WORK[w]);
        limit_read = setting[1 + WORK[w]];
        low_read = setting[6 + WORK[w]];
        high_read = setting[11 + WORK[w]];
      end
    end
  end

  assign start_default = clamp_mode == 2'd2 && !positive && parameter_index <= 3'd2;

  always_ff @(posedge clk) begin
    if (start_default) begin
      clamp_operand <= (parameter_index == 3'd2) ? 32'd0 : CENTRE;
    end else begin
      clamp_operand <= clamp_read;
    end
    clamp_mode_hold <= clamp_mode;
    if (clamp_mode == 2'd0) begin
      clamp_fallback <= 32'd0;
      clamp_low <= limit_read ^ SIGN;
      clamp_high <= limit_read;
    end else begin
      clamp_fallback <= fallback_read;
      clamp_low <= low_read;
      clamp_high <= high_read;
    end
  end

  // units' last outputs, for the cycle after forwarding
  always_ff @(posedge clk) begin
    mul_last <= mul_result;
    add_last <= add_out;
  end

  // multiplier
  assign mul_a = mul_a_forward ? mul_result : mul_a_operand;

  always_comb begin
    case (mul_b_forward)
      3'd1: mul_b = add_out;
      3'd2: mul_b = mul_result;
      3'd3: mul_b = clamp_out;
      3'd4: mul_b = add_last;
      3'd5: mul_b = mul_last;
      default: mul_b = mul_b_operand;
    endcase
  end

  mle_fp_mul u_mul (
    .clk    (clk),
    .a      (mul_a),
    .b      (mul_b ^ {mul_b_negate, 31'd0}),
    .result (mul_out)
  );

  // a scaled step or a bound term of a singular column is zero; the word
  // decides a cycle ahead
  always_comb begin
    mul_zero_next = 1'b0;
    for (int j = 0; j < 5; j++) begin
      if (mul_column == 3'(j)) begin
        mul_zero_next = mul_mask && singular[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_zero <= 1'b0;
    end else begin
      mul_zero <= mul_zero_next;
    end
  end

  assign mul_result = mul_zero ? 32'd0 : mul_out;

  // adder
  always_comb begin
    case (add_a_forward)
      2'd1: add_a = add_out;
      2'd2: add_a = add_last;
      default: add_a = add_a_operand;
    endcase
  end

  assign add_b = (add_b_source ? clamp_out : mul_result) ^ {add_b_negate, 31'd0};

  mle_fp_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (add_b),
    .result (add_out)
  );

  // clamp
  always_comb begin
    case (clamp_forward)
      2'd1: clamp_value = add_out;
      2'd2: clamp_value = add_last;
      default: clamp_value = clamp_operand;
    endcase
  end

  mle_solver_clamp u_clamp (
    .clk        (clk),
    .mode       (clamp_mode_hold),
    .value      (clamp_value),
    .fallback   (clamp_fallback),
    .low        (clamp_low),
    .high       (clamp_high),
    .result     (clamp_out),
    .non_finite (clamp_non_finite),
    .changed    (clamp_changed)
  );

  // reciprocal of s
  assign rcp_in = rcp_forward ? clamp_out : rcp_operand;

  mle_fp_recip u_rcp (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (rcp_start),
    .a      (rcp_in),
    .result (rcp_out)
  );

  // operands to fixed point
  always_comb begin
    case (fix_forward)
      2'd1: fix_in = rcp_out;
      2'd2: fix_in = clamp_out;
      default: fix_in = fix_operand;
    endcase
  end

  always_comb begin
    case (fix_kind)
      3'd0, 3'd1: begin
        fix_shift = 6'sd16;
        fix_low = -21'sd524288;
        fix_high = 21'sd524287;
      end
      3'd2: begin
        fix_shift = 6'sd4 - $signed({1'b0, kn_hold});
        fix_low = 21'sd0;
        fix_high = 21'sd131071;
      end
      3'd3: begin
        fix_shift = 6'sd4;
        fix_low = 21'sd0;
        fix_high = 21'sd1048575;
      end
      default: begin
        fix_shift = 6'sd16;
        fix_low = 21'sd0;
        fix_high = 21'sd262143;
      end
    endcase
  end

  mle_fp_to_fixed u_fix (
    .clk       (clk),
    .a         (fix_in),
    .scale     (fix_shift),
    .low       (fix_low),
    .high      (fix_high),
    .result    (fix_out),
    .saturated (fix_saturated)
  );

  // The files and the parameters are latch words. A word opens in the cycle
  // after its write and takes its producer's write register, so it changes at
  // the edge at which a flop would. The multiplier, the adder and the clamp
  // can write in one cycle, so each has its own write register, and a word
  // that two of them write keeps its source in a register of its own.
  logic        mul_write_clock;
  logic        add_write_clock;
  logic        clamp_write_clock;
  logic [31:0] mul_write_data;
  logic [31:0] add_write_data;
  logic [31:0] clamp_write_data;

  mle_clock_gate u_mul_write_gate (
    .clk     (clk),
    .enable  (mul_write),
    .scan_en (scan_en),
    .gclk    (mul_write_clock)
  );

  mle_clock_gate u_add_write_gate (
    .clk     (clk),
    .enable  (add_write),
    .scan_en (scan_en),
    .gclk    (add_write_clock)
  );

  mle_clock_gate u_clamp_write_gate (
    .clk     (clk),
    .enable  (clamp_write),
    .scan_en (scan_en),
    .gclk    (clamp_write_clock)
  );

  always_ff @(posedge mul_write_clock) begin
    mul_write_data <= mul_result;
  end

  always_ff @(posedge add_write_clock) begin
    add_write_data <= add_out;
  end

  always_ff @(posedge clamp_write_clock) begin
    clamp_write_data <= clamp_out;
  end

  // z, from the multiplier ahead of the adder
  for (genvar w = 0; w < 5; w++) begin : g_z_word
    logic        mul_hit;
    logic        add_hit;
    logic        word_clock;
    logic        from_mul;
    logic [31:0] word_value;

    assign mul_hit = mul_write && !mul_write_bank && mul_write_index == 4'(w);
    assign add_hit = add_write && add_write_bank == 2'd0 && add_write_index == 4'(w);

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (mul_hit || add_hit),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      from_mul <= mul_hit;
    end

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (from_mul ? mul_write_data : add_write_data),
      .q       (word_value)
    );

    assign z_file[w] = word_value;
  end

  // variances, from the multiplier ahead of the adder
  for (genvar w = 0; w < 4; w++) begin : g_var_word
    logic        mul_hit;
    logic        add_hit;
    logic        word_clock;
    logic        from_mul;
    logic [31:0] word_value;

    assign mul_hit = mul_write && mul_write_bank && mul_write_index == 4'(w);
    assign add_hit = add_write && add_write_bank == 2'd2 && add_write_index == 4'(w);

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (mul_hit || add_hit),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      from_mul <= mul_hit;
    end

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (from_mul ? mul_write_data : add_write_data),
      .q       (word_value)
    );

    assign var_file[w] = word_value;
  end

  // V
  for (genvar i = 0; i < 6; i++) begin : g_v_word
    logic        word_clock;
    logic [31:0] word_value;

    mle_clock_gate u_gate (
      .clk     (clk),
      .enable  (add_write && add_write_bank == 2'd1 && add_write_index == 4'(i)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    mle_latch #(
      .WIDTH (32)
    ) u_latch (
      .gate    (word_clock),
      .reset_n (1'b1),
      .d       (add_write_data),
      .q       (word_value)
    );

    assign v_file[i] = word_value;
  end

  // parameters of each slot
  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar w = 0; w < 5; w++) begin : g_theta_word
      logic        word_clock;
      logic [31:0] word_value;

      mle_clock_gate u_gate (
        .clk     (clk),
        .enable  (clamp_write && slot_hold == 2'(s) && clamp_write_index == 3'(w)),
        .scan_en (scan_en),
        .gclk    (word_clock)
      );

      mle_latch #(
        .WIDTH (32)
      ) u_latch (
        .gate    (word_clock),
        .reset_n (1'b1),
        .d       (clamp_write_data),
        .q       (word_value)
      );

      assign theta[s][w] = word_value;
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (fix_write) begin
      case (fix_kind_out)
        3'd0: x_fixed <= fix_out[19:0];
        3'd1: y_fixed <= fix_out[19:0];
        3'd2: n_fixed <= fix_out[16:0];
        3'd3: b_fixed <= fix_out[19:0];
        default: w_fixed <= fix_out[17:0];
      endcase
    end
  end

  // flags of the pass
  always_ff @(posedge clk) begin
    if (handover) begin
      non_finite <= 1'b0;
      clamped <= 1'b0;
      saturated <= 1'b0;
    end else begin
      if (clamp_done) begin
        non_finite <= non_finite | clamp_non_finite;
        clamped <= clamped | clamp_changed;
      end
      if (fix_write) begin
        saturated <= saturated | fix_saturated;
      end
    end
  end

  // results in parameter order; the bound of y is the reciprocal of its pivot
  always_comb begin
    for (int w = 0; w < 5; w++) begin
      params[32*WORK[w] +: 32] = theta_now[w];
      if (singular[w]) begin
        bounds[32*WORK[w] +: 32] = MAX_FLOAT;
      end else if (w == 4) begin
        bounds[32*WORK[w] +: 32] = r_word[4];
      end else begin
        bounds[32*WORK[w] +: 32] = var_file[w];
      end
    end
  end

  running_alone: assert property (
    @(posedge clk) disable iff (!rst_n)
    handover |-> step == STEP_IDLE
  );

endmodule
