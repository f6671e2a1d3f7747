// ----------------------------------------------------------------------------
// mra_insert.sv : reorder insert, line buffer writes and ready pointer
// ----------------------------------------------------------------------------

module mra_insert
  import mra_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                clear,             // restart in progress

  // Link receiver
  input  logic [FLIT_BITS-1:0]                flit,
  input  logic                                header_take,
  input  logic [2*SEQ_BITS-1:0]               header_seq,
  input  logic [2*ADDR_BITS-1:0]              header_addr,
  input  logic [2*EPOCH_BITS-1:0]             header_epoch,
  input  logic [1:0]                          header_barrier,
  input  logic                                header_second,
  input  logic [1:0]                          truncate,
  input  logic                                data_take,
  input  logic                                data_line,
  input  logic                                data_half,

  // CRC result
  input  logic                                check_valid,
  input  logic                                check_pass,

  // Line buffer write port
  output logic                                write_data_enable,
  output logic                                write_half,
  output logic [SLOT_BITS-1:0]                write_slot,
  output logic [CODEWORD_BITS/2-1:0]          write_codeword,
  output logic                                write_header_enable,
  output logic [WORD_BITS-1:0]                write_header,

  // Crossings
  input  logic [POINTER_BITS-1:0]             read_pointer_gray,
  output logic [TABLE_DEPTH*POINTER_BITS-1:0] ready_table,
  output logic [COUNT_BITS-1:0]               ready_count_gray,
  output logic [POINTER_BITS:0]               read_sequence,     // low bits of R
  input  logic [POINTER_BITS:0]               credit_sequence,   // low bits of L
  input  logic [7:0]                          credit_limit,      // 1 to 128

  // Events and status
  output logic [1:0]                          crc_errors,
  output logic [1:0]                          dropped_lines,
  output logic                                window_error_event,
  output logic                                window_error
);

  localparam int WORDS_PER_FLIT = FLIT_BITS / WORD_BITS;
  localparam int CODE_BITS      = WORD_BITS + 8;
  localparam int HEADER_BITS    = STORED_CHECK_LSB;
  localparam int HIGH_BITS      = SEQ_BITS - SLOT_BITS;
  localparam int READ_STEPS     = 4;      // read_advance saturates here
  localparam int GROUP_SLOTS    = 8;
  localparam int GROUPS         = SLOTS / GROUP_SLOTS;
  localparam int GROUP_BITS     = SLOT_BITS - 3;

  // ---------------------------------------------------------------------------
  // SEC-DED masks
  // ---------------------------------------------------------------------------

  // Row i below checks, at bits 64i+63:64i, selects the data bits of Hamming
  // check c[i]. Row checks selects the data bits that the overall parity
  // covers once c[0] to c[checks-1] are folded in, which are those whose
  // position has an even number of ones.
  function automatic logic [8*WORD_BITS-1:0] code_masks(int data_bits, int checks);
    logic [8*WORD_BITS-1:0] masks;
    int                     position;
    masks    = '0;
    position = 1;
    for (int j = 0; j < data_bits; j++) begin
      position++;
      while ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < checks; i++) begin
        masks[WORD_BITS*i+j] = position[i];
      end
      masks[WORD_BITS*checks+j] = ~^position[7:0];
    end
    return masks;
  endfunction

  localparam logic [8*WORD_BITS-1:0] DATA_MASKS   = code_masks(WORD_BITS, 7);
  localparam logic [8*WORD_BITS-1:0] HEADER_MASKS = code_masks(HEADER_BITS, 6);

  // ---------------------------------------------------------------------------
  // Data flit encode
  // ---------------------------------------------------------------------------

  logic [CODEWORD_BITS/2-1:0] codeword;

  always_ff @(posedge clk) begin
    for (int k = 0; k < WORDS_PER_FLIT; k++) begin
      codeword[CODE_BITS*k +: WORD_BITS] <= flit[WORD_BITS*k +: WORD_BITS];
      for (int i = 0; i < 8; i++) begin
        codeword[CODE_BITS*k+WORD_BITS+i] <= ^(flit[WORD_BITS*k +: WORD_BITS] & DATA_MASKS[WORD_BITS*i +: WORD_BITS]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequence R
  // ---------------------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_delayed;
  logic [POINTER_BITS-1:0] read_distance;
  logic [2:0]              read_advance;
  logic [SLOT_BITS:0]      read_low_sum;
  logic [SEQ_BITS-1:0]     read_seq;
  logic [HIGH_BITS-1:0]    read_high_next;

  mra_gray_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk        (clk),
    .gray_in    (read_pointer_gray),
    .binary_out (read_pointer)
  );

  always_ff @(posedge clk) begin
    read_delayed <= read_pointer;
  end

  // At most four slots a cycle, so the valid bits clear exactly
  logic read_far;

  assign read_distance     = read_delayed - read_seq[POINTER_BITS-1:0];
  assign read_far          = |read_distance[POINTER_BITS-1:2];
  assign read_advance[2]   = read_far;
  assign read_advance[1:0] = read_distance[1:0] & {2{~read_far}};
  assign read_low_sum  = {1'b0, read_seq[SLOT_BITS-1:0]} + {5'd0, read_advance};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      read_seq       <= '0;
      read_high_next <= HIGH_BITS'(1);
    end
    else begin
      read_seq[SLOT_BITS-1:0] <= read_low_sum[SLOT_BITS-1:0];
      if (read_low_sum[SLOT_BITS]) begin
        read_seq[SEQ_BITS-1:SLOT_BITS] <= read_seq[SEQ_BITS-1:SLOT_BITS] + HIGH_BITS'(1);
        read_high_next                 <= read_high_next + HIGH_BITS'(1);
      end
    end
  end

  assign read_sequence = read_seq[POINTER_BITS:0];

  // ---------------------------------------------------------------------------
  // Header check
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]          valid;
  logic [SLOTS-1:0]          reserved;
  logic [SLOTS-1:0]          barrier;
  logic [POINTER_BITS-1:0]   in_order;

  logic [1:0]                line_accepted;
  logic [SLOT_BITS-1:0]      line_slot    [2];
  logic [1:0]                line_barrier;
  logic [WORD_BITS-1:0]      line_header  [2];

  logic [SEQ_BITS-1:0]       seq          [2];
  logic [SLOT_BITS-1:0]      slot         [2];
  logic [1:0]                present;
  logic [1:0]                in_window;
  logic [1:0]                at_in_order;
  logic [1:0]                busy;
  logic [1:0]                accept;
  logic [1:0]                released;
  logic [POINTER_BITS-1:0]   in_order_distance [2];
  logic [HEADER_BITS-1:0]    header_bits  [2];
  logic [WORD_BITS-1:0]      header_word  [2];

  // A header flit that ends lines early releases their slots in the same
  // cycle, so a replay in that flit is taken.
  assign released = truncate & line_accepted;

  always_comb begin
    present = {header_second, 1'b1};
    for (int line = 0; line < 2; line++) begin
      seq[line]  = header_seq[SEQ_BITS*line +: SEQ_BITS];
      slot[line] = seq[line][SLOT_BITS-1:0];

      // seq - R below 128, split at bit 7 against R and its successor
      if (seq[line][SLOT_BITS-1:0] >= read_seq[SLOT_BITS-1:0]) begin
        in_window[line] = seq[line][SEQ_BITS-1:SLOT_BITS] == read_seq[SEQ_BITS-1:SLOT_BITS];
      end
      else begin
        in_window[line] = seq[line][SEQ_BITS-1:SLOT_BITS] == read_high_next;
      end

      // Both lie within 128 of R, so eight bits order them
      in_order_distance[line] = seq[line][POINTER_BITS-1:0] - in_order;
      at_in_order[line]       = ~in_order_distance[line][POINTER_BITS-1];

      busy[line] = valid[slot[line]]
                 | (reserved[slot[line]]
                    & ~(released[0] & line_slot[0] == slot[line])
                    & ~(released[1] & line_slot[1] == slot[line]));

      accept[line] = header_take & present[line] & in_window[line] & at_in_order[line] & ~busy[line] & ~clear;
    end

    // Both headers check against the same bits, so header 1 may not share a slot
    if (slot[1] == slot[0]) begin
      accept[1] = 1'b0;
    end
  end

  // Stored header word with its (64,57) check
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      header_bits[line] = {header_barrier[line],
                           header_epoch[EPOCH_BITS*line +: EPOCH_BITS],
                           header_addr[ADDR_BITS*line +: ADDR_BITS]};
      header_word[line] = {7'd0, header_bits[line]};
      for (int i = 0; i < 7; i++) begin
        header_word[line][STORED_CHECK_LSB+i] = ^({7'd0, header_bits[line]} & HEADER_MASKS[WORD_BITS*i +: WORD_BITS]);
      end
    end
  end

  // Line registers
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      line_accepted <= 2'b00;
    end
    else if (header_take) begin
      line_accepted <= accept;
    end
    else if (|truncate) begin
      line_accepted <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      for (int line = 0; line < 2; line++) begin
        line_slot[line]   <= slot[line];
        line_header[line] <= header_word[line];
      end
      line_barrier <= header_barrier;
    end
  end

  // ---------------------------------------------------------------------------
  // Line buffer writes
  // ---------------------------------------------------------------------------

  // The header word goes into the header macro with the line's first data flit
  assign write_data_enable   = data_take & line_accepted[data_line];
  assign write_half          = data_half;
  assign write_slot          = line_slot[data_line];
  assign write_codeword      = codeword;
  assign write_header_enable = data_take & ~data_half & line_accepted[data_line];
  assign write_header        = line_header[data_line];

  // ---------------------------------------------------------------------------
  // CRC result and slot state
  // ---------------------------------------------------------------------------

  logic                 check_accepted;
  logic [SLOT_BITS-1:0] check_slot;
  logic                 check_barrier;
  logic                 check_set;
  logic                 check_release;

  always_ff @(posedge clk) begin
    if (data_take && data_half) begin
      check_accepted <= line_accepted[data_line];
      check_slot     <= line_slot[data_line];
      check_barrier  <= line_barrier[data_line];
    end
  end

  assign check_set     = check_valid & check_accepted & check_pass;
  assign check_release = check_valid & check_accepted & ~check_pass;

  // Slot decoders, predecoded in groups of three and four bits
  function automatic logic [SLOTS-1:0] decode(logic [SLOT_BITS-1:0] slot_in);
    logic [7:0]       low;
    logic [15:0]      high;
    logic [SLOTS-1:0] one_hot;
    low  = 8'd1 << slot_in[2:0];
    high = 16'd1 << slot_in[SLOT_BITS-1:3];
    for (int s = 0; s < SLOTS; s++) begin
      one_hot[s] = high[s/8] & low[s%8];
    end
    return one_hot;
  endfunction

  logic [POINTER_BITS-1:0] clear_slot [READ_STEPS];
  logic [SLOTS-1:0]        read_mask;
  logic [SLOTS-1:0]        release_mask;
  logic [SLOTS-1:0]        reserve_mask;
  logic [SLOTS-1:0]        check_mask;

  always_comb begin
    read_mask    = '0;
    release_mask = '0;
    reserve_mask = '0;
    for (int k = 0; k < READ_STEPS; k++) begin
      clear_slot[k] = read_seq[POINTER_BITS-1:0] + POINTER_BITS'(k);
      if (3'(k) < read_advance) begin
        read_mask = read_mask | decode(clear_slot[k][SLOT_BITS-1:0]);
      end
    end
    for (int line = 0; line < 2; line++) begin
      if (released[line]) begin
        release_mask = release_mask | decode(line_slot[line]);
      end
      if (accept[line]) begin
        reserve_mask = reserve_mask | decode(slot[line]);
      end
    end
    check_mask = decode(check_slot);
    if (check_release) begin
      release_mask = release_mask | check_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid    <= '0;
      reserved <= '0;
    end
    else begin
      valid    <= (valid & ~read_mask) | (check_set ? check_mask : '0);
      reserved <= (reserved & ~release_mask & ~(check_set ? check_mask : '0)) | reserve_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (check_set) begin
      barrier[check_slot] <= check_barrier;
    end
  end

  // Error events
  logic [1:0] refused;

  assign refused[0] = header_take & ~accept[0];
  assign refused[1] = header_take & header_second & ~accept[1];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      crc_errors    <= 2'd0;
      dropped_lines <= 2'd0;
    end
    else begin
      crc_errors    <= 2'(released[0]) + 2'(released[1]) + 2'(check_release);
      dropped_lines <= 2'(refused[0]) + 2'(refused[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // In-order pointer
  // ---------------------------------------------------------------------------

  // The 128 slots form 16 groups of eight. In one cycle I passes the valid
  // slots from I to the end of its group and, when it reaches that end, every
  // following group whose eight slots are all valid, so any run of received
  // lines is passed within two cycles. I never passes R + 128, where the slots
  // of unread lines come round again: R's group is never passed whole, and
  // within it I stops at R's slot once it lies eight or more beyond R.
  logic [POINTER_BITS-1:0] read_low;
  logic [POINTER_BITS-1:0] in_order_ahead;
  logic [GROUP_BITS-1:0]   group;
  logic [2:0]              offset;
  logic [GROUP_BITS-1:0]   read_group;
  logic [GROUPS-1:0]       group_full;
  logic [GROUPS-1:0]       group_pass;
  logic [GROUPS-1:0]       pass_from;        // group_pass from I's group on
  logic [GROUPS-1:0]       pass_prefix;      // groups after I's group, all passable
  logic [7:0]              group_valid;
  logic                    window_end;       // I lies in R's group, 8 or more beyond R
  logic [7:0]              walk;
  logic [7:0]              walk_prefix;
  logic                    group_done;
  logic [2:0]              stop_offset;
  logic [GROUP_BITS-1:0]   full_run;
  logic [POINTER_BITS-1:0] in_order_next;

  assign read_low       = read_seq[POINTER_BITS-1:0];
  assign in_order_ahead = in_order - read_low;
  assign group          = in_order[SLOT_BITS-1:3];
  assign offset         = in_order[2:0];
  assign read_group     = read_low[SLOT_BITS-1:3];
  assign window_end     = group == read_group && in_order_ahead[POINTER_BITS-1:3] != '0;

  always_comb begin
    for (int h = 0; h < GROUPS; h++) begin
      group_full[h] = &valid[GROUP_SLOTS*h +: GROUP_SLOTS];
      group_pass[h] = group_full[h] && GROUP_BITS'(h) != read_group;
    end
    group_valid = valid[GROUP_SLOTS*group +: GROUP_SLOTS];

    // Slots below the offset count as passed, so the run starts at bit 0
    for (int j = 0; j < GROUP_SLOTS; j++) begin
      walk[j] = (group_valid[j] && !(window_end && 3'(j) >= read_low[2:0])) || 3'(j) < offset;
    end
    walk_prefix[0] = walk[0];
    for (int j = 1; j < GROUP_SLOTS; j++) begin
      walk_prefix[j] = walk_prefix[j-1] & walk[j];
    end
    group_done  = walk_prefix[GROUP_SLOTS-1];
    stop_offset = '0;
    for (int j = 0; j < GROUP_SLOTS - 1; j++) begin
      stop_offset = stop_offset + 3'(walk_prefix[j]);
    end

    // Whole groups after I's group, up to the first one that is not passable
    for (int j = 0; j < GROUPS; j++) begin
      pass_from[j] = group_pass[GROUP_BITS'(GROUP_BITS'(j) + group)];
    end
    pass_prefix[0] = 1'b1;
    for (int j = 1; j < GROUPS; j++) begin
      pass_prefix[j] = pass_prefix[j-1] & pass_from[j];
    end
    full_run = '0;
    for (int j = 1; j < GROUPS; j++) begin
      full_run = full_run + GROUP_BITS'(pass_prefix[j]);
    end

    if (group_done) begin
      in_order_next = {in_order[POINTER_BITS-1:3] + (POINTER_BITS-3)'(full_run) + (POINTER_BITS-3)'(1), 3'd0};
    end
    else begin
      in_order_next = {in_order[POINTER_BITS-1:3], stop_offset};
    end
  end

  // The passed range is registered for the ready stage: its start, whether it
  // reached the end of the first group, and the whole groups after that. It
  // ends at I itself in that cycle. A separate end register would equal
  // cover_base, and one for the stop would equal the low bits of I, and
  // synthesis would keep each once.
  logic [POINTER_BITS-1:0] cover_base;
  logic [3:0]              cover_stop;        // 0 to 8
  logic                    cover_done;
  logic [GROUP_BITS-1:0]   cover_groups;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      in_order     <= '0;
      cover_base   <= '0;
      cover_done   <= 1'b0;
      cover_groups <= '0;
    end
    else begin
      in_order     <= in_order_next;
      cover_base   <= in_order;
      cover_done   <= group_done;
      cover_groups <= group_done ? full_run : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready pointer and ready table
  // ---------------------------------------------------------------------------

  // The ready pointer is the slot after the last barrier at or below I. The
  // barrier bits of passed slots stay unchanged until those lines are read,
  // which is after the ready pointer passes them, so this stage reads them
  // one cycle after the pointer.
  logic [POINTER_BITS-1:0] ready;
  logic [POINTER_BITS-1:0] ready_next;
  logic                    ready_change;
  logic [COUNT_BITS-1:0]   ready_count;
  logic                    step_pending;
  logic [2:0]              table_index;

  logic [GROUP_BITS-1:0]   cover_group;
  logic [2:0]              cover_offset;
  logic [7:0]              cover_barrier;     // barrier bits of the first group's passed slots
  logic [2:0]              first_last;        // last barrier among them
  logic [GROUPS-1:0]       group_barrier;
  logic [2:0]              group_last [GROUPS];
  logic [GROUPS-1:0]       barrier_from;      // group_barrier from the first group on
  logic [2:0]              last_from [GROUPS];
  logic                    whole_found;
  logic [GROUP_BITS-1:0]   whole_index;       // last whole group with a barrier, after the first

  assign cover_stop   = cover_done ? 4'd8 : {1'b0, in_order[2:0]};
  assign cover_group  = cover_base[SLOT_BITS-1:3];
  assign cover_offset = cover_base[2:0];

  always_comb begin
    for (int h = 0; h < GROUPS; h++) begin
      group_barrier[h] = |barrier[GROUP_SLOTS*h +: GROUP_SLOTS];
      group_last[h]    = '0;
      for (int j = 0; j < GROUP_SLOTS; j++) begin
        if (barrier[GROUP_SLOTS*h+j]) begin
          group_last[h] = 3'(j);
        end
      end
    end

    for (int j = 0; j < GROUP_SLOTS; j++) begin
      cover_barrier[j] = barrier[GROUP_SLOTS*cover_group+j] && 3'(j) >= cover_offset && 4'(j) < cover_stop;
    end
    first_last = '0;
    for (int j = 0; j < GROUP_SLOTS; j++) begin
      if (cover_barrier[j]) begin
        first_last = 3'(j);
      end
    end

    for (int j = 0; j < GROUPS; j++) begin
      barrier_from[j] = group_barrier[GROUP_BITS'(GROUP_BITS'(j) + cover_group)];
      last_from[j]    = group_last[GROUP_BITS'(GROUP_BITS'(j) + cover_group)];
    end
    whole_found = 1'b0;
    whole_index = '0;
    for (int j = 1; j < GROUPS; j++) begin
      if (barrier_from[j] && GROUP_BITS'(j) <= cover_groups) begin
        whole_found = 1'b1;
        whole_index = GROUP_BITS'(j);
      end
    end

    ready_change = whole_found || cover_barrier != '0;
    if (whole_found) begin
      ready_next = {cover_base[POINTER_BITS-1:3] + (POINTER_BITS-3)'(whole_index), last_from[whole_index]} + POINTER_BITS'(1);
    end
    else if (cover_barrier != '0) begin
      ready_next = {cover_base[POINTER_BITS-1:3], first_last} + POINTER_BITS'(1);
    end
    else begin
      ready_next = ready;
    end
  end

  // Entry first, count one cycle later
  assign table_index = ready_count[2:0] + 3'(step_pending);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      ready            <= '0;
      step_pending     <= 1'b0;
      ready_count      <= '0;
      ready_count_gray <= '0;
    end
    else begin
      ready        <= ready_next;
      step_pending <= ready_change;
      if (step_pending) begin
        ready_count      <= ready_count + COUNT_BITS'(1);
        ready_count_gray <= (ready_count + COUNT_BITS'(1)) ^ ((ready_count + COUNT_BITS'(1)) >> 1);
      end
    end
  end

  // One enable per entry. A variable part-select here was written out by Yosys
  // with a negative start index, which reads as 0 in the netlist simulation.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      if (ready_change && (table_index == 3'(entry))) begin
        ready_table[POINTER_BITS*entry +: POINTER_BITS] <= ready_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window error
  // ---------------------------------------------------------------------------

  // Every line below the credit limit L has been received, none of them is a
  // barrier, and L already stands CTRL.credit_limit beyond R, so no further
  // line can be sent or read. With a credit limit of 128 this is the full
  // window without a barrier. cover_base is I registered once more, beside the
  // ready pointer, so a barrier just passed is never mistaken for its absence.
  logic [POINTER_BITS-1:0] granted;
  logic [POINTER_BITS-1:0] received;
  logic                    window_stall;

  assign granted      = credit_sequence[POINTER_BITS-1:0] - read_low;
  assign received     = cover_base - read_low;
  assign window_stall = granted >= credit_limit && received >= granted && ready == read_low;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      window_error       <= 1'b0;
      window_error_event <= 1'b0;
    end
    else begin
      window_error       <= window_error | window_stall;
      window_error_event <= window_stall & ~window_error;
    end
  end

endmodule
