// ----------------------------------------------------------------------------
// mra_reset_sync.sv : reset synchronizer with asynchronous assertion
// ----------------------------------------------------------------------------

module mra_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end
    else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The tester drives the reset directly in test mode
  assign reset = test_mode ? ~rst_n : ~stage[1];

endmodule
