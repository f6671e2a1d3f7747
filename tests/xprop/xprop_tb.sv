// ----------------------------------------------------------------------------
// xprop_tb.sv : four-state outputs after the power-up reset
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module xprop_tb;

  localparam integer CHAINS = 40;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  reg                fab_clk   = 1'b0;
  reg                rx_clk    = 1'b0;
  reg                reg_clk   = 1'b0;
  reg                fab_rst_n = 1'b1;
  reg                rx_rst_n  = 1'b1;
  reg                reg_rst_n = 1'b1;

  // Functional mode, scan idle
  wire               scan_clk  = 1'b0;
  wire               test_mode = 1'b0;
  wire               scan_en   = 1'b0;
  wire [CHAINS-1:0]  scan_in   = {CHAINS{1'b0}};

  `include "mra_idle_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // fab_clk at 800 ps, each clock with its own start phase
  initial begin
    #311;
    forever begin
      fab_clk = 1'b1;
      #400;
      fab_clk = 1'b0;
      #400;
    end
  end

  initial begin
    #577;
    forever begin
      rx_clk = 1'b1;
      #500;
      rx_clk = 1'b0;
      #500;
    end
  end

  initial begin
    #2345;
    forever begin
      reg_clk = 1'b1;
      #5000;
      reg_clk = 1'b0;
      #5000;
    end
  end

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // All three resets together for 40 ns, the longest of the minimum lengths
  // (four reg_clk cycles), so that every flop starts unknown and only the
  // resets clear it
  integer reset_ns;
  integer run_ns;
  integer fab_edges   = 0;
  integer rx_edges    = 0;
  integer reg_edges   = 0;
  integer fab_samples = 0;
  integer rx_samples  = 0;
  integer reg_samples = 0;

  initial begin
    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = 40;
    if (!$value$plusargs("run_ns=%d", run_ns))
      run_ns = 3000;
    #1000;
    fab_rst_n = 1'b0;
    rx_rst_n  = 1'b0;
    reg_rst_n = 1'b0;
    $display("XPROP reset asserted %0d", $time);
    #(reset_ns * 1000);
    fab_rst_n = 1'b1;
    rx_rst_n  = 1'b1;
    reg_rst_n = 1'b1;
    $display("XPROP reset released %0d", $time);
    #(run_ns * 1000);
    report_domain("fab", fab_samples);
    report_domain("rx", rx_samples);
    report_domain("reg", reg_samples);
    $display("XPROP done %0d", $time);
    $finish;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // A reset ends at the third rising edge after its input rises. Outputs are
  // sampled mid-cycle from the first cycle after that.
  always @(posedge fab_clk)
    fab_edges = fab_rst_n ? fab_edges + 1 : 0;

  always @(posedge rx_clk)
    rx_edges = rx_rst_n ? rx_edges + 1 : 0;

  always @(posedge reg_clk)
    reg_edges = reg_rst_n ? reg_edges + 1 : 0;

  task report_domain(input [8*3-1:0] domain, input integer samples);
    $display("XPROP samples %0s %0d", domain, samples);
  endtask

  task check(input [8*16-1:0] name, input unknown, input integer bits);
    if (unknown)
      $display("XPROP unknown %0s %0d %0d", name, bits, $time);
  endtask

  function integer unknown_bits(input [511:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  always @(negedge fab_clk)
    if (fab_rst_n && fab_edges >= 3) begin
      fab_samples = fab_samples + 1;
      check("line_valid", (^line_valid) === 1'bx, unknown_bits(line_valid, 1));
      check("line_tag", (^line_tag) === 1'bx, unknown_bits(line_tag, 7));
      check("line_addr", (^line_addr) === 1'bx, unknown_bits(line_addr, 40));
      check("line_data", (^line_data) === 1'bx, unknown_bits(line_data, 512));
      check("line_check", (^line_check) === 1'bx, unknown_bits(line_check, 64));
    end

  always @(negedge rx_clk)
    if (rx_rst_n && rx_edges >= 3) begin
      rx_samples = rx_samples + 1;
      check("link_up", (^link_up) === 1'bx, unknown_bits(link_up, 1));
      check("link_credit", (^link_credit) === 1'bx, unknown_bits(link_credit, 2));
      check("link_ack_valid", (^link_ack_valid) === 1'bx, unknown_bits(link_ack_valid, 1));
      check("link_ack_seq", (^link_ack_seq) === 1'bx, unknown_bits(link_ack_seq, 32));
      check("link_ack_epoch", (^link_ack_epoch) === 1'bx, unknown_bits(link_ack_epoch, 16));
    end

  always @(negedge reg_clk)
    if (reg_rst_n && reg_edges >= 3) begin
      reg_samples = reg_samples + 1;
      check("csr_ack", (^csr_ack) === 1'bx, unknown_bits(csr_ack, 1));
      check("csr_rdata", (^csr_rdata) === 1'bx, unknown_bits(csr_rdata, 32));
      check("scan_out", (^scan_out) === 1'bx, unknown_bits(scan_out, CHAINS));
    end

endmodule
