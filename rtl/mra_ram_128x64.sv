// ----------------------------------------------------------------------------
// mra_ram_128x64.sv : wrapper of one 128x64 dual-clock macro
// ----------------------------------------------------------------------------

module mra_ram_128x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_slot,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_slot,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_slot),
    .raddr_in  (read_slot),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
