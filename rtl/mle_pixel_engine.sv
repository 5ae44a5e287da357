module mle_pixel_engine
  import mle_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           issue,
  input  logic                           issue_valid,
  input  logic                           issue_first,
  input  logic [1:0]                     issue_slot,
  input  logic [5:0]                     issue_pixel,
  input  logic [2:0]                     issue_column,
  input  logic [2:0]                     issue_row,
  input  logic [31:0]                    pixel_data,
  input  logic [53:0]                    table_column,
  input  logic [53:0]                    table_row,
  input  logic [SLOTS-1:0][16:0]         operand_nq,
  input  logic [SLOTS-1:0][19:0]         operand_bq,
  input  logic [SLOTS-1:0][2:0]          operand_kn,
  output logic                           late_table_read,
  output logic [1:0]                     late_table_slot,
  output logic [2:0]                     late_table_column,
  output logic [2:0]                     late_table_row,
  output logic                           late_pixel_read,
  output logic [5:0]                     late_pixel_index,
  output logic [SUMS-1:0]                addend_strobe,
  output logic [SUMS-1:0][SUM_WIDTH-1:0] addend,
  output logic                           addend_valid,
  output logic                           addend_first,
  output logic                           pixel_done,
  output logic                           pixel_saturated
);

  // a pixel enters at tau 0, the cycle after its issue, and a new one enters
  // every four cycles, so phase is tau mod 4 for every pixel in flight and
  // every product has a fixed multiplier and phase:
  //
  //   mult  phase 0         phase 1         phase 2         phase 3
  //   m0    Py     tau 12   Ps     tau 13   PN     tau 2    Px     tau 11
  //   m1    Qy     tau 16   QN     tau 17   Qs     tau 18   Qx     tau 15
  //   m2    AF_yN  tau 20   Ty     tau 9    AF_Ns  tau 22   AF_xs  tau 19
  //   m3    AF_NN  tau 20   AF_yy  tau 21   AF_ss  tau 22   R      tau 15
  //   m4    AF_xy  tau 20   AF_xx  tau 21   AF_ys  tau 22   AF_xN  tau 19
  //   m5    AG_y   tau 20   AG_x   tau 21   AG_s   tau 22   AG_N   tau 19
  //   m6    E      tau 0    Tx     tau 9    Ts1    tau 10   Ts2    tau 11
  //
  // m0, m1 and m6 take two stages and m2 to m5 three, so that every addend
  // reaches the sums between tau 22 and tau 25
  //
  // Every multiplier reads its operands from registers that are loaded in
  // the cycle before, by the phase of that cycle, and so does every shift of
  // the third stage. A source that is written in that same cycle is read at
  // its input instead.

  localparam int STAGES = 6;
  localparam int SHIFT_WIDTH = 41;
  localparam logic [SUMS-1:0][1:0] ADDEND_PHASE = {
    2'd1, 2'd1, 2'd2, 2'd1, 2'd0, 2'd3, 2'd1, 2'd3, 2'd3, 2'd0,
    2'd2, 2'd2, 2'd2, 2'd3, 2'd0, 2'd1, 2'd2, 2'd2, 2'd3, 2'd0
  };

  function automatic logic signed [20:0] round_16(input logic signed [35:0] value);
    logic signed [36:0] biased;
    biased = 37'(value) + 37'sh7fff + 37'(value[16]);
    return 21'(biased >>> 16);
  endfunction

  function automatic logic signed [19:0] round_17(input logic signed [35:0] value);
    logic signed [36:0] biased;
    biased = 37'(value) + 37'shffff + 37'(value[17]);
    return 20'(biased >>> 17);
  endfunction

  function automatic logic signed [17:0] clamp_18(input logic signed [40:0] value);
    if (value > 41'sd131071) begin
      return 18'sd131071;
    end
    if (value < -41'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  function automatic logic clamps_18(input logic signed [40:0] value);
    return value > 41'sd131071 || value < -41'sd131072;
  endfunction

  // operands of the slot whose bit is set
  function automatic logic [16:0] nq_of(input logic [SLOTS-1:0][16:0] values, input logic [SLOTS-1:0] slot_hot);
    logic [16:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      value = value | (values[s] & {17{slot_hot[s]}});
    end
    return value;
  endfunction

  function automatic logic [19:0] bq_of(input logic [SLOTS-1:0][19:0] values, input logic [SLOTS-1:0] slot_hot);
    logic [19:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      value = value | (values[s] & {20{slot_hot[s]}});
    end
    return value;
  endfunction

  function automatic logic [2:0] kn_of(input logic [SLOTS-1:0][2:0] values, input logic [SLOTS-1:0] slot_hot);
    logic [2:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      value = value | (values[s] & {3{slot_hot[s]}});
    end
    return value;
  endfunction

  // one-hot choice of the value whose bit is set
  function automatic logic [17:0] choose(input logic [3:0] hot, input logic [17:0] value0, input logic [17:0] value1,
                                         input logic [17:0] value2, input logic [17:0] value3);
    return ({18{hot[0]}} & value0) | ({18{hot[1]}} & value1) | ({18{hot[2]}} & value2) | ({18{hot[3]}} & value3);
  endfunction

  function automatic logic [5:0] choose_amount(input logic [3:0] hot, input logic [5:0] value0, input logic [5:0] value1,
                                               input logic [5:0] value2, input logic [5:0] value3);
    return ({6{hot[0]}} & value0) | ({6{hot[1]}} & value1) | ({6{hot[2]}} & value2) | ({6{hot[3]}} & value3);
  endfunction

  function automatic logic [SLOTS-1:0] slot_decode(input logic [1:0] slot);
    case (slot)
      2'd0: return 3'b001;
      2'd1: return 3'b010;
      default: return 3'b100;
    endcase
  endfunction

  // phase, and one-hot copies of it for the wide selects: m6 and m0, m1 and
  // m2, m3, m4 and m5, the third stage, and strobes for the reciprocal
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       enter;
  logic [3:0] phase_next_hot;
  logic [3:0] m6_phase;
  logic [3:0] m1_phase;
  logic [3:0] m3_phase;
  logic [3:0] m4_phase;
  logic [3:0] shift_phase;
  logic       recip_load;
  logic [1:0] recip_first;

  assign enter = issue | phase == 2'd3;
  assign phase_next = issue ? 2'd0 : phase + 2'd1;
  assign phase_next_hot = 4'b0001 << phase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
      m6_phase <= 4'b0001;
      m1_phase <= 4'b0001;
      m3_phase <= 4'b0001;
      m4_phase <= 4'b0001;
      shift_phase <= 4'b0001;
      recip_load <= 1'b0;
      recip_first <= 2'b00;
    end else begin
      phase <= phase_next;
      m6_phase <= phase_next_hot;
      m1_phase <= phase_next_hot;
      m3_phase <= phase_next_hot;
      m4_phase <= phase_next_hot;
      shift_phase <= phase_next_hot;
      recip_load <= phase_next == 2'd1;
      recip_first <= {2{phase_next == 2'd2}};
    end
  end

  // input stage, tau 0 to 3
  logic               in_valid;
  logic               in_first;
  logic [1:0]         in_slot;
  logic [SLOTS-1:0]   in_slot_hot;
  logic [5:0]         in_pixel;
  logic [2:0]         in_column;
  logic [2:0]         in_row;
  logic [15:0]        in_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else if (enter) begin
      in_valid <= issue & issue_valid;
      in_first <= issue & issue_first;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      in_slot <= issue_slot;
      in_slot_hot <= slot_decode(issue_slot);
      in_pixel <= issue_pixel;
      in_column <= issue_column;
      in_row <= issue_row;
      in_g <= pixel_data[31:16];
    end
  end

  // pixel record, stage k covers tau 4k-2 to 4k+1
  logic [STAGES:1]        stage_valid;
  logic [STAGES:1]        stage_first;
  logic [STAGES:1]        stage_saturated;
  logic [STAGES:1]        saturation_event;
  logic [2:1][1:0]        stage_slot;
  logic [3:1][SLOTS-1:0]  stage_slot_hot;
  logic [2:1][2:0]        stage_column;
  logic [2:1][2:0]        stage_row;
  logic [4:1][5:0]        stage_pixel;
  logic [2:0]             pixel_kn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else if (phase == 2'd1) begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
      stage_first <= {stage_first[STAGES-1:1], in_first};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      stage_saturated <= {stage_saturated[STAGES-1:1] | saturation_event[STAGES-1:1], 1'b0};
      stage_slot <= {stage_slot[1], in_slot};
      stage_slot_hot <= {stage_slot_hot[2:1], in_slot_hot};
      stage_column <= {stage_column[1], in_column};
      stage_row <= {stage_row[1], in_row};
      stage_pixel <= {stage_pixel[3:1], in_pixel};
      pixel_kn <= kn_of(operand_kn, in_slot_hot);
    end else begin
      stage_saturated <= stage_saturated | saturation_event;
    end
  end

  // late reads: the remaining table values at tau 8, d + g at tau 14
  logic signed [17:0] late_ex;
  logic signed [17:0] late_sex;
  logic signed [17:0] late_ey;
  logic signed [17:0] late_sey;
  logic [16:0]        signal_sum;

  // The two read strobes are registered a cycle ahead, from the phase and
  // stage_valid as they will stand.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_table_read <= 1'b0;
      late_pixel_read <= 1'b0;
    end else begin
      late_table_read <= enter && (phase == 2'd1 ? stage_valid[1] : stage_valid[2]);
      late_pixel_read <= !issue && phase == 2'd1 && stage_valid[3];
    end
  end

  assign late_table_slot = stage_slot[2];
  assign late_table_column = stage_column[2];
  assign late_table_row = stage_row[2];
  assign late_pixel_index = stage_pixel[4];
  assign signal_sum = 17'(pixel_data[15:0]) + 17'(pixel_data[31:16]);

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      late_ex <= table_column[17:0];
      late_sex <= table_column[53:36];
      late_ey <= table_row[17:0];
      late_sey <= table_row[53:36];
    end
  end

  logic signed [35:0] m0_product;
  logic signed [35:0] m1_product;
  logic signed [35:0] m2_product;
  logic signed [35:0] m3_product;
  logic signed [35:0] m4_product;
  logic signed [35:0] m5_product;
  logic signed [35:0] m6_product;
  logic [16:0]        m0_nq;
  logic signed [17:0] m0_b;
  logic signed [17:0] m1_b;
  logic signed [17:0] m2_a;
  logic signed [17:0] m2_b;
  logic signed [17:0] m3_a;
  logic signed [17:0] m3_b;
  logic signed [17:0] m4_a;
  logic signed [17:0] m4_b;
  logic signed [17:0] m5_b;
  logic signed [17:0] m6_a;
  logic signed [17:0] m6_b;
  logic signed [19:0] m6_out;
  logic               m6_saturated;
  logic signed [17:0] m0_out;
  logic               m0_saturated;
  logic signed [17:0] m1_out;
  logic               m1_saturated;
  logic signed [35:0] m2_raw;
  logic signed [35:0] m3_raw;
  logic signed [35:0] m4_raw;
  logic signed [35:0] m5_raw;
  logic signed [40:0] m2_out;
  logic               m2_saturated;
  logic signed [40:0] m3_out;
  logic signed [40:0] m4_out;
  logic signed [35:0] m5_out;
  logic signed [40:0] m2_shifted;
  logic signed [40:0] m3_shifted;
  logic signed [40:0] m4_shifted;
  logic signed [17:0] r_hold;
  logic [16:0]        weight;
  logic [16:0]        weight_next;
  logic signed [17:0] weight_operand;

  assign weight_operand = $signed({1'b0, weight});

  // m6: the table products, E straight from the early read and Tx from the late one
  always_ff @(posedge clk) begin
    if (issue) begin
      m6_a <= table_column[17:0];
      m6_b <= table_row[17:0];
    end else begin
      m6_a <= choose(m6_phase, table_column[35:18], late_sex, late_ex, table_column[17:0]);
      m6_b <= choose(m6_phase, table_row[17:0], late_ey, late_sey, table_row[17:0]);
    end
  end

  mle_mul18 u_m6 (
    .clk     (clk),
    .a       (m6_a),
    .b       (m6_b),
    .product (m6_product)
  );

  // Ts1 stays unclamped for one cycle and is added to Ts2
  logic signed [20:0] m6_rounded;
  logic signed [21:0] m6_total;
  logic signed [17:0] m6_clamped;

  assign m6_rounded = round_16(m6_product);
  assign m6_total = m6_phase[0] ? 22'(m6_rounded) + 22'(m6_out) : 22'(m6_rounded);
  assign m6_clamped = clamp_18(41'(m6_total));

  always_ff @(posedge clk) begin
    if (m6_phase[3]) begin
      m6_out <= 20'(m6_rounded);
      m6_saturated <= 1'b0;
    end else begin
      m6_out <= 20'(m6_clamped);
      m6_saturated <= clamps_18(41'(m6_total));
    end
  end

  // m0: Nq times E, Tx, Ty and Ts; Ty comes clamped from the third stage of m2
  always_ff @(posedge clk) begin
    if (m6_phase[1]) begin
      m0_nq <= nq_of(operand_nq, in_slot_hot);
    end else begin
      m0_nq <= nq_of(operand_nq, stage_slot_hot[3]);
    end
    if (m6_phase[3]) begin
      m0_b <= clamp_18(m2_shifted);
    end else begin
      m0_b <= m6_clamped;
    end
  end

  mle_mul18 u_m0 (
    .clk     (clk),
    .a       ($signed({1'b0, m0_nq})),
    .b       (m0_b),
    .product (m0_product)
  );

  always_ff @(posedge clk) begin
    m0_out <= clamp_18(41'(round_16(m0_product)));
    m0_saturated <= clamps_18(41'(round_16(m0_product)));
  end

  // expected count and its floor, PN visible at tau 4
  logic [20:0]        background;
  logic signed [25:0] count_sum;
  logic [24:0]        den;
  logic [4:0]         exponent;

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      background <= 21'(bq_of(operand_bq, in_slot_hot)) + 21'(in_g);
    end
  end

  assign count_sum = (26'(m0_out) <<< pixel_kn) + 26'(background);
  assign den = count_sum < 26'sd1 ? 25'd1 : 25'(count_sum);

  mle_den_recip u_recip (
    .clk         (clk),
    .load        (recip_load),
    .first       (recip_first),
    .den         (den),
    .exponent    (exponent),
    .weight      (weight),
    .weight_next (weight_next)
  );

  // partials, each held for the products that read it
  logic [3:0][17:0] hold_pn;
  logic [1:0][17:0] hold_px;
  logic [1:0][17:0] hold_py;
  logic [1:0][17:0] hold_ps;
  logic signed [17:0] pn_late;
  logic signed [17:0] px_early;
  logic signed [17:0] px_late;
  logic signed [17:0] py_early;
  logic signed [17:0] py_late;
  logic signed [17:0] ps_early;
  logic signed [17:0] ps_late;

  always_ff @(posedge clk) begin
    case (phase)
      2'd0: hold_pn <= {hold_pn[2:0], m0_out};
      2'd1: hold_px <= {hold_px[0], m0_out};
      2'd2: hold_py <= {hold_py[0], m0_out};
      default: hold_ps <= {hold_ps[0], m0_out};
    endcase
  end

  assign pn_late = hold_pn[3];
  assign px_early = hold_px[0];
  assign px_late = hold_px[1];
  assign py_early = hold_py[0];
  assign py_late = hold_py[1];
  assign ps_early = hold_ps[0];
  assign ps_late = hold_ps[1];

  // exponent of den, held until the last shift at tau 24
  logic [4:1][4:0] hold_exponent;
  logic [4:0]      exponent_early;
  logic [4:0]      exponent_late;

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      hold_exponent <= {hold_exponent[3:1], exponent};
    end
  end

  assign exponent_early = hold_exponent[3];
  assign exponent_late = hold_exponent[4];

  // m1: Wm times the partials
  always_ff @(posedge clk) begin
    m1_b <= choose(m1_phase, hold_pn[2], ps_early, px_early, py_early);
  end

  mle_mul18 u_m1 (
    .clk     (clk),
    .a       (weight_operand),
    .b       (m1_b),
    .product (m1_product)
  );

  always_ff @(posedge clk) begin
    m1_out <= clamp_18(41'(round_17(m1_product)));
    m1_saturated <= clamps_18(41'(round_17(m1_product)));
  end

  logic signed [17:0] q_x;
  logic signed [17:0] q_y;
  logic signed [17:0] q_n;
  logic signed [17:0] q_s;

  always_ff @(posedge clk) begin
    case (phase)
      2'd0: q_s <= m1_out;
      2'd1: q_x <= m1_out;
      2'd2: q_y <= m1_out;
      default: q_n <= m1_out;
    endcase
  end

  // m2 to m5: the final products; m4 and m5 take the same b
  always_ff @(posedge clk) begin
    m2_a <= choose(m1_phase, table_column[17:0], q_n, q_x, q_y);
    m2_b <= choose(m1_phase, table_row[35:18], ps_late, ps_early, pn_late);
    m3_a <= choose(m3_phase, q_y, q_s, $signed({1'b0, signal_sum}), m1_out);
    m3_b <= choose(m3_phase, py_late, ps_late, $signed({1'b0, weight_next}), pn_late);
    m4_a <= choose(m4_phase, q_x, q_y, q_x, q_x);
    m4_b <= choose(m4_phase, px_late, ps_late, pn_late, py_late);
    m5_b <= choose(m4_phase, px_late, ps_late, pn_late, py_late);
  end

  mle_mul18 u_m2 (
    .clk     (clk),
    .a       (m2_a),
    .b       (m2_b),
    .product (m2_product)
  );

  mle_mul18 u_m3 (
    .clk     (clk),
    .a       (m3_a),
    .b       (m3_b),
    .product (m3_product)
  );

  mle_mul18 u_m4 (
    .clk     (clk),
    .a       (m4_a),
    .b       (m4_b),
    .product (m4_product)
  );

  mle_mul18 u_m5 (
    .clk     (clk),
    .a       (r_hold),
    .b       (m5_b),
    .product (m5_product)
  );

  always_ff @(posedge clk) begin
    m2_raw <= m2_product;
    m3_raw <= m3_product;
    m4_raw <= m4_product;
    m5_raw <= m5_product;
    m5_out <= m5_raw;
  end

  // third stage: rhe(p * 32, amount) is shift(p, 5 - e) for the Fisher
  // products, rhe(p, 16) for Ty and rhe(p, e + 4) for R; the exponents
  // move on at the end of phase 1
  logic [5:0] m2_amount;
  logic [5:0] m3_amount;
  logic [5:0] m4_amount;

  always_ff @(posedge clk) begin
    m2_amount <= choose_amount(shift_phase, 6'(exponent_early), 6'(hold_exponent[3]), 6'd21, 6'(exponent_late));
    m3_amount <= choose_amount(shift_phase, 6'(hold_exponent[2]) + 6'd9, 6'(hold_exponent[3]), 6'(exponent_late),
                               6'(exponent_late));
    m4_amount <= choose_amount(shift_phase, 6'(exponent_early), 6'(hold_exponent[3]), 6'(exponent_late),
                               6'(exponent_late));
  end

  mle_round_shift #(
    .WIDTH        (SHIFT_WIDTH),
    .AMOUNT_WIDTH (6)
  ) u_m2_shift (
    .value  ({m2_raw, 5'd0}),
    .amount (m2_amount),
    .result (m2_shifted)
  );

  mle_round_shift #(
    .WIDTH        (SHIFT_WIDTH),
    .AMOUNT_WIDTH (6)
  ) u_m3_shift (
    .value  ({m3_raw, 5'd0}),
    .amount (m3_amount),
    .result (m3_shifted)
  );

  mle_round_shift #(
    .WIDTH        (SHIFT_WIDTH),
    .AMOUNT_WIDTH (6)
  ) u_m4_shift (
    .value  ({m4_raw, 5'd0}),
    .amount (m4_amount),
    .result (m4_shifted)
  );

  // Ty is clamped on its way into m0, and R is offset and clamped on its
  // way into r_hold, so the outputs stay plain registers
  logic signed [40:0] ratio;
  logic               ratio_saturated;

  always_ff @(posedge clk) begin
    m2_out <= m2_shifted;
    m2_saturated <= m1_phase[3] && clamps_18(m2_shifted);
    m3_out <= m3_shifted;
    m4_out <= m4_shifted;
  end

  assign ratio = m3_out - 41'sd4096;
  assign ratio_saturated = clamps_18(ratio);

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      r_hold <= clamp_18(ratio);
    end
  end

  // sums of the b row: shift(Q, 17 - e) and shift(Wm, 12 - e)
  logic signed [17:0] b_q;
  logic [4:0]         b_exponent;
  logic signed [34:0] b_shifted;
  logic signed [34:0] b_out;
  logic signed [29:0] bb_shifted;
  logic signed [29:0] bb_out;

  always_ff @(posedge clk) begin
    b_q <= choose(shift_phase, q_x, q_y, q_n, q_s);
    b_exponent <= 5'(choose_amount(shift_phase, 6'(exponent_early), 6'(hold_exponent[3]), 6'(exponent_late),
                                   6'(exponent_late)));
  end

  mle_round_shift #(
    .WIDTH        (35),
    .AMOUNT_WIDTH (5)
  ) u_b_shift (
    .value  ({b_q, 17'd0}),
    .amount (b_exponent),
    .result (b_shifted)
  );

  mle_round_shift #(
    .WIDTH        (30),
    .AMOUNT_WIDTH (5)
  ) u_bb_shift (
    .value  ({1'b0, weight, 12'd0}),
    .amount (exponent_early),
    .result (bb_shifted)
  );

  always_ff @(posedge clk) begin
    b_out <= b_shifted;
    if (phase == 2'd2) begin
      bb_out <= bb_shifted;
    end
  end

  // saturation events of each stage
  always_comb begin
    saturation_event = '0;
    case (phase)
      2'd0: begin
        saturation_event[1] = m0_saturated;
        saturation_event[3] = m2_saturated;
        saturation_event[5] = m1_saturated;
      end
      2'd1: begin
        saturation_event[3] = m6_saturated | m0_saturated;
        saturation_event[4] = m1_saturated;
      end
      2'd2: begin
        saturation_event[1] = m6_saturated;
        saturation_event[4] = m0_saturated;
        saturation_event[5] = m1_saturated | ratio_saturated;
      end
      default: begin
        saturation_event[3] = m6_saturated;
        saturation_event[4] = m0_saturated;
        saturation_event[5] = m1_saturated;
      end
    endcase
  end

  // addends in sum order, each strobe a register of its own
  assign addend[0] = SUM_WIDTH'(m5_out);
  assign addend[1] = SUM_WIDTH'(m5_out);
  assign addend[2] = SUM_WIDTH'(m5_out);
  assign addend[3] = SUM_WIDTH'(r_hold);
  assign addend[4] = SUM_WIDTH'(m5_out);
  assign addend[5] = SUM_WIDTH'(m4_out);
  assign addend[6] = SUM_WIDTH'(m4_out);
  assign addend[7] = SUM_WIDTH'(m4_out);
  assign addend[8] = SUM_WIDTH'(b_out);
  assign addend[9] = SUM_WIDTH'(m2_out);
  assign addend[10] = SUM_WIDTH'(m3_out);
  assign addend[11] = SUM_WIDTH'(m2_out);
  assign addend[12] = SUM_WIDTH'(b_out);
  assign addend[13] = SUM_WIDTH'(m4_out);
  assign addend[14] = SUM_WIDTH'(m3_out);
  assign addend[15] = SUM_WIDTH'(b_out);
  assign addend[16] = SUM_WIDTH'(m2_out);
  assign addend[17] = SUM_WIDTH'(bb_out);
  assign addend[18] = SUM_WIDTH'(b_out);
  assign addend[19] = SUM_WIDTH'(m3_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SUMS; k++) begin
        addend_strobe[k] <= ADDEND_PHASE[k] == 2'd0;
      end
    end else begin
      for (int k = 0; k < SUMS; k++) begin
        addend_strobe[k] <= phase_next == ADDEND_PHASE[k];
      end
    end
  end

  assign addend_valid = stage_valid[STAGES];
  assign addend_first = stage_first[STAGES];
  assign pixel_done = phase == 2'd2;
  assign pixel_saturated = stage_saturated[STAGES];

endmodule
