// ----------------------------------------------------------------------------
// mra_occ.sv : on-chip clock controller of one fast clock
// ----------------------------------------------------------------------------

module mra_occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  // ---------------------------------------------------------------------------
  // Capture request
  // ---------------------------------------------------------------------------

  logic request;
  logic request_sync;
  logic scan_en_sync;

  always_ff @(posedge scan_clk) begin
    request <= ~scan_en;
  end

  mra_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (fast_clk),
    .data_in  ({scan_en, request}),
    .data_out ({scan_en_sync, request_sync})
  );

  // ---------------------------------------------------------------------------
  // Pulse counter
  // ---------------------------------------------------------------------------

  // The gate opens for exactly two fast cycles per capture window; the count
  // stays clear while scan_en is high.
  logic [1:0] pulse_count;
  logic       pulse_next;
  logic       gate_open;

  assign pulse_next = request_sync & ~scan_en_sync & (pulse_count < 2'd2);

  always_ff @(posedge fast_clk) begin
    if (scan_en_sync) begin
      pulse_count <= 2'd0;
    end
    else if (pulse_next) begin
      pulse_count <= pulse_count + 2'd1;
    end
  end

  always_ff @(posedge fast_clk) begin
    gate_open <= pulse_next;
  end

  // ---------------------------------------------------------------------------
  // Gate and mux
  // ---------------------------------------------------------------------------

  logic gated_clk;

  mra_clock_gate u_gate (
    .clk         (fast_clk),
    .enable      (~test_mode | gate_open),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  mra_clock_mux u_mux (
    .clk0    (gated_clk),
    .clk1    (scan_clk),
    .select  (test_mode & scan_en),
    .clk_out (clk_out)
  );

endmodule
