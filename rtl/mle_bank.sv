module mle_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // reads and writes never meet, the feeder keeps them apart
  assign enable = read | write;
  assign address = read ? read_address : write_address;

  for (genvar column = 0; column < 4; column++) begin : g_sram
    mle_sram u_sram (
      .clk    (clk),
      .rst_n  (rst_n),
      .enable (enable),
      .write  (write),
      .addr   (address),
      .wdata  (write_data[32*column +: 32]),
      .rdata  (read_data[32*column +: 32])
    );
  end

  port_shared: assert property (
    @(posedge clk)
    !(read && write)
  );

endmodule
