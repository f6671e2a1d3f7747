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
  output logic [63:0] read_data,
  input  logic        test_enable
);

  // Clock gates
  // Each macro clock pin is gated by its own port enable, since the macro's
  // view charges every clock edge whether or not the port is enabled. The
  // enables must come from registers through little logic: the gate's latch
  // closes at the rising edge, so an enable settles a gate delay plus its
  // setup early.
  // test_enable holds both gates open in shift and capture.
  logic write_clock;
  logic read_clock;

  mra_clock_gate #(
    .DRIVE (5)
  ) u_write_clock_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  mra_clock_gate #(
    .DRIVE (5)
  ) u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  // Macro

  fakeregfile_128x64 u_macro (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_slot),
    .raddr_in  (read_slot),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
