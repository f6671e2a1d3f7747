// ----------------------------------------------------------------------------
// mra_link_rx.sv : link port registers, framing and header split
// ----------------------------------------------------------------------------

module mra_link_rx
  import mra_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    link_up,           // link_up output register
  input  logic [FLIT_BITS-1:0]    link_flit,
  input  logic                    link_flit_valid,
  input  logic                    link_flit_head,
  output logic [FLIT_BITS-1:0]    flit,              // port register
  output logic                    header_take,
  output logic [2*SEQ_BITS-1:0]   header_seq,        // line 1 in the high half
  output logic [2*ADDR_BITS-1:0]  header_addr,
  output logic [2*EPOCH_BITS-1:0] header_epoch,
  output logic [1:0]              header_barrier,
  output logic [2*32-1:0]         header_crc,
  output logic                    header_second,     // line header 1 present
  output logic [1:0]              truncate,          // lines ended with data missing
  output logic                    data_take,
  output logic                    data_line,
  output logic                    data_half,
  output logic [1:0]              framing_errors     // events in this cycle
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic flit_valid;
  logic flit_head;

  always_ff @(posedge clk) begin
    flit      <= link_flit;
    flit_head <= link_flit_head;
  end

  // Flits are dropped at the port while link_up is low
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end
    else begin
      flit_valid <= link_flit_valid & link_up;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  // Index of the next data flit since the header, 4 when idle
  logic [2:0] index;
  logic       two_lines;
  logic       due;
  logic       head_flit;
  logic       data_flit;
  logic       first_present;
  logic       second_present;

  assign due            = two_lines ? index < 3'd4 : index < 3'd2;
  assign head_flit      = flit_valid & flit_head & link_up;
  assign data_flit      = flit_valid & ~flit_head & link_up;
  assign first_present  = flit[HDR_PRESENT_BIT];
  assign second_present = flit[HDR_BITS+HDR_PRESENT_BIT];

  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      index     <= 3'd4;
      two_lines <= 1'b0;
    end
    else if (head_flit) begin
      index     <= first_present ? 3'd0 : 3'd4;
      two_lines <= first_present & second_present;
    end
    else if (data_flit && due) begin
      index <= index + 3'd1;
    end
  end

  // Stage outputs
  always_ff @(posedge clk) begin
    if (reset || !link_up) begin
      header_take    <= 1'b0;
      truncate       <= 2'b00;
      data_take      <= 1'b0;
      framing_errors <= 2'd0;
    end
    else begin
      header_take    <= head_flit & first_present;
      truncate[0]    <= head_flit & due & index < 3'd2;
      truncate[1]    <= head_flit & due & two_lines;
      data_take      <= data_flit & due;
      framing_errors <= {head_flit & due & ~first_present, (head_flit & (due ^ ~first_present)) | (data_flit & ~due)};
    end
  end

  always_ff @(posedge clk) begin
    data_line <= index[1];
    data_half <= index[0];
  end

  // ---------------------------------------------------------------------------
  // Header split
  // ---------------------------------------------------------------------------

  // The fields are used only with header_take, so the head port flop alone
  // enables them and no logic drives this wide enable.
  always_ff @(posedge clk) begin
    if (flit_head) begin
      for (int line = 0; line < 2; line++) begin
        header_seq[SEQ_BITS*line +: SEQ_BITS]       <= flit[HDR_BITS*line+HDR_SEQ_LSB +: SEQ_BITS];
        header_addr[ADDR_BITS*line +: ADDR_BITS]    <= flit[HDR_BITS*line+HDR_ADDR_LSB +: ADDR_BITS];
        header_epoch[EPOCH_BITS*line +: EPOCH_BITS] <= flit[HDR_BITS*line+HDR_EPOCH_LSB +: EPOCH_BITS];
        header_barrier[line]                        <= flit[HDR_BITS*line+HDR_BARRIER_BIT];
        header_crc[32*line +: 32]                   <= flit[HDR_BITS*line+HDR_CRC_LSB +: 32];
      end
      header_second <= second_present;
    end
  end

endmodule
