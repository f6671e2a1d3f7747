// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv : behavioural model of the 128x64 dual-clock macro
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  int          flip_lsb;
  bit          flip_enable;
  int          macro;

  // Fault slice from the instance path
  // u_data_<m> takes bits 64m+63:64m of the fault word, u_header bits 639:576.
  initial begin
    string path;
    path        = $sformatf("%m");
    flip_lsb    = 0;
    flip_enable = 1'b0;
    macro       = -1;
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 7) == "u_header") begin
        flip_lsb    = 576;
        flip_enable = 1'b1;
        macro       = 9;
      end
      if (path.substr(i, i + 6) == "u_data_" && i + 7 < path.len()) begin
        if (path[i+7] >= "0" && path[i+7] <= "8") begin
          flip_lsb    = 64 * (int'(path[i+7]) - int'("0"));
          flip_enable = 1'b1;
          macro       = int'(path[i+7]) - int'("0");
        end
      end
    end
    if (!flip_enable) begin
      $display("fakeregfile_128x64: no fault slice for %s", path);
    end
  end

  // Clock pin edges for the bench
  always @(posedge rclk)
    mra_fault_pkg::clock_edge(macro, 1'b0, 1'b1);

  always @(negedge rclk)
    mra_fault_pkg::clock_edge(macro, 1'b0, 1'b0);

  always @(posedge wclk)
    mra_fault_pkg::clock_edge(macro, 1'b1, 1'b1);

  always @(negedge wclk)
    mra_fault_pkg::clock_edge(macro, 1'b1, 1'b0);

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (flip_enable) begin
        rdata_out <= memory[raddr_in] ^ mra_fault_pkg::read_flip[raddr_in][flip_lsb +: 64];
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
