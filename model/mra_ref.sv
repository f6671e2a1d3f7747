// ----------------------------------------------------------------------------
// mra_ref.sv : transaction-level reference model of mra
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package mra_ref;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [39:0]  addr;
    logic [511:0] data;
    logic [15:0]  epoch;
    logic         barrier;
  } line_t;

  typedef struct packed {
    logic [39:0]  addr;
    logic [511:0] data;
    logic [63:0]  check;
    logic         corrected;
    logic         uncorrectable;
  } write_t;

  localparam int WORD_OK            = 0;
  localparam int WORD_CORRECTED     = 1;
  localparam int WORD_UNCORRECTABLE = 2;

  // ==========================================================================
  // CRC-32, serial definition
  // ==========================================================================

  function automatic logic [31:0] crc32(logic [95:0] header, logic [511:0] data);
    /* verilator no_inline_task */
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFF_FFFF;
    /* verilator unroll_disable */
    for (int i = 0; i < 608; i++) begin
      feedback = crc[31] ^ ((i < 96) ? header[i] : data[i - 96]);
      crc      = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  // Line header with its CRC
  function automatic logic [127:0] line_header(logic [31:0] seq, line_t line);
    /* verilator no_inline_task */
    logic [127:0] header;
    header          = '0;
    header[31:0]    = seq;
    header[71:32]   = line.addr;
    header[87:72]   = line.epoch;
    header[88]      = 1'b1;
    header[89]      = line.barrier;
    header[127:96]  = crc32(header[95:0], line.data);
    return header;
  endfunction

  // ==========================================================================
  // SEC-DED (72,64)
  // ==========================================================================

  // Check bits over the code positions; data bits fill the positions that are not powers of two
  function automatic logic [6:0] hamming_bits(logic [63:0] data);
    /* verilator no_inline_task */
    logic [6:0] check;
    int         j;
    check = '0;
    j     = 0;
    /* verilator unroll_disable */
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[j])
          check ^= position[6:0];
        j++;
      end
    end
    return check;
  endfunction

  // Data bit held at a code position that is not a power of two
  function automatic int data_index(int position);
    /* verilator no_inline_task */
    int j;
    j = 0;
    /* verilator unroll_disable */
    for (int p = 3; p < position; p++)
      if ((p & (p - 1)) != 0)
        j++;
    return j;
  endfunction

  function automatic logic [7:0] secded_encode(logic [63:0] data);
    /* verilator no_inline_task */
    logic [6:0] check;
    check = hamming_bits(data);
    return {^{data, check}, check};
  endfunction

  // Decode one stored word {check byte, data}; returns the word to be written
  function automatic logic [71:0] secded_decode(logic [71:0] stored, output int status);
    /* verilator no_inline_task */
    logic [63:0] data;
    logic [7:0]  check;
    logic [6:0]  syndrome;
    logic        parity;
    int          position;
    data     = stored[63:0];
    check    = stored[71:64];
    syndrome = check[6:0] ^ hamming_bits(data);
    parity   = ^stored;
    status   = WORD_OK;

    if (syndrome == 0 && parity == 0)
      return stored;

    if (syndrome == 0 && parity == 1) begin
      status   = WORD_CORRECTED;
      check[7] = ~check[7];
      return {check, data};
    end

    if (parity == 0 || syndrome > 71) begin
      status = WORD_UNCORRECTABLE;
      return stored;
    end

    status = WORD_CORRECTED;
    if ((syndrome & (syndrome - 7'd1)) == 0) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 7; i++)
        if (syndrome == (7'd1 << i))
          check[i] = ~check[i];
    end
    else begin
      position         = data_index(int'(syndrome));
      data[position]   = ~data[position];
    end
    return {check, data};
  endfunction

  // Line write for a line whose stored codeword is read with flips inverted
  function automatic write_t predict_write(line_t line, logic [575:0] flips);
    /* verilator no_inline_task */
    write_t      result;
    logic [71:0] stored;
    logic [71:0] written;
    int          status;
    result.addr          = line.addr;
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      stored  = {secded_encode(line.data[64*k +: 64]), line.data[64*k +: 64]} ^ flips[72*k +: 72];
      written = secded_decode(stored, status);
      result.data[64*k +: 64] = written[63:0];
      result.check[8*k +: 8]  = written[71:64];
      if (status == WORD_CORRECTED)
        result.corrected = 1'b1;
      if (status == WORD_UNCORRECTABLE)
        result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Session model
  // ==========================================================================

  // One session runs from a rise of link_up to the next. Lines are numbered from
  // 0 in it, and every line is written once, in sequence order, until the
  // session ends or a line with an uncorrectable stored header is reached.
  class mra_ref_model;

    int          session;
    line_t       lines [$];
    logic [575:0] flips [$];
    int          header_flips [$];
    longint      complete_ps [$];
    int          next_write;
    int          complete_prefix;
    int          last_ack;

    // Expected counters over the whole run
    int          corrected_lines;
    int          uncorrectable_lines;
    int          header_single_lines;
    int          header_errors;

    function new();
      session = 0;
      start_session();
    endfunction


    function void start_session();
      if (blocked())
        header_errors++;
      session++;
      lines.delete();
      flips.delete();
      header_flips.delete();
      complete_ps.delete();
      next_write      = 0;
      complete_prefix = 0;
      last_ack        = -1;
    endfunction

    // The next line to write has an uncorrectable stored header
    function bit blocked();
      return next_write < lines.size() && header_flips[next_write] >= 2;
    endfunction

    function int size();
      return lines.size();
    endfunction

    // Lines are added in sequence order as the hub first sends them
    function void add_line(int seq, line_t line, logic [575:0] flip, int header_flip_count);
      if (seq != lines.size())
        return;
      lines.push_back(line);
      flips.push_back(flip);
      header_flips.push_back(header_flip_count);
      complete_ps.push_back(-1);
    endfunction

    function int barrier_of(int seq);
      /* verilator unroll_disable */
      for (int s = seq; s < lines.size(); s++)
        if (lines[s].barrier)
          return s;
      return -1;
    endfunction

    function int first_of_epoch(int barrier);
      int s;
      s = barrier;
      while (s > 0 && !lines[s - 1].barrier)
        s--;
      return s;
    endfunction

    // Next write expected, or an explanation why none is
    function string expect_write(output write_t expected, output int seq);
      seq = next_write;
      if (seq >= lines.size())
        return $sformatf("no line with sequence %0d was sent in this session", seq);
      if (blocked())
        return $sformatf("sequence %0d has an uncorrectable stored header and must not be written", seq);
      expected = predict_write(lines[seq], flips[seq]);
      return "";
    endfunction

    function void accept_write(write_t expected);
      if (expected.corrected)
        corrected_lines++;
      if (expected.uncorrectable)
        uncorrectable_lines++;
      if (header_flips[next_write] == 1 && !expected.corrected)
        header_single_lines++;
      next_write++;
    endfunction

    // Completion of a written line; returns the barriers whose epochs became done
    function void complete(int seq, longint time_ps, ref int done_barriers [$]);
      complete_ps[seq] = time_ps;
      while (complete_prefix < next_write && complete_ps[complete_prefix] >= 0) begin
        if (lines[complete_prefix].barrier)
          done_barriers.push_back(complete_prefix);
        complete_prefix++;
      end
    endfunction

    // An acknowledge is legal when it advances, names a barrier of this session,
    // carries its epoch, and every line up to it completed before launch_ps
    function string check_ack(int seq, logic [15:0] epoch, longint launch_ps);
      if (seq <= last_ack)
        return $sformatf("acknowledge %0d does not advance beyond %0d", seq, last_ack);
      if (seq >= lines.size())
        return $sformatf("acknowledge %0d names a sequence never sent in this session (%0d sent)", seq,
                         lines.size());
      if (!lines[seq].barrier)
        return $sformatf("acknowledge %0d names a line that is not a barrier", seq);
      if (lines[seq].epoch != epoch)
        return $sformatf("acknowledge %0d carries epoch 0x%04h, expected 0x%04h", seq, epoch, lines[seq].epoch);
      /* verilator unroll_disable */
      for (int s = 0; s <= seq; s++)
        if (s >= next_write || complete_ps[s] < 0 || complete_ps[s] >= launch_ps)
          return $sformatf("acknowledge %0d before line %0d completed", seq, s);
      last_ack = seq;
      return "";
    endfunction

  endclass

endpackage
