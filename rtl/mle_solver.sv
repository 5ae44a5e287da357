module mle_solver (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic [mle_pkg::SETTINGS*32-1:0]                 settings,

  input  logic                                            sums_valid,
  input  logic [1:0]                                      sums_slot,
  input  logic [3:0]                                      sums_pass,
  input  logic [mle_pkg::SUMS*mle_pkg::SUM_WIDTH-1:0]     sums,
  input  logic                                            sums_saturated,
  input  logic [31:0]                                     start_s0,
  input  logic [31:0]                                     start_sx,
  input  logic [31:0]                                     start_sy,
  input  logic [15:0]                                     start_b0q,
  input  logic [4:0]                                      start_kn,

  output logic                                            operand_valid,
  output logic [1:0]                                      operand_slot,
  output logic [16:0]                                     operand_nq,
  output logic [19:0]                                     operand_bq,
  output logic [4:0]                                      operand_kn,
  output logic                                            edge_valid,
  output logic [1:0]                                      edge_slot,
  output logic [19:0]                                     edge_xf,
  output logic [19:0]                                     edge_yf,
  output logic [17:0]                                     edge_wf,

  output logic                                            result_valid,
  output logic [1:0]                                      result_slot,
  output logic [159:0]                                    result_params,
  output logic [159:0]                                    result_bounds,
  output logic [3:0]                                      result_flags
);

  localparam int LAST_PASS = mle_pkg::PASSES - 1;

  // slot state; stage B keeps the parameters
  logic [4:0]   kn [mle_pkg::SLOTS];
  logic [3:0]   flags [mle_pkg::SLOTS];

  // the pass in stage A
  logic [1:0]   a_slot;
  logic [3:0]   a_pass;
  logic [4:0]   a_kn;
  logic         a_saturated;
  logic         a_positive;
  logic [4:0]   kn_now;

  // the pass in stage B
  logic [1:0]   b_slot;
  logic [3:0]   b_pass;
  logic [4:0]   b_kn;
  logic         b_saturated;
  logic         b_singular;

  // between the stages
  logic         handover;
  logic [319:0] l_words;
  logic [159:0] r_words;
  logic [159:0] z_words;
  logic [4:0]   singular;

  // stage B results
  logic         edge_ready;
  logic         operand_ready;
  logic         finish;
  logic [159:0] params;
  logic [159:0] bounds;
  logic [19:0]  x_fixed;
  logic [19:0]  y_fixed;
  logic [17:0]  w_fixed;
  logic [16:0]  n_fixed;
  logic [19:0]  b_fixed;
  logic         non_finite;
  logic         clamped;
  logic         saturated;
  logic [3:0]   pass_flags;
  logic [3:0]   old_flags;
  logic [3:0]   new_flags;

  // kN is fixed from pass 0 on
  always_comb begin
    kn_now = start_kn;
    for (int s = 0; s < mle_pkg::SLOTS; s++) begin
      if (sums_pass != 4'd0 && sums_slot == 2'(s)) begin
        kn_now = kn[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      a_slot <= sums_slot;
      a_pass <= sums_pass;
      a_kn <= kn_now;
      a_saturated <= sums_saturated;
      a_positive <= $signed(start_s0) > 32'sd0;
    end
  end

  mle_solver_stage_a u_stage_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sums_valid    (sums_valid),
    .sums          (sums),
    .start_program (sums_pass == 4'd0),
    .start_s0      (start_s0),
    .start_sx      (start_sx),
    .start_sy      (start_sy),
    .start_b0q     (start_b0q),
    .kn            (kn_now),
    .handover      (handover),
    .l_words       (l_words),
    .r_words       (r_words),
    .z_words       (z_words),
    .singular      (singular)
  );

  always_ff @(posedge clk) begin
    if (handover) begin
      b_slot <= a_slot;
      b_pass <= a_pass;
      b_kn <= a_kn;
      b_saturated <= a_saturated;
      b_singular <= (a_pass != 4'd0) && (singular != '0);
    end
  end

  mle_solver_stage_b u_stage_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .settings       (settings),
    .handover       (handover),
    .slot           (a_slot),
    .start_program  (a_pass == 4'd0),
    .start_positive (a_positive),
    .kn             (a_kn),
    .singular_in    (singular),
    .l_words        (l_words),
    .r_words        (r_words),
    .z_words        (z_words),
    .edge_ready     (edge_ready),
    .operand_ready  (operand_ready),
    .finish         (finish),
    .params         (params),
    .bounds         (bounds),
    .x_fixed        (x_fixed),
    .y_fixed        (y_fixed),
    .w_fixed        (w_fixed),
    .n_fixed        (n_fixed),
    .b_fixed        (b_fixed),
    .non_finite     (non_finite),
    .clamped        (clamped),
    .saturated      (saturated)
  );

  // flags of the pass: the operands after pass 10 are unused and do not count
  assign pass_flags[mle_pkg::FLAG_SINGULAR] = b_singular;
  assign pass_flags[mle_pkg::FLAG_SATURATED] = b_saturated | (saturated && b_pass != 4'(LAST_PASS));
  assign pass_flags[mle_pkg::FLAG_NON_FINITE] = non_finite && b_pass != 4'd0;
  assign pass_flags[mle_pkg::FLAG_CLAMPED] = clamped && b_pass == 4'(LAST_PASS);

  always_comb begin
    old_flags = '0;
    for (int s = 0; s < mle_pkg::SLOTS; s++) begin
      if (b_slot == 2'(s)) begin
        old_flags = flags[s];
      end
    end
  end

  assign new_flags = (b_pass == 4'd0) ? pass_flags : old_flags | pass_flags;

  always_ff @(posedge clk) begin
    for (int s = 0; s < mle_pkg::SLOTS; s++) begin
      if (finish && b_slot == 2'(s)) begin
        kn[s] <= b_kn;
        flags[s] <= new_flags;
      end
    end
  end

  // ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      operand_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      edge_valid <= edge_ready;
      operand_valid <= operand_ready;
      result_valid <= finish && b_pass == 4'(LAST_PASS);
    end
  end

  assign edge_slot = b_slot;
  assign edge_xf = x_fixed;
  assign edge_yf = y_fixed;
  assign edge_wf = w_fixed;
  assign operand_slot = b_slot;
  assign operand_nq = n_fixed;
  assign operand_bq = b_fixed;
  assign operand_kn = b_kn;
  assign result_slot = b_slot;
  assign result_params = params;
  assign result_bounds = bounds;
  assign result_flags = old_flags;

endmodule
