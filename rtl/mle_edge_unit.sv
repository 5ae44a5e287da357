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
  // k + 6 (dE) and k + 8 (E and sE), so the table is complete after step 23.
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
      y_position <= edge_yf;
      width <= edge_wf;
    end
  end

  // x_f * w_f in steps 1 and 2, y_f * w_f in steps 2 and 3, then G * U; the
  // first operand and the choice of the second are registered a step ahead
  logic signed [19:0] gu_a;
  logic signed [18:0] gu_b;
  logic               gu_width;
  logic signed [38:0] gu_product;
  logic signed [17:0] g_late;
  logic signed [19:0] table_u;

  always_ff @(posedge clk) begin
    if (edge_valid && !busy) begin
      gu_a <= edge_xf;
    end else if (busy && step == 5'd1) begin
      gu_a <= y_position;
    end else begin
      gu_a <= table_u;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gu_width <= 1'b0;
    end else begin
      gu_width <= (edge_valid && !busy) || (busy && step == 5'd1);
    end
  end

  assign gu_b = gu_width ? $signed({1'b0, width}) : 19'(g_late);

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
  logic signed [19:0] c2_low;
  logic signed [18:0] c2_high;
  logic [12:0]        offset_table;

  mle_erf_table u_erf (
    .index ({~edge_u[19], edge_u[18:13]}),
    .c0    (c0),
    .c1    (c1),
    .c2    (c2)
  );

  always_ff @(posedge clk) begin
    c0_table <= c0;
    c1_table <= c1;
    offset_table <= edge_u[12:0];
    table_u <= edge_u;
  end

  // C2 * t is formed as two partial products in the step of the table read
  always_ff @(posedge clk) begin
    c2_low <= c2 * $signed({1'b0, edge_u[6:0]});
    c2_high <= c2 * $signed({1'b0, edge_u[12:7]});
  end

  // G and the Horner term C1 * 2^13 + C2 * t
  logic signed [26:0] c2_offset;
  logic signed [32:0] slope_sum;
  logic signed [32:0] slope_biased;
  logic signed [31:0] horner;
  logic signed [21:0] c0_late;
  logic [12:0]        offset_late;

  assign c2_offset = (27'(c2_high) <<< 7) + 27'(c2_low);
  assign slope_sum = (33'(c1_table) <<< 13) + (33'(c2_offset) <<< 1);
  assign slope_biased = slope_sum + 33'sh1fff + 33'(slope_sum[14]);

  always_ff @(posedge clk) begin
    g_late <= 18'(slope_biased >>> 14);
    horner <= (32'(c1_table) <<< 13) + 32'(c2_offset);
    c0_late <= c0_table;
    offset_late <= offset_table;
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

  // F, H and the dEx difference; F is rounded in the step after its sum
  logic signed [48:0] phi_sum;
  logic signed [18:0] phi_high;
  logic               phi_half;
  logic               phi_sticky;
  logic               phi_up;
  logic signed [18:0] phi;
  logic signed [18:0] phi_previous;
  logic signed [23:0] h_rounded;
  logic signed [17:0] h_edge;
  logic signed [36:0] gw_previous;
  logic signed [23:0] de_rounded;

  assign phi_sum = (49'(c0_product) <<< 26) + 49'(tx_product);
  assign phi_up = phi_half & (phi_sticky | phi_high[0]);
  assign h_rounded = round_16(gu_product);
  assign de_rounded = round_16(39'(gw_previous) - 39'(gw_product));

  always_ff @(posedge clk) begin
    phi_high <= 19'(phi_sum >>> 30);
    phi_half <= phi_sum[29];
    phi_sticky <= phi_sum[28:0] != 29'd0;
    phi <= phi_high + 19'(phi_up);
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
  assign write_e = busy && step >= 5'd8 && step <= 5'd23 && step != 5'd8 && step != 5'd16;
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
