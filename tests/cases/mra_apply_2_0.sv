// ----------------------------------------------------------------------------
// mra_apply_2_0.sv : release 2.0 form of mra_apply, proof reference
// ----------------------------------------------------------------------------
// Generated from release 2.0 by make proof-references, which takes rtl/mra_apply.sv
// of commit 696989c, renames its module to mra_apply_2_0 and replaces this banner.

module mra_apply_2_0
  import mra_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  apply_enable,
  input  logic [TABLE_DEPTH*POINTER_BITS-1:0]   ready_table,
  input  logic [COUNT_BITS-1:0]                 ready_count_gray,
  input  logic                                  flush,
  input  logic                                  clear,
  output logic                                  read_enable,
  output logic [SLOT_BITS-1:0]                  read_slot,
  input  logic [CODEWORD_BITS-1:0]              read_codeword,
  input  logic [WORD_BITS-1:0]                  read_header,
  output logic [POINTER_BITS-1:0]               read_pointer_gray,
  input  logic                                  hazard,
  input  logic                                  hazard_next,
  input  logic                                  credit_ok,
  input  logic                                  credit_ok_next,
  input  logic                                  tag_ok,
  input  logic                                  tag_ok_next,
  input  logic                                  epoch_open,
  input  logic                                  epoch_open_next,
  input  logic                                  ring_free,
  input  logic                                  ring_free_next,
  input  logic [TAG_BITS-1:0]                   next_tag,
  output logic                                  hold,
  output logic                                  issue,
  output logic [ADDR_BITS-1:0]                  candidate_addr,
  output logic                                  header_clean,
  output logic                                  ahead_valid,
  output logic [ADDR_BITS-1:0]                  ahead_addr,
  output logic                                  ahead_barrier,
  output logic [EPOCH_BITS-1:0]                 ahead_epoch,
  output logic                                  header_error,
  output logic                                  line_valid,
  output logic [ADDR_BITS-1:0]                  line_addr,
  output logic [DATA_BITS-1:0]                  line_data,
  output logic [CHECK_BITS-1:0]                 line_check,
  output logic [TAG_BITS-1:0]                   line_tag,
  output logic                                  ecc_corrected_event,
  output logic                                  ecc_uncorrectable_event,
  output logic                                  line_issued_event
);

  localparam int WORDS        = DATA_BITS / WORD_BITS;
  localparam int CODE_BITS    = WORD_BITS + 8;
  localparam int SYNDROME     = 7;
  localparam int HEADER_BITS  = STORED_CHECK_LSB;
  localparam int HEADER_CHECK = 6;
  localparam int ENTRY_BITS   = WORD_BITS + CODEWORD_BITS;
  localparam int SELECTS      = ENTRY_BITS / WORD_BITS;
  localparam int HEADER_WORD  = CODEWORD_BITS / WORD_BITS;
  localparam int TABLE_BITS   = $clog2(TABLE_DEPTH);

  typedef logic [WORD_BITS*SYNDROME-1:0] position_table_t;

  // Code position of each data bit: every position that is not a power of two
  function automatic position_table_t data_positions();
    position_table_t positions;
    int              index;
    positions = '0;
    index     = 0;
    for (int position = 3; position < CODE_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index*SYNDROME +: SYNDROME] = SYNDROME'(position);
        index                                 = index + 1;
      end
    end
    return positions;
  endfunction

  localparam position_table_t POSITION = data_positions();

  // Header syndrome and overall parity of one stored header word
  function automatic logic [HEADER_CHECK:0] header_check(input logic [WORD_BITS-1:0] word);
    logic [HEADER_CHECK-1:0] syndrome;
    syndrome = word[STORED_CHECK_LSB +: HEADER_CHECK];
    for (int j = 0; j < HEADER_BITS; j++) begin
      if (word[j]) begin
        syndrome = syndrome ^ POSITION[j*SYNDROME +: HEADER_CHECK];
      end
    end
    return {^word, syndrome};
  endfunction

  // Ready pointer
  logic [COUNT_BITS-1:0]         ready_count_sync;
  logic [COUNT_BITS-1:0]         ready_count_delay;
  logic [COUNT_BITS-1:0]         ready_count_taken;
  logic [TABLE_BITS-1:0]         ready_newest;
  logic [POINTER_BITS-1:0]       ready_pointer;

  // Read sequencing
  logic [POINTER_BITS-1:0]       read_sequence;
  logic [POINTER_BITS-1:0]       read_sequence_next;
  logic [2:0]                    front_lines;
  logic                          front_pop;
  logic                          front_room;

  // Macro register and skid
  logic                          macro_valid;
  logic                          macro_reg_valid;
  logic [ENTRY_BITS-1:0]         macro_reg;
  logic [ENTRY_BITS-1:0]         skid_0;
  logic [ENTRY_BITS-1:0]         skid_1;
  logic                          skid_one;
  logic                          skid_two;
  logic [SELECTS-1:0]            skid_select;
  logic [ENTRY_BITS-1:0]         front;
  logic                          header_select_next;
  logic [ADDR_BITS-1:0]          skid_addr_next;
  logic [ADDR_BITS-1:0]          front_addr;

  // Check and correct stage
  logic [WORD_BITS-1:0]          front_header;
  logic [CODEWORD_BITS-1:0]      front_codeword;
  logic                          front_valid;
  logic [HEADER_CHECK-1:0]       header_syndrome;
  logic                          header_parity;
  logic [HEADER_CHECK:0]         skid_header_check;
  logic [HEADER_CHECK:0]         macro_header_check;
  logic [HEADER_BITS-1:0]        header_fixed;
  logic                          header_bad;
  logic [WORDS-1:0][SYNDROME-1:0] word_syndrome;
  logic [WORDS-1:0]              word_parity;
  logic [DATA_BITS-1:0]          fixed_data;
  logic [CHECK_BITS-1:0]         fixed_check;
  logic [WORDS-1:0]              word_corrected;
  logic [WORDS-1:0]              word_uncorrectable;

  // Issue stage
  logic                          issue_valid;
  logic [DATA_BITS-1:0]          issue_data;
  logic [CHECK_BITS-1:0]         issue_check;
  logic [HEADER_BITS-1:0]        issue_header;
  logic                          issue_corrected;
  logic                          issue_uncorrectable;
  logic                          issue_header_bad;
  logic                          issue_valid_next;
  logic                          issue_header_bad_next;
  logic                          hold_next;

  // ==========================================================================
  // Ready pointer
  // ==========================================================================

  mra_gray_sync #(
    .WIDTH (COUNT_BITS)
  ) u_ready_count_sync (
    .clk        (clk),
    .gray_in    (ready_count_gray),
    .binary_out (ready_count_sync)
  );

  // A restart notice cancels any count change held in the delay stage.
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      ready_count_delay <= '0;
    end else begin
      ready_count_delay <= ready_count_sync;
    end
  end

  assign ready_newest = TABLE_BITS'(ready_count_delay - 1'b1);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      ready_count_taken <= '0;
      ready_pointer     <= '0;
    end else if (!flush && ready_count_delay != ready_count_taken) begin
      ready_count_taken <= ready_count_delay;
      ready_pointer     <= ready_table[ready_newest*POINTER_BITS +: POINTER_BITS];
    end
  end

  // ==========================================================================
  // Read sequencing
  // ==========================================================================

  // A read is made only when the skid can still take every line in flight.
  always_comb begin
    front_lines = 3'(skid_one) + 3'(skid_two) + 3'(macro_reg_valid) + 3'(macro_valid);
    front_pop   = !hold && (skid_one || macro_reg_valid);
    front_room  = (front_lines <= 3'(1) + 3'(front_pop));
  end

  assign read_enable        = (read_sequence != ready_pointer) && apply_enable && !flush && ring_free && front_room;
  assign read_sequence_next = read_sequence + POINTER_BITS'(read_enable);
  assign read_slot          = read_sequence[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      read_sequence     <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_sequence     <= read_sequence_next;
      read_pointer_gray <= read_sequence_next ^ (read_sequence_next >> 1);
    end
  end

  // ==========================================================================
  // Macro register and skid
  // ==========================================================================

  always_ff @(posedge clk) begin
    macro_reg <= {read_header, read_codeword};
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      macro_valid     <= 1'b0;
      macro_reg_valid <= 1'b0;
      skid_one        <= 1'b0;
      skid_two        <= 1'b0;
    end else begin
      macro_valid     <= read_enable;
      macro_reg_valid <= macro_valid;
      if (hold) begin
        skid_one <= skid_one || macro_reg_valid;
        skid_two <= skid_two || (skid_one && macro_reg_valid);
      end else begin
        skid_one <= skid_two || (skid_one && macro_reg_valid);
        skid_two <= skid_two && macro_reg_valid;
      end
    end
  end

  // Copies of skid_one, one per 64-bit word of the front select. Each copy
  // feeds back its own output, so synthesis keeps them apart and no single
  // flop drives all 640 select inputs.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SELECTS; k++) begin
      if (reset || flush) begin
        skid_select[k] <= 1'b0;
      end else if (hold) begin
        skid_select[k] <= skid_select[k] || macro_reg_valid;
      end else begin
        skid_select[k] <= skid_two || (skid_select[k] && macro_reg_valid);
      end
    end
  end

  // Each skid entry reloads from the macro register unless it holds a waiting line.
  always_ff @(posedge clk) begin
    if (!(hold && skid_one)) begin
      skid_0 <= (!hold && skid_two) ? skid_1 : macro_reg;
    end
    if (!(hold && skid_two)) begin
      skid_1 <= macro_reg;
    end
  end

  always_comb begin
    for (int k = 0; k < SELECTS; k++) begin
      front[k*WORD_BITS +: WORD_BITS] = skid_select[k] ? skid_0[k*WORD_BITS +: WORD_BITS] : macro_reg[k*WORD_BITS +: WORD_BITS];
    end
  end

  assign front_header   = front[CODEWORD_BITS +: WORD_BITS];
  assign front_codeword = front[CODEWORD_BITS-1:0];

  // Front address copy. The candidate address goes to the hazard match of
  // every tag, so it is registered from the next-state terms of the header
  // select, skid_0 and the macro register, and the select's fan-out and the
  // front mux are not in front of the match on the issue hold path.
  always_comb begin
    if (reset || flush) begin
      header_select_next = 1'b0;
    end else if (hold) begin
      header_select_next = skid_select[HEADER_WORD] || macro_reg_valid;
    end else begin
      header_select_next = skid_two || (skid_select[HEADER_WORD] && macro_reg_valid);
    end
    if (hold && skid_one) begin
      skid_addr_next = skid_0[CODEWORD_BITS +: ADDR_BITS];
    end else if (!hold && skid_two) begin
      skid_addr_next = skid_1[CODEWORD_BITS +: ADDR_BITS];
    end else begin
      skid_addr_next = macro_reg[CODEWORD_BITS +: ADDR_BITS];
    end
  end

  always_ff @(posedge clk) begin
    front_addr <= header_select_next ? skid_addr_next : read_header[ADDR_BITS-1:0];
  end

  // ==========================================================================
  // Check and correct stage
  // ==========================================================================

  assign front_valid = skid_one || macro_reg_valid;

  // Header (64,57) check and correction. The syndrome of each skid source is
  // taken ahead of the front select, which then picks one of the two, so the
  // select's fan-out is not in front of the check tree on the issue hold path.
  assign skid_header_check  = header_check(skid_0[CODEWORD_BITS +: WORD_BITS]);
  assign macro_header_check = header_check(macro_reg[CODEWORD_BITS +: WORD_BITS]);

  always_comb begin
    {header_parity, header_syndrome} = skid_select[HEADER_WORD] ? skid_header_check : macro_header_check;
    for (int j = 0; j < HEADER_BITS; j++) begin
      header_fixed[j] = front_header[j] ^ (header_parity && header_syndrome == POSITION[j*SYNDROME +: HEADER_CHECK]);
    end
  end

  assign header_bad     = (header_syndrome != '0) && !header_parity;
  assign header_clean   = (header_syndrome == '0) && !header_parity;
  assign candidate_addr = front_addr;

  // Data word (72,64) check and correction. A double error leaves the word
  // and its check byte as read.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_syndrome[w] = front_codeword[w*CODE_BITS + WORD_BITS +: SYNDROME];
      for (int j = 0; j < WORD_BITS; j++) begin
        if (front_codeword[w*CODE_BITS + j]) begin
          word_syndrome[w] = word_syndrome[w] ^ POSITION[j*SYNDROME +: SYNDROME];
        end
      end
      word_parity[w] = ^front_codeword[w*CODE_BITS +: CODE_BITS];
      for (int j = 0; j < WORD_BITS; j++) begin
        fixed_data[w*WORD_BITS + j] = front_codeword[w*CODE_BITS + j]
                                    ^ (word_parity[w] && word_syndrome[w] == POSITION[j*SYNDROME +: SYNDROME]);
      end
      for (int i = 0; i < SYNDROME; i++) begin
        fixed_check[w*8 + i] = front_codeword[w*CODE_BITS + WORD_BITS + i]
                             ^ (word_parity[w] && word_syndrome[w] == SYNDROME'(1 << i));
      end
      fixed_check[w*8 + 7] = front_codeword[w*CODE_BITS + WORD_BITS + 7]
                           ^ (word_parity[w] && word_syndrome[w] == '0);
      word_corrected[w]     = word_parity[w] && (word_syndrome[w] < SYNDROME'(CODE_BITS));
      word_uncorrectable[w] = word_parity[w] ? (word_syndrome[w] >= SYNDROME'(CODE_BITS))
                                             : (word_syndrome[w] != '0);
    end
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!hold) begin
      issue_data          <= fixed_data;
      issue_check         <= fixed_check;
      issue_header        <= header_fixed;
      issue_corrected     <= (|word_corrected) || header_parity;
      issue_uncorrectable <= |word_uncorrectable;
      issue_header_bad    <= header_bad;
    end
  end

  assign issue_valid_next      = !flush && (hold ? issue_valid : front_valid);
  assign issue_header_bad_next = hold ? issue_header_bad : header_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_valid_next;
    end
  end

  assign ahead_valid   = issue_valid;
  assign ahead_addr    = issue_header[ADDR_BITS-1:0];
  assign ahead_epoch   = issue_header[STORED_EPOCH_LSB +: EPOCH_BITS];
  assign ahead_barrier = issue_header[STORED_BARRIER_BIT];
  assign header_error  = issue_valid && issue_header_bad;

  // ==========================================================================
  // Hold
  // ==========================================================================

  // The hold is computed a cycle early from next-state terms, so the stage
  // enables fan out from a flop.
  assign hold_next = issue_valid_next
                  && (hazard_next
                   || !credit_ok_next
                   || !tag_ok_next
                   || (!epoch_open_next && !ring_free_next)
                   || issue_header_bad_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  assign issue = issue_valid && !hold && !flush;

  // ==========================================================================
  // Line ports
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid              <= 1'b0;
      line_issued_event       <= 1'b0;
      ecc_corrected_event     <= 1'b0;
      ecc_uncorrectable_event <= 1'b0;
    end else begin
      line_valid              <= issue;
      line_issued_event       <= issue;
      ecc_corrected_event     <= issue && issue_corrected;
      ecc_uncorrectable_event <= issue && issue_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    line_addr  <= issue_header[ADDR_BITS-1:0];
    line_data  <= issue_data;
    line_check <= issue_check;
    line_tag   <= next_tag;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (hold == (issue_valid && (hazard || !credit_ok || !tag_ok || (!epoch_open && !ring_free) || issue_header_bad)));
      assert (!(hold && skid_two && macro_reg_valid));
      assert (skid_select == {SELECTS{skid_one}});
      assert (front_addr == front_header[ADDR_BITS-1:0]);
    end
  end

endmodule
