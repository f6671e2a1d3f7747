// ----------------------------------------------------------------------------
// mra_gray_sync.sv : Gray count synchronizer with binary output
// ----------------------------------------------------------------------------

module mra_gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_sync;

  mra_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk      (clk),
    .data_in  (gray_in),
    .data_out (gray_sync)
  );

  // Gray to binary
  always_comb begin
    binary_out[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary_out[i] = binary_out[i+1] ^ gray_sync[i];
    end
  end

endmodule
