`timescale 1ns / 1ps

// Chain lengths of the netlist under test, written by run.py:
// CHAIN_LENGTH (sixteen compute chains, then the ring chain) and LONGEST.
`include "chains.svh"

module scan_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN = 256;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam real SHIFT_HALF = 20.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic scan_ring_in = 1'b0;
  logic [15:0] scan_out;
  logic scan_ring_out;

`ifdef SCAN_TOP
  logic win_valid = 1'b0;
  logic win_first = 1'b0;
  logic [63:0] win_data = '0;
  logic [43:0] ring_in = '0;
  logic win_credit;
  logic res_valid;
  logic res_first;
  logic [63:0] res_data;
  logic [43:0] ring_out;

  mle_top dut (.*);
`else
  logic wb_in_valid = 1'b0;
  logic wb_in_head = 1'b0;
  logic [3:0] wb_in_sel = '0;
  logic [127:0] wb_in_data = '0;
  logic rb_in_valid = 1'b0;
  logic rb_in_first = 1'b0;
  logic [63:0] rb_in_data = '0;
  logic [43:0] ring_in = '0;
  logic wb_out_valid;
  logic wb_out_head;
  logic [3:0] wb_out_sel;
  logic [127:0] wb_out_data;
  logic rb_out_valid;
  logic rb_out_first;
  logic [63:0] rb_out_data;
  logic [43:0] ring_out;

  mle_tile dut (.*);
`endif

  // both clocks at the shift rate, in phase
  always #(SHIFT_HALF) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  bit sent [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic string chain_name(int chain);
    return chain < 16 ? $sformatf("%0d", chain) : "ring";
  endfunction

  function automatic logic out_bit(int chain);
    return chain < 16 ? scan_out[chain] : scan_ring_out;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hACE1_0000 + 32'(chain) * 32'h9E37;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // The output at a falling edge is the input from CHAIN_LENGTH rising
    // edges before, so each falling edge compares, then drives the next bit.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && cycle - CHAIN_LENGTH[chain] < PATTERN + LONGEST) begin
          compared[chain]++;
          if (out_bit(chain) !== sent[chain][cycle - CHAIN_LENGTH[chain]]) begin
            if (mismatches[chain] == 0) begin
              $display("SCAN chain %s: bit %0d left as %b, %b went in", chain_name(chain), cycle - CHAIN_LENGTH[chain],
                       out_bit(chain), sent[chain][cycle - CHAIN_LENGTH[chain]]);
            end
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        if (chain < 16) begin
          scan_in[chain] = lfsr[chain][0];
        end else begin
          scan_ring_in = lfsr[chain][0];
        end
      end
    end

    begin
      int broken = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("SCAN chain %s: %0d flops, %0d bits compared, %0d wrong", chain_name(chain), CHAIN_LENGTH[chain],
                 compared[chain], mismatches[chain]);
        if (mismatches[chain] > 0 || compared[chain] < PATTERN) begin
          broken++;
        end
      end
      $display("scan_broken_chains %0d", broken);
      if (broken == 0) begin
        $display("SCAN PASS");
      end else begin
        $display("SCAN FAIL");
      end
    end
    $finish;
  end

endmodule
