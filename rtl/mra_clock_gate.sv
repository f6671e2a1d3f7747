// ----------------------------------------------------------------------------
// mra_clock_gate.sv : integrated clock gate cell wrapper
// ----------------------------------------------------------------------------

module mra_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Both branches carry one block name, so that the cell is <instance>.g_icg.u_cell
  // whatever its drive. A macro clock pin takes DRIVE = 5 (25 fF at the pin).
  if (DRIVE == 5) begin : g_icg
    ICGx5_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end
  else begin : g_icg
    ICGx1_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

  if (DRIVE != 1 && DRIVE != 5) begin : g_drive_check
    $error("mra_clock_gate: DRIVE must be 1 or 5");
  end

endmodule
