module mle_latch #(
  parameter int WIDTH = 32
) (
  input  logic             gate,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_dlhrq_1 u_cell (
      .D       (d[i]),
      .GATE    (gate),
      .RESET_B (reset_n),
      .Q       (q[i])
    );
  end

endmodule
