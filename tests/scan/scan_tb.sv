// ----------------------------------------------------------------------------
// scan_tb.sv : scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 40;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic              fab_clk   = 1'b0;
  logic              rx_clk    = 1'b0;
  logic              reg_clk   = 1'b0;
  logic              scan_clk  = 1'b0;
  logic              fab_rst_n = 1'b1;
  logic              rx_rst_n  = 1'b1;
  logic              reg_rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;

  `include "mra_idle_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The fast clocks and reg_clk run through the shift to show that no flop
  // on a chain takes them while shift is selected
  always #0.4   fab_clk = ~fab_clk;
  always #0.5   rx_clk  = ~rx_clk;
  always #5     reg_clk = ~reg_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own xorshift sequence, one bit a shift. The input
  // changes with scan_clk low, and the output is read after the edge.
  logic [31:0] state [CHAINS];
  int          shifts;

  task automatic step(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
  endtask

  initial begin
    if (!$value$plusargs("shifts=%d", shifts))
      shifts = 500;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      repeat (32)
        step(chain);
    end
    #20;
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        step(chain);
        scan_in[chain] = state[chain][31];
      end
      #2.5;
      scan_clk = 1'b1;
      #2.5;
      $display("SHIFT %0d %010h %010h", shift, scan_in, scan_out);
      #2.5;
      scan_clk = 1'b0;
      #2.5;
    end
    $display("SHIFT DONE %0d", shifts);
    $finish;
  end

endmodule
