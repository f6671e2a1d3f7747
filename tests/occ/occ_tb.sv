// ----------------------------------------------------------------------------
// occ_tb.sv : tester sequence for the OCC pulse check
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module occ_tb;

  localparam int CHAINS = 40;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic              fab_clk   = 1'b0;
  logic              rx_clk    = 1'b0;
  logic              reg_clk   = 1'b0;
  logic              scan_clk  = 1'b0;
  logic              fab_rst_n = 1'b0;
  logic              rx_rst_n  = 1'b0;
  logic              reg_rst_n = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;

  `include "mra_idle_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Times are in picoseconds. fab_clk runs at 800 ps (400 ps high), the
  // functional period.
  int fab_phase_ps;
  int rx_phase_ps;

  initial begin
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps))
      fab_phase_ps = 137;
    #(fab_phase_ps);
    forever begin
      fab_clk = 1'b1;
      #400;
      fab_clk = 1'b0;
      #400;
    end
  end

  initial begin
    if (!$value$plusargs("rx_phase_ps=%d", rx_phase_ps))
      rx_phase_ps = 611;
    #(rx_phase_ps);
    forever begin
      rx_clk = 1'b1;
      #500;
      rx_clk = 1'b0;
      #500;
    end
  end

  always #5000 reg_clk = ~reg_clk;

  // ==========================================================================
  // Probes
  // ==========================================================================

  task automatic edge_seen(string name, logic value);
    $display("EDGE %s %0d %0d", name, value, $time);
  endtask

  task automatic mark(string name, int index);
    $display("MARK %s %0d %0d", name, index, $time);
  endtask

  `include "occ_probes.svh"

  // ==========================================================================
  // Tester sequence
  // ==========================================================================

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #5000;
    scan_clk = 1'b0;
    #5000;
  endtask

  task automatic shift(int index, int pulses);
    mark("shift_begin", index);
    repeat (pulses)
      scan_pulse();
    mark("shift_end", index);
  endtask

  int windows;

  initial begin
    if (!$value$plusargs("windows=%d", windows))
      windows = 8;

    // Functional mode after a power-up reset
    #50000;
    fab_rst_n = 1'b1;
    rx_rst_n  = 1'b1;
    reg_rst_n = 1'b1;
    #50000;
    mark("func_begin", 0);
    #200000;
    mark("func_end", 0);
    #1000;

    // Shift, then capture requests with scan_clk low for 25 ns around each
    // scan_en edge; the request moves against the fast clocks from window to
    // window
    test_mode = 1'b1;
    scan_en   = 1'b1;
    mark("test_begin", 0);
    #30000;
    for (int window = 0; window < windows; window++) begin
      shift(window, 8);
      #(20000 + window * 111);
      mark("en_fall", window);
      scan_en = 1'b0;
      #(25000 + window * 253);
      mark("request", window);
      scan_pulse();
      #95000;
      mark("en_rise", window);
      scan_en = 1'b1;
      #25000;
    end
    shift(windows, 8);
    #25000;
    mark("test_end", 0);

    // Back to functional mode
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #50000;
    mark("func_begin", 1);
    #200000;
    mark("func_end", 1);
    mark("done", windows);
    $finish;
  end

endmodule
