// ----------------------------------------------------------------------------
// mra_line_buffer.sv : nine data macros and one header macro
// ----------------------------------------------------------------------------

module mra_line_buffer
  import mra_pkg::*;
(
  input  logic                     write_clk,
  input  logic                     write_data_enable,
  input  logic                     write_half,
  input  logic [SLOT_BITS-1:0]     write_slot,
  input  logic [CODEWORD_BITS/2-1:0] write_codeword,
  input  logic                     write_header_enable,
  input  logic [WORD_BITS-1:0]     write_header,
  input  logic                     read_clk,
  input  logic [READ_GROUPS-1:0]   read_enable,
  input  logic [SLOT_BITS-1:0]     read_slot,
  output logic [CODEWORD_BITS-1:0] read_codeword,
  output logic [WORD_BITS-1:0]     read_header,
  input  logic                     test_enable
);

  localparam int HALF_WORD = WORD_BITS / 2;
  localparam int SHARED    = DATA_MACROS / 2;

  // Write steering
  // Half 0 of a line is codeword bits 287:0 and half 1 bits 575:288. Macros
  // 0 to 3 take half 0 only, 5 to 8 half 1 only, and macro 4 is shared, with
  // its low 32 bits from half 0 and its high 32 bits from half 1.
  logic [DATA_MACROS-1:0] data_enable;
  logic [WORD_BITS-1:0]   data_word [DATA_MACROS];
  logic [WORD_BITS-1:0]   data_mask [DATA_MACROS];

  always_comb begin
    for (int m = 0; m < DATA_MACROS; m++) begin
      if (m < SHARED) begin
        data_enable[m] = write_data_enable & ~write_half;
        data_word[m]   = write_codeword[WORD_BITS*m +: WORD_BITS];
        data_mask[m]   = '1;
      end
      else if (m == SHARED) begin
        data_enable[m] = write_data_enable;
        data_word[m]   = {write_codeword[HALF_WORD-1:0], write_codeword[CODEWORD_BITS/2-1 -: HALF_WORD]};
        data_mask[m]   = write_half ? {{HALF_WORD{1'b1}}, {HALF_WORD{1'b0}}} : {{HALF_WORD{1'b0}}, {HALF_WORD{1'b1}}};
      end
      else begin
        data_enable[m] = write_data_enable & write_half;
        data_word[m]   = write_codeword[WORD_BITS*(m-SHARED-1)+HALF_WORD +: WORD_BITS];
        data_mask[m]   = '1;
      end
    end
  end

  // Read enable copies by macro group
  logic [DATA_MACROS-1:0] data_read_enable;

  always_comb begin
    for (int m = 0; m < DATA_MACROS; m++) begin
      if (m < SHARED) begin
        data_read_enable[m] = read_enable[0];
      end
      else if (m == SHARED) begin
        data_read_enable[m] = read_enable[1];
      end
      else begin
        data_read_enable[m] = read_enable[2];
      end
    end
  end

  // Data macros
  mra_ram_128x64 u_data_0 (
    .write_clk    (write_clk),
    .write_enable (data_enable[0]),
    .write_slot   (write_slot),
    .write_data   (data_word[0]),
    .write_mask   (data_mask[0]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[0]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[63:0]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_1 (
    .write_clk    (write_clk),
    .write_enable (data_enable[1]),
    .write_slot   (write_slot),
    .write_data   (data_word[1]),
    .write_mask   (data_mask[1]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[1]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[127:64]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_2 (
    .write_clk    (write_clk),
    .write_enable (data_enable[2]),
    .write_slot   (write_slot),
    .write_data   (data_word[2]),
    .write_mask   (data_mask[2]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[2]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[191:128]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_3 (
    .write_clk    (write_clk),
    .write_enable (data_enable[3]),
    .write_slot   (write_slot),
    .write_data   (data_word[3]),
    .write_mask   (data_mask[3]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[3]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[255:192]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_4 (
    .write_clk    (write_clk),
    .write_enable (data_enable[4]),
    .write_slot   (write_slot),
    .write_data   (data_word[4]),
    .write_mask   (data_mask[4]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[4]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[319:256]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_5 (
    .write_clk    (write_clk),
    .write_enable (data_enable[5]),
    .write_slot   (write_slot),
    .write_data   (data_word[5]),
    .write_mask   (data_mask[5]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[5]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[383:320]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_6 (
    .write_clk    (write_clk),
    .write_enable (data_enable[6]),
    .write_slot   (write_slot),
    .write_data   (data_word[6]),
    .write_mask   (data_mask[6]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[6]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[447:384]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_7 (
    .write_clk    (write_clk),
    .write_enable (data_enable[7]),
    .write_slot   (write_slot),
    .write_data   (data_word[7]),
    .write_mask   (data_mask[7]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[7]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[511:448]),
    .test_enable  (test_enable)
  );

  mra_ram_128x64 u_data_8 (
    .write_clk    (write_clk),
    .write_enable (data_enable[8]),
    .write_slot   (write_slot),
    .write_data   (data_word[8]),
    .write_mask   (data_mask[8]),
    .read_clk     (read_clk),
    .read_enable  (data_read_enable[8]),
    .read_slot    (read_slot),
    .read_data    (read_codeword[575:512]),
    .test_enable  (test_enable)
  );

  // Header macro
  mra_ram_128x64 u_header (
    .write_clk    (write_clk),
    .write_enable (write_header_enable),
    .write_slot   (write_slot),
    .write_data   (write_header),
    .write_mask   ('1),
    .read_clk     (read_clk),
    .read_enable  (read_enable[3]),
    .read_slot    (read_slot),
    .read_data    (read_header),
    .test_enable  (test_enable)
  );

endmodule
