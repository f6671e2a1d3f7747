// ----------------------------------------------------------------------------
// mra_hub.sv : I/O hub model driving the mirror link
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mra_hub
  import mra_pkg::*;
  import mra_ref::*;
  import mra_bench_pkg::*;
(
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  output logic [255:0] link_flit,
  output logic         link_flit_valid,
  output logic         link_flit_head,
  input  logic         link_up,
  input  logic [1:0]   link_credit,
  input  logic         link_ack_valid,
  input  logic [31:0]  link_ack_seq,
  input  logic [15:0]  link_ack_epoch
);

  typedef struct {
    logic [255:0] flit;
    bit           head;
    int           seq;
    bit           intact;
    bit           header_of_new;
  } flit_t;

  // ==========================================================================
  // State
  // ==========================================================================

  flit_t       queue [$];
  flit_t       probe_queue [$];
  flit_t       current;
  bit          current_valid;

  longint      limit;
  int          next_seq;
  int          resend_seq;
  bit          resending;
  bit          stopping;
  int          stop_left;
  int          quiet_cycles;
  int          gap_left;
  bit          cut_pending;
  bit          scheduled [$];
  int          received_prefix;
  longint      header_ps [$];
  longint      last_edge_ps;
  int          rx_cycle;
  int          up_cycles;
  logic [31:0] ack_seq_held;
  logic [15:0] ack_epoch_held;
  logic [4:0]  reset_history;
  bit          link_up_before;
  int          down_cycles;
  int          last_down_cycles;   // cycles at 0 before the latest rise of link_up
  logic [511:0] idle_pattern;

  // Test requests
  bit          probe_request;
  int          stray_data_request;
  int          absent_header_request;
  bit          hold_new;
  bit          credit_check = 1;
  int          credit_stalls;
  bit          trace_stalls = $test$plusargs("trace_stalls");
  int          single_groups;
  int          late_probe;
  int          late_probe_left;
  int          ack_pulses;

  // Stray data flits at set sampling edges or at random between groups
  longint      stray_ps [$];
  int          stray_percent = 0;

  // Header flits of two lines that each cut the two lines before them, then
  // stray data flits
  int          cut_headers   = 0;
  int          cut_strays    = 0;
  bit          cut_started   = 0;
  logic [255:0] cut_flit;

  // Lines sent in a set order, one line a header flit: line indices with the
  // idle cycles before each. The run must be the next lines not yet sent.
  int          order_lines [$];
  int          order_gaps [$];
  bit          order_started;

  initial begin
    link_flit       = '0;
    link_flit_valid = 1'b0;
    link_flit_head  = 1'b0;
    current_valid   = 0;
    reset_history   = '0;
  end

  // ==========================================================================
  // Flit building
  // ==========================================================================

  function automatic flit_t make_flit(logic [255:0] flit, bit head, int seq, bit intact, bit header_of_new);
    flit_t result;
    result.flit          = flit;
    result.head          = head;
    result.seq           = seq;
    result.intact        = intact;
    result.header_of_new = header_of_new;
    return result;
  endfunction

  function automatic line_t forged(line_t line);
    line_t copy;
    copy      = line;
    copy.data = random512();
    return copy;
  endfunction

  // Register the first copy of a line in this session with the model
  function automatic void first_send(int seq, int index);
    hub_line_t    entry;
    logic [575:0] flips;
    logic [63:0]  header_mask;
    int           header_count;
    entry        = lines[index];
    flips        = '0;
    header_mask  = '0;
    if (!entry.faults_used) begin
      flips       = entry.data_flips;
      header_mask = entry.header_flip_mask;
    end
    header_count = $countones(header_mask);
    model.add_line(seq, entry.line, flips, header_count);
    while (intact_ps.size() <= seq)
      intact_ps.push_back(-1);
    while (header_ps.size() <= seq)
      header_ps.push_back(-1);
    mra_fault_pkg::read_flip[seq % 128] = {header_mask, flips};
    flip_owner[seq % 128]               = seq;
    if (flips != 0 || header_mask != 0)
      lines[index].faults_used = 1;
  endfunction

  // Expected counters for one copy of a line
  function automatic void count_copy(int seq, bit damaged);
    if (!session_up)
      return;
    while (scheduled.size() <= seq)
      scheduled.push_back(0);
    if (scheduled[seq])
      expect_dropped_lines++;
    else if (damaged)
      expect_crc_errors++;
    else
      scheduled[seq] = 1;
  endfunction

  // Header and data flits of one or two lines starting at seq
  function automatic void push_lines(int seq, int count, bit first);
    logic [127:0] header [2];
    logic [511:0] data [2];
    bit           damaged [2];
    hub_line_t    entry;
    line_t        copy;
    int           bit_index;
    int           data_bit;
    int           cut_line;
    int           cut_kind;
    int           pair_copy;
    int           forge_copy;

    cut_line   = -1;
    cut_kind   = 0;
    pair_copy  = 0;
    forge_copy = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      entry      = lines[session_base + seq + i];
      header[i]  = line_header(seq + i, entry.line);
      data[i]    = entry.line.data;
      damaged[i] = 0;
      if (first && session_up) begin
        bit_index = random_range(0, 31);
        data_bit  = random_range(0, 511);
        case (entry.corrupt)
          CORRUPT_DATA:    data[i][data_bit] ^= 1'b1;
          CORRUPT_CRC:     header[i][96 + bit_index] ^= 1'b1;
          CORRUPT_ADDRESS: header[i][32 + bit_index] ^= 1'b1;
          default: ;
        endcase
        damaged[i] = entry.corrupt != CORRUPT_NONE || entry.frame_cut;
        if (entry.frame_cut) begin
          cut_line = i;
          cut_kind = entry.frame_cut;
        end
        pair_copy  = entry.forge_pair;
        forge_copy = entry.forge_copy;
        lines[session_base + seq + i].corrupt    = CORRUPT_NONE;
        lines[session_base + seq + i].frame_cut  = 0;
        lines[session_base + seq + i].forge_pair = 0;
        lines[session_base + seq + i].forge_copy = 0;
      end
      count_copy(seq + i, damaged[i]);
    end

    // Header 1 names the same slot as header 0
    if (pair_copy != 0) begin
      copy      = forged(lines[session_base + seq].line);
      header[1] = line_header(seq, copy);
      data[1]   = copy.data;
      if (pair_copy == 2)
        header[1][100] ^= 1'b1;
      if (session_up) begin
        expect_dropped_lines++;
        if (pair_copy == 2)
          expect_crc_ambiguous++;
      end
      count = 2;
    end

    queue.push_back(make_flit({(count == 2) ? header[1] : 128'h0, header[0]}, 1, seq, 0, first));

    // Both data flits of a one-line header flit lost
    if (cut_line == 0 && cut_kind == 2 && count == 1) begin
      cut_pending = 1;
      if (session_up)
        expect_framing_errors++;
      return;
    end
    queue.push_back(make_flit(data[0][255:0], 0, -1, 0, 0));
    if (cut_line == 0) begin
      cut_pending = 1;
      if (session_up)
        expect_framing_errors++;
      return;
    end
    queue.push_back(make_flit(data[0][511:256], 0, seq, !damaged[0] && session_up, 0));
    if (count == 2) begin
      queue.push_back(make_flit(data[1][255:0], 0, -1, 0, 0));
      if (cut_line == 1) begin
        cut_pending = 1;
        if (session_up)
          expect_framing_errors++;
        return;
      end
      queue.push_back(make_flit(data[1][511:256], 0, (pair_copy != 0) ? -1 : seq + 1,
                                (pair_copy == 0) && !damaged[1] && session_up, 0));
    end

    // A copy of a held line with a different body
    if (forge_copy != 0) begin
      copy      = forged(lines[session_base + seq].line);
      header[0] = line_header(seq, copy);
      if (forge_copy == 2 && session_up)
        expect_crc_ambiguous++;
      if (forge_copy == 2)
        header[0][97] ^= 1'b1;
      queue.push_back(make_flit({128'h0, header[0]}, 1, -1, 0, 0));
      queue.push_back(make_flit(copy.data[255:0], 0, -1, 0, 0));
      queue.push_back(make_flit(copy.data[511:256], 0, -1, 0, 0));
      if (session_up)
        expect_dropped_lines++;
    end
  endfunction

  function automatic bit plain(int index);
    return lines[index].frame_cut == 0 && lines[index].forge_pair == 0 && lines[index].forge_copy == 0 &&
           lines[index].gap_before == 0 && lines[index].group == GROUP_ANY;
  endfunction

  // One line of the set order. The model takes lines in sequence order, so
  // the whole run is registered at its first line, which waits until every
  // line of the run lies below the credit limit.
  function automatic void build_ordered();
    int sorted [$];
    int seq;
    bit fits;
    if (!order_started) begin
      sorted = order_lines;
      sorted.sort();
      fits = order_gaps.size() == sorted.size();
      foreach (sorted[i])
        if (sorted[i] != session_base + next_seq + i || sorted[i] >= lines.size())
          fits = 0;
      if (!fits) begin
        fail($sformatf("set order of %0d lines is not the next lines from line %0d", sorted.size(),
                       session_base + next_seq));
        order_lines.delete();
        order_gaps.delete();
        return;
      end
      if (next_seq + sorted.size() - 1 >= limit) begin
        credit_stalls++;
        return;
      end
      /* verilator unroll_disable */
      for (int i = 0; i < sorted.size(); i++)
        if (session_up)
          first_send(next_seq + i, session_base + next_seq + i);
      next_seq     += sorted.size();
      order_started = 1;
    end
    if (order_gaps[0] > 0) begin
      gap_left      = order_gaps[0] - 1;
      order_gaps[0] = 0;
      return;
    end
    seq = order_lines.pop_front() - session_base;
    void'(order_gaps.pop_front());
    single_groups++;
    cut_pending = 0;
    push_lines(seq, 1, 1);
    quiet_cycles = 0;
    if (order_lines.size() == 0)
      order_started = 0;
  endfunction

  // Next group of flits, or nothing for an idle cycle
  function automatic void build();
    int  seq;
    int  index;
    int  count;
    logic [127:0] header;
    line_t probe;

    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (chance(gap_percent))
      return;

    // Framing cases requested by the test
    if (!cut_pending && stray_data_request > 0) begin
      stray_data_request--;
      queue.push_back(make_flit(random512(), 0, -1, 0, 0));
      if (session_up) begin
        expect_framing_errors++;
        record_event(EVENT_FRAMING, now_ps() + rx_period_ps);
      end
      return;
    end
    if (absent_header_request > 0) begin
      absent_header_request--;
      probe         = '{default: '0};
      probe.addr    = random64();
      probe.data    = random512();
      probe.barrier = 1;
      header        = line_header(0, probe);
      header[88]    = 1'b0;
      queue.push_back(make_flit({128'h0, header}, 1, -1, 0, 0));
      if (session_up)
        expect_framing_errors++;
      cut_pending = 0;
      return;
    end

    // Resend from the oldest unacknowledged line
    if (resending) begin
      seq = resend_seq;
      if (seq < next_seq) begin
        count = (seq + 1 < next_seq && chance(pair_percent)) ? 2 : 1;
        cut_pending = 0;
        push_lines(seq, count, 0);
        resend_seq += count;
        return;
      end
      resending = 0;
    end

    // Lines in the order that the test set
    if (order_lines.size() > 0) begin
      build_ordered();
      return;
    end

    // New lines within the credit limit
    seq   = next_seq;
    index = session_base + seq;
    if (hold_new || index >= lines.size())
      return;
    if (seq >= limit) begin
      credit_stalls++;
      if (trace_stalls)
        note($sformatf("credit stall: limit %0d, next %0d, written %0d, received %0d", limit, next_seq,
                       model.next_write, received_prefix));
      return;
    end
    if (lines[index].gap_before > 0) begin
      gap_left                 = lines[index].gap_before - 1;
      lines[index].gap_before  = 0;
      return;
    end
    count = 1;
    if (lines[index].group == GROUP_WITH_NEXT && index + 1 < lines.size()) begin
      if (seq + 1 >= limit) begin
        credit_stalls++;
        return;
      end
      count = 2;
    end
    else if (plain(index) && index + 1 < lines.size() && plain(index + 1) && seq + 1 < limit &&
             chance(pair_percent))
      count = 2;
    if (count == 1)
      single_groups++;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++)
      if (session_up)
        first_send(seq + i, index + i);
    cut_pending = 0;
    push_lines(seq, count, 1);
    next_seq += count;
    quiet_cycles = 0;
  endfunction

  // Probe line sent while link_up is 0: it must be dropped
  function automatic void push_probe();
    line_t probe;
    probe         = '{default: '0};
    probe.addr    = random64();
    probe.data    = random512();
    probe.barrier = 1;
    probe_queue.delete();
    probe_queue.push_back(make_flit({128'h0, line_header(0, probe)}, 1, -1, 0, 0));
    probe_queue.push_back(make_flit(probe.data[255:0], 0, -1, 0, 0));
    probe_queue.push_back(make_flit(probe.data[511:256], 0, -1, 0, 0));
  endfunction

  // No data flit is due and none of the hub's own flits is waiting
  function automatic bit between_groups();
    return session_up && link_up === 1'b1 && !stopping && queue.size() == 0 && !cut_pending && !resending;
  endfunction

  // Data flit that no header asked for, sampled at the next edge
  function automatic flit_t stray_flit(longint t);
    expect_framing_errors++;
    record_event(EVENT_FRAMING, t + rx_period_ps);
    return make_flit(random512(), 0, -1, 0, 0);
  endfunction

  // Each header flit ends the two lines of the one before as CRC failures,
  // the last one's lines fail their CRC, and stray data flits follow
  function automatic flit_t cut_flit_next(longint t);
    line_t line [2];
    if (cut_headers == 0) begin
      cut_strays--;
      return stray_flit(t);
    end
    if (!cut_started) begin
      foreach (line[i]) begin
        line[i]         = '{default: '0};
        line[i].addr    = random64();
        line[i].data    = random512();
        line[i].epoch   = next_epoch;
      end
      cut_flit    = {line_header(next_seq + 1, line[1]), line_header(next_seq, line[0])};
      cut_started = 1;
    end
    else begin
      expect_framing_errors++;
      expect_crc_errors += 2;
      record_event(EVENT_FRAMING, t + rx_period_ps);
    end
    cut_headers--;
    if (cut_headers == 0) begin
      /* verilator unroll_disable */
      repeat (4) queue.push_back(make_flit(random512(), 0, -1, 0, 0));
      expect_crc_errors += 2;
      cut_started = 0;
    end
    return make_flit(cut_flit, 1, -1, 0, 0);
  endfunction

  // ==========================================================================
  // Every rx_clk edge
  // ==========================================================================

  // The models stand still while the test freezes the block in test mode
  always @(posedge rx_clk) if (!frozen) begin
    longint t;
    flit_t  next;
    bit     drive;
    t = now_ps();
    rx_cycle++;
    reset_history = {reset_history[3:0], !rx_rst_n};

    // Outputs in reset and in the first cycle after it ends, the third edge after the release
    if (reset_history[4:1] != 0) begin
      if (link_up || link_credit != 0 || link_ack_valid || link_ack_seq != 0 || link_ack_epoch != 0)
        fail("link outputs not 0 while rx_rst_n is asserted or in the first cycle after the reset ends");
    end

    // Flit presented in the cycle that ends here
    if (current_valid && current.header_of_new && current.seq >= 0 && current.seq < header_ps.size())
      header_ps[current.seq] = t;
    if (current_valid && current.seq >= 0 && current.intact && link_up && session_up &&
        current.seq < intact_ps.size() && intact_ps[current.seq] < 0) begin
      intact_ps[current.seq] = t;
      while (received_prefix < intact_ps.size() && intact_ps[received_prefix] >= 0)
        received_prefix++;
      if (model.lines[current.seq].barrier)
        barrier_flit_seen(current.seq, t);
    end

    // Acknowledge, judged only once reset has acted on the outputs
    if (reset_history[0]) begin
      ack_seq_held   = '0;
      ack_epoch_held = '0;
    end
    else if (link_ack_valid) begin
      if (!session_up || link_up !== 1'b1)
        fail($sformatf("acknowledge of sequence %0d while link_up is 0", link_ack_seq));
      else begin
        int earlier;
        earlier = errors;
        ack_pulses++;
        ack_seen(int'(link_ack_seq), link_ack_epoch, last_edge_ps);
        if (errors == earlier && session_base + int'(link_ack_seq) + 1 > acked_lines)
          acked_lines = session_base + int'(link_ack_seq) + 1;
        quiet_cycles = 0;
      end
      ack_seq_held   = link_ack_seq;
      ack_epoch_held = link_ack_epoch;
    end
    else if (link_ack_seq !== ack_seq_held || link_ack_epoch !== ack_epoch_held) begin
      // Without link_ack_valid the held values may only return to 0, and only while link_up is 0
      if (reset_history == 0 && (link_up !== 1'b0 || link_ack_seq !== 0 || link_ack_epoch !== 0))
        fail($sformatf("link_ack_seq or link_ack_epoch changed to %0d, 0x%04h without link_ack_valid, link_up %b",
                       link_ack_seq, link_ack_epoch, link_up));
      ack_seq_held   = link_ack_seq;
      ack_epoch_held = link_ack_epoch;
    end
    if (reset_history != 0) begin
      ack_seq_held   = '0;
      ack_epoch_held = '0;
    end

    // A restart that the fab_clk side requests clears the acknowledge at the
    // edge at which link_up falls. One that link_enable starts clears it an
    // edge later, so a fall within 2 us of such a write is checked in the
    // second cycle with link_up 0 instead of the first.
    if (reset_history == 0 && link_up === 1'b0 && (link_ack_seq !== 0 || link_ack_epoch !== 0)) begin
      if (link_up_before && (link_disable_ps < 0 || t - link_disable_ps > 2000000))
        fail($sformatf("link_ack_seq %0d, link_ack_epoch 0x%04h in the first cycle with link_up 0, expected 0",
                       link_ack_seq, link_ack_epoch));
      else if (!link_up_before && down_cycles == 1)
        fail($sformatf("link_ack_seq %0d, link_ack_epoch 0x%04h in the second cycle with link_up 0, expected 0",
                       link_ack_seq, link_ack_epoch));
    end

    // link_up stays 0 for at least 32 cycles
    if (reset_history == 0 && link_up === 1'b1 && !link_up_before && down_cycles < 32)
      fail($sformatf("link_up rose after %0d rx_clk cycles at 0, expected at least 32", down_cycles));
    if (link_up === 1'b1 && !link_up_before)
      last_down_cycles = down_cycles;
    down_cycles = (link_up === 1'b1) ? 0 : down_cycles + 1;

    // Session start and end
    if (session_up && !link_up) begin
      session_up = 0;
      stopping   = 1;
      stop_left  = random_range(0, stop_max);
      link_falls++;
      late_probe_left = late_probe;
      if (writes_since_fab_reset > 0)
        fab_counts_exact = 0;
      if (queue.size() > 0 || current_valid)
        rx_counts_exact = 0;
    end
    else if (!session_up && !stopping && link_up) begin
      session_start();
      limit           = 0;
      next_seq        = 0;
      resending       = 0;
      quiet_cycles    = 0;
      gap_left        = 0;
      cut_pending     = 0;
      received_prefix = 0;
      up_cycles       = 0;
      scheduled.delete();
      header_ps.delete();
      queue.delete();
      order_lines.delete();
      order_gaps.delete();
      order_started = 0;
    end

    // Window credits
    if (link_credit != 0 && !reset_history[0]) begin
      if (!link_up && !link_up_before)
        fail($sformatf("link_credit = %0d while link_up is 0", link_credit));
      else
        limit += link_credit;
      if (credit_check && session_up && limit > received_prefix + credit_limit)
        fail($sformatf("credit limit %0d exceeds %0d lines received plus credit_limit %0d", limit,
                       received_prefix, credit_limit));
    end

    // Credits from the start of a session, and the resend time-out
    if (session_up) begin
      up_cycles++;
      if (up_cycles == 300 && limit == 0)
        fail("no window credit within 300 rx_clk cycles of link_up rising");
      if (acked_lines < session_base + next_seq) begin
        quiet_cycles++;
        if (quiet_cycles > resend_timeout) begin
          resending    = 1;
          resend_seq   = acked_lines - session_base;
          quiet_cycles = 0;
        end
      end
      else
        quiet_cycles = 0;
    end

    // Flit for the next cycle
    drive = 0;
    if (late_probe_left > 0) begin
      late_probe_left--;
      if (late_probe_left == 0)
        probe_request = 1;
    end
    if (probe_request) begin
      probe_request = 0;
      push_probe();
    end
    while (stray_ps.size() > 0 && stray_ps[0] < t + rx_period_ps) begin
      fail($sformatf("stray data flit for the edge at %0d ps could not be placed", stray_ps[0]));
      void'(stray_ps.pop_front());
    end
    if (probe_queue.size() > 0) begin
      next  = probe_queue.pop_front();
      drive = 1;
    end
    else if (between_groups() && stray_ps.size() > 0 && stray_ps[0] == t + rx_period_ps) begin
      void'(stray_ps.pop_front());
      next  = stray_flit(t);
      drive = 1;
    end
    else if (between_groups() && (cut_headers > 0 || cut_strays > 0)) begin
      next  = cut_flit_next(t);
      drive = 1;
    end
    else if (between_groups() && stray_percent > 0 && chance(stray_percent)) begin
      next  = stray_flit(t);
      drive = 1;
    end
    else if (session_up || stopping) begin
      if (queue.size() == 0)
        build();
      if (queue.size() > 0) begin
        next  = queue.pop_front();
        drive = 1;
      end
    end
    if (stopping) begin
      if (stop_left == 0) begin
        stopping = 0;
        queue.delete();
      end
      else
        stop_left--;
    end

    current_valid = drive;
    if (drive) begin
      current         = next;
      link_flit       <= #0.1 next.flit;
      link_flit_valid <= #0.1 1'b1;
      link_flit_head  <= #0.1 next.head;
    end
    else begin
      idle_pattern     = random512();
      link_flit       <= #0.1 idle_pattern[255:0];
      link_flit_valid <= #0.1 1'b0;
      link_flit_head  <= #0.1 idle_pattern[256];
    end
    last_edge_ps   = t;
    link_up_before = link_up;
  end

endmodule
