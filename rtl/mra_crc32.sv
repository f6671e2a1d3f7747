// ----------------------------------------------------------------------------
// mra_crc32.sv : pipelined CRC-32 over link flits
// ----------------------------------------------------------------------------

module mra_crc32
  import mra_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [FLIT_BITS-1:0]   flit,            // port register
  input  logic                   header_take,     // framing stage
  input  logic [2*32-1:0]        header_crc,      // framing stage, line 1 high
  input  logic                   data_take,       // framing stage
  input  logic                   data_line,
  input  logic                   data_half,
  output logic                   check_valid,
  output logic                   check_pass
);

  localparam int                  CRC_BITS   = 32;
  localparam logic [CRC_BITS-1:0] POLYNOMIAL = 32'h04C1_1DB7;

  // ---------------------------------------------------------------------------
  // Parallel matrices
  // ---------------------------------------------------------------------------

  // One serial step with a zero message bit
  function automatic logic [CRC_BITS-1:0] shift_zero(logic [CRC_BITS-1:0] crc);
    return {crc[CRC_BITS-2:0], 1'b0} ^ (crc[CRC_BITS-1] ? POLYNOMIAL : '0);
  endfunction

  // Message matrix over the first BITS bits
  // Message bit j enters at step j and leaves POLYNOMIAL, which then takes
  // BITS-1-j zero steps, so column j is shift_zero applied that many times.
  // Matrices are flat, row r at bits [width*r +: width]
  function automatic logic [CRC_BITS*FLIT_BITS-1:0] message_matrix(int bits);
    logic [CRC_BITS-1:0]           column;
    logic [CRC_BITS*FLIT_BITS-1:0] matrix;
    matrix = '0;
    column = POLYNOMIAL;
    for (int j = bits - 1; j >= 0; j--) begin
      for (int row = 0; row < CRC_BITS; row++) begin
        matrix[FLIT_BITS*row+j] = column[row];
      end
      column = shift_zero(column);
    end
    return matrix;
  endfunction

  // State matrix over BITS zero steps
  function automatic logic [CRC_BITS*CRC_BITS-1:0] state_matrix(int bits);
    logic [CRC_BITS-1:0]          column;
    logic [CRC_BITS*CRC_BITS-1:0] matrix;
    for (int i = 0; i < CRC_BITS; i++) begin
      column    = '0;
      column[i] = 1'b1;
      for (int step = 0; step < bits; step++) begin
        column = shift_zero(column);
      end
      for (int row = 0; row < CRC_BITS; row++) begin
        matrix[CRC_BITS*row+i] = column[row];
      end
    end
    return matrix;
  endfunction

  // Initial value carried over the header bits
  function automatic logic [CRC_BITS-1:0] header_start();
    logic [CRC_BITS-1:0] crc;
    crc = '1;
    for (int step = 0; step < HDR_CRC_COVER; step++) begin
      crc = shift_zero(crc);
    end
    return crc;
  endfunction

  localparam logic [CRC_BITS*FLIT_BITS-1:0] DATA_MATRIX   = message_matrix(FLIT_BITS);
  localparam logic [CRC_BITS*FLIT_BITS-1:0] HEADER_MATRIX = message_matrix(HDR_CRC_COVER);
  localparam logic [CRC_BITS*CRC_BITS-1:0]  STATE_MATRIX  = state_matrix(FLIT_BITS);
  localparam logic [CRC_BITS-1:0]           HEADER_START  = header_start();

  // ---------------------------------------------------------------------------
  // Stage 1: message parts of every flit
  // ---------------------------------------------------------------------------

  logic [CRC_BITS-1:0] data_part;
  logic [CRC_BITS-1:0] header_part [2];

  always_ff @(posedge clk) begin
    for (int row = 0; row < CRC_BITS; row++) begin
      data_part[row]      <= ^(flit & DATA_MATRIX[FLIT_BITS*row +: FLIT_BITS]);
      header_part[0][row] <= HEADER_START[row] ^ ^(flit[HDR_CRC_COVER-1:0] & HEADER_MATRIX[FLIT_BITS*row +: HDR_CRC_COVER]);
      header_part[1][row] <= HEADER_START[row] ^ ^(flit[HDR_BITS +: HDR_CRC_COVER] & HEADER_MATRIX[FLIT_BITS*row +: HDR_CRC_COVER]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: per-line state and data steps
  // ---------------------------------------------------------------------------

  logic [CRC_BITS-1:0] line_start    [2];
  logic [CRC_BITS-1:0] line_expected [2];
  logic [CRC_BITS-1:0] state;
  logic [CRC_BITS-1:0] step_in;
  logic [CRC_BITS-1:0] expected;

  always_ff @(posedge clk) begin
    if (header_take) begin
      line_start[0]    <= header_part[0];
      line_start[1]    <= header_part[1];
      line_expected[0] <= header_crc[CRC_BITS-1:0];
      line_expected[1] <= header_crc[2*CRC_BITS-1:CRC_BITS];
    end
  end

  assign step_in = data_half ? state : line_start[data_line];

  always_ff @(posedge clk) begin
    if (data_take) begin
      for (int row = 0; row < CRC_BITS; row++) begin
        state[row] <= data_part[row] ^ ^(step_in & STATE_MATRIX[CRC_BITS*row +: CRC_BITS]);
      end
      expected <= line_expected[data_line];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end
    else begin
      check_valid <= data_take & data_half;
    end
  end

  // Result of the line whose last flit took the step
  assign check_pass = state == expected;

endmodule
