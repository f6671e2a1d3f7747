// ----------------------------------------------------------------------------
// mra_clock_probe.sv : edge recorder on line buffer macro clock pins
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mra_clock_probe
  import mra_bench_pkg::*;
(
  input logic rclk,
  input logic wclk
);

  int macro;

  // Macro number from the instance path, as the macro model finds its own
  initial begin
    string path;
    path  = $sformatf("%m");
    macro = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_header")
        macro = 9;
      if (i + 8 < path.len() && path.substr(i, i + 6) == "u_data_")
        macro = path.getc(i + 7) - "0";
    end
    if (macro < 0 || macro > 9)
      fail($sformatf("clock probe cannot name its macro from %s", path));
  end

  always @(posedge rclk)
    probe_edge(macro, 0, 1);

  always @(negedge rclk)
    probe_edge(macro, 0, 0);

  always @(posedge wclk)
    probe_edge(macro, 1, 1);

  always @(negedge wclk)
    probe_edge(macro, 1, 0);

endmodule
