// ----------------------------------------------------------------------------
// mra_sync.sv : two-flop synchronizer
// ----------------------------------------------------------------------------

module mra_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta   <= data_in;
    stable <= meta;
  end

  assign data_out = stable;

endmodule
