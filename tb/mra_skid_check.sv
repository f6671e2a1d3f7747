// ----------------------------------------------------------------------------
// mra_skid_check.sv : apply skid select copies against their source
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mra_skid_check #(
  parameter int SELECTS = 10
) (
  input logic               clk,
  input logic               reset,
  input logic               skid_one,
  input logic [SELECTS-1:0] skid_select
);

  longint cycles;

  // Every copy equals skid_one at each edge out of reset, flush cycles included
  always @(posedge clk) begin
    if (!reset) begin
      cycles++;
      if (skid_select !== {SELECTS{skid_one}})
        mra_bench_pkg::fail($sformatf("skid select copies %b differ from skid_one %b in %m", skid_select,
                                      skid_one));
    end
  end

  final
    $display("bench: skid select copies compared at %0d fab_clk edges", cycles);

endmodule

// Reaches inside the block, so it is built only by the bench-skid targets and
// never by the sign-off bench, whose mutant and netlist runs have no mra_apply
bind mra_apply mra_skid_check #(
  .SELECTS (SELECTS)
) u_skid_check (
  .clk         (clk),
  .reset       (reset),
  .skid_one    (skid_one),
  .skid_select (skid_select)
);
