module mle_edge_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               edge_valid,
  input  logic [1:0]         edge_slot,
  input  logic signed [19:0] edge_xf,
  input  logic signed [19:0] edge_yf,
  input  logic [17:0]        edge_wf,
  output logic [1:0]         table_slot,
  output logic               write_e,
  output logic               write_de,
  output logic               write_se,
  output logic signed [17:0] value_e,
  output logic signed [17:0] value_de,
  output logic signed [17:0] value_se,
  output logic               table_done,
  output logic               table_saturated,
  output logic               busy
);

  // step s is s cycles after edge_valid. The sixteen edges share one
  // pipeline, x edges 0 to 7 and then y edges 0 to 7. Edge k is rounded in
  // step k + 2, and the differences with edge k - 1 are written in steps
  // k + 6 (dE), k + 7 (E) and k + 8 (sE), so the table is complete after
  // step 23.
  localparam logic [4:0] LAST_STEP = 5'd23;

  function automatic logic signed [17:0] clamp_18(input logic signed [23:0] value);
    if (value > 24'sd131071) begin
      return 18'sd131071;
    end
    if (value < -24'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  function automatic logic clamps_18(input logic signed [23:0] value);
    return value > 24'sd131071 || value < -24'sd131072;
  endfunction

  function automatic logic signed [23:0] round_16(input logic signed [38:0] value);
    logic signed [39:0] biased;
    biased = 40'(value) + 40'sh7fff + 40'(value[16]);
    return 24'(biased >>> 16);
  endfunction

  logic [4:0]         step;
  logic signed [19:0] x_position;
  logic signed [19:0] y_position;
  logic [17:0]        width;
  logic               saturation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (edge_valid && !busy) begin
      busy <= 1'b1;
      step <= 5'd1;
    end else if (busy) begin
      busy <= step != LAST_STEP;
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid && !busy) begin
      table_slot <= edge_slot;
      x_position <= edge_xf;
      y_position <= edge_yf;
      width <= edge_wf;
    end
  end

  // x_f * w_f in steps 1 and 2, y_f * w_f in steps 2 and 3, then G * U
  logic signed [19:0] gu_a;
  logic signed [18:0] gu_b;
  logic signed [38:0] gu_product;
  logic signed [19:0] late_u;
  logic signed [17:0] g_late;

  always_comb begin
    case (step)
      5'd1: begin
        gu_a = x_position;
        gu_b = $signed({1'b0, width});
      end
      5'd2: begin
        gu_a = y_position;
        gu_b = $signed({1'b0, width});
      end
      default: begin
        gu_a = late_u;
        gu_b = 19'(g_late);
      end
    endcase
  end

  mle_mul18 #(
    .A_WIDTH (20),
    .B_WIDTH (19)
  ) u_gu (
    .clk     (clk),
    .a       (gu_a),
    .b       (gu_b),
    .product (gu_product)
  );

  // edge positions: (k * 2^16 - x_f) * w_f grows by w_f * 2^16 per edge
  logic signed [38:0] position;
  logic signed [38:0] position_next;
  logic signed [38:0] y_start;
  logic signed [23:0] u_rounded;
  logic               u_clamped;
  logic signed [19:0] edge_u;

  always_comb begin
    case (step)
      5'd2: position_next = -gu_product;
      5'd10: position_next = y_start;
      default: position_next = position + 39'({width, 16'd0});
    endcase
  end

  assign u_rounded = round_16(position_next);
  assign u_clamped = u_rounded > 24'sd524287 || u_rounded < -24'sd524288;

  always_ff @(posedge clk) begin
    position <= position_next;
    if (step == 5'd3) begin
      y_start <= -gu_product;
    end
    if (u_clamped) begin
      edge_u <= u_rounded < 0 ? -20'sd524288 : 20'sd524287;
    end else begin
      edge_u <= 20'(u_rounded);
    end
  end

  // segment coefficients
  logic signed [21:0] c0;
  logic signed [17:0] c1;
  logic signed [12:0] c2;
  logic signed [21:0] c0_table;
  logic signed [17:0] c1_table;
  logic signed [12:0] c2_table;
  logic [12:0]        offset_table;
  logic signed [19:0] table_u;

  mle_erf_table u_erf (
    .index ({~edge_u[19], edge_u[18:13]}),
    .c0    (c0),
    .c1    (c1),
    .c2    (c2)
  );

  always_ff @(posedge clk) begin
    c0_table <= c0;
    c1_table <= c1;
    c2_table <= c2;
    offset_table <= edge_u[12:0];
    table_u <= edge_u;
  end

  // G and the Horner term C1 * 2^13 + C2 * t
  logic signed [26:0] c2_offset;
  logic signed [32:0] slope_sum;
  logic signed [32:0] slope_biased;
  logic signed [31:0] horner;
  logic signed [21:0] c0_late;
  logic [12:0]        offset_late;

  assign c2_offset = c2_table * $signed({1'b0, offset_table});
  assign slope_sum = (33'(c1_table) <<< 13) + (33'(c2_offset) <<< 1);
  assign slope_biased = slope_sum + 33'sh1fff + 33'(slope_sum[14]);

  always_ff @(posedge clk) begin
    g_late <= 18'(slope_biased >>> 14);
    horner <= (32'(c1_table) <<< 13) + 32'(c2_offset);
    c0_late <= c0_table;
    offset_late <= offset_table;
    late_u <= table_u;
  end

  // t * (C1 * 2^13 + C2 * t) and G * w_f
  logic signed [45:0] tx_product;
  logic signed [36:0] gw_product;
  logic signed [21:0] c0_product;

  mle_mul18 #(
    .A_WIDTH (32),
    .B_WIDTH (14)
  ) u_tx (
    .clk     (clk),
    .a       (horner),
    .b       ($signed({1'b0, offset_late})),
    .product (tx_product)
  );

  mle_mul18 #(
    .A_WIDTH (18),
    .B_WIDTH (19)
  ) u_gw (
    .clk     (clk),
    .a       (g_late),
    .b       ($signed({1'b0, width})),
    .product (gw_product)
  );

  always_ff @(posedge clk) begin
    c0_product <= c0_late;
  end

  // F, H and the dEx difference
  logic signed [48:0] phi_sum;
  logic signed [48:0] phi_biased;
  logic signed [18:0] phi;
  logic signed [18:0] phi_previous;
  logic signed [23:0] h_rounded;
  logic signed [17:0] h_edge;
  logic signed [36:0] gw_previous;
  logic signed [23:0] de_rounded;

  assign phi_sum = (49'(c0_product) <<< 26) + 49'(tx_product);
  assign phi_biased = phi_sum + 49'sh1fffffff + 49'(phi_sum[30]);
  assign h_rounded = round_16(gu_product);
  assign de_rounded = round_16(39'(gw_previous) - 39'(gw_product));

  always_ff @(posedge clk) begin
    phi <= 19'(phi_biased >>> 30);
    phi_previous <= phi;
    h_edge <= clamp_18(h_rounded);
    gw_previous <= gw_product;
  end

  assign value_de = clamp_18(de_rounded);

  // Ex difference and H * w_f
  logic signed [23:0] e_difference;
  logic signed [36:0] hw_product;
  logic signed [36:0] hw_previous;
  logic signed [23:0] se_rounded;

  assign e_difference = 24'(phi) - 24'(phi_previous);
  assign value_e = clamp_18(e_difference);

  mle_mul18 #(
    .A_WIDTH (18),
    .B_WIDTH (19)
  ) u_hw (
    .clk     (clk),
    .a       (h_edge),
    .b       ($signed({1'b0, width})),
    .product (hw_product)
  );

  assign se_rounded = round_16(39'(hw_previous) - 39'(hw_product));
  assign value_se = clamp_18(se_rounded);

  always_ff @(posedge clk) begin
    hw_previous <= hw_product;
  end

  // writes skip the first edge of each axis
  logic h_step;

  assign h_step = busy && step >= 5'd6 && step <= 5'd21;
  assign write_de = h_step && step != 5'd6 && step != 5'd14;
  assign write_e = busy && step >= 5'd7 && step <= 5'd22 && step != 5'd7 && step != 5'd15;
  assign write_se = busy && step >= 5'd8 && step != 5'd8 && step != 5'd16;
  assign table_done = busy && step == LAST_STEP;

  // saturation of any value of the table; the clip of U sets no flag
  logic saturation_step;

  assign saturation_step = (h_step && clamps_18(h_rounded))
                         || (write_de && clamps_18(de_rounded))
                         || (write_e && clamps_18(e_difference))
                         || (write_se && clamps_18(se_rounded));

  always_ff @(posedge clk) begin
    if (edge_valid && !busy) begin
      saturation <= 1'b0;
    end else if (busy) begin
      saturation <= saturation | saturation_step;
    end
  end

  assign table_saturated = saturation | saturation_step;

endmodule
