// ----------------------------------------------------------------------------
// mra_bench_pkg.sv : common state and scoreboard of the mra testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package mra_bench_pkg;

  // Times in this package are in picoseconds
  timeunit      1ps;
  timeprecision 1ps;

  import mra_pkg::*;
  import mra_ref::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64*, so that a seed gives the same run in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random32();
    logic [63:0] value;
    value = random64();
    return value[63:32];
  endfunction

  // Uniform in lo..hi
  function automatic int random_range(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(random32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      value[64*i +: 64] = random64();
    return value;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors;
  string test_name;

  function automatic string stamp();
    return $sformatf("%0.3f ns", $realtime / 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at %s: %s", stamp(), message);
  endfunction

  function automatic void note(string message);
    $display("bench: %s: %s", stamp(), message);
  endfunction

  // ==========================================================================
  // Clocks and cycle arithmetic
  // ==========================================================================

  longint fab_t0_ps;
  longint fab_period_ps;
  longint rx_t0_ps;
  longint rx_period_ps;

  function automatic longint now_ps();
    return longint'($realtime);
  endfunction

  function automatic longint floor_div(longint a, longint b);
    if (a >= 0)
      return a / b;
    return -((-a + b - 1) / b);
  endfunction

  // Rising edges of a clock in the interval (from_ps, to_ps]
  function automatic int edges_in(longint t0, longint period, longint from_ps, longint to_ps);
    return int'(floor_div(to_ps - t0, period) - floor_div(from_ps - t0, period));
  endfunction

  longint reg_t0_ps;

  // First rising edge of a clock after t_ps
  function automatic longint edge_after(longint t0, longint period, longint t_ps);
    return t0 + (floor_div(t_ps - t0, period) + 1) * period;
  endfunction

  // ==========================================================================
  // Counted events seen at the ports
  // ==========================================================================

  // Sampling edge of every event of a kind that the bench times, so that a
  // count across a counter clear can be bracketed
  localparam int EVENT_COMPLETION = 0;   // completion with no outstanding tag
  localparam int EVENT_FRAMING    = 1;   // stray data flit
  localparam int EVENT_WRITE      = 2;   // line write launch
  localparam int EVENT_EPOCH      = 3;   // completion that finished an epoch

  longint completion_event_ps [$];
  longint framing_event_ps [$];
  longint write_event_ps [$];
  longint epoch_event_ps [$];

  // An event may reach its counter up to this long before or after its port edge
  localparam longint PORT_SLACK_PS = 10000;

  // Snapshot age of the register map
  localparam longint SNAPSHOT_AGE_PS = 100000;

  function automatic void record_event(int kind, longint t_ps);
    case (kind)
      EVENT_COMPLETION: completion_event_ps.push_back(t_ps);
      EVENT_FRAMING:    framing_event_ps.push_back(t_ps);
      EVENT_WRITE:      write_event_ps.push_back(t_ps);
      default:          epoch_event_ps.push_back(t_ps);
    endcase
  endfunction

  // Events of a kind sampled in (after_ps, upto_ps]
  function automatic int events_in(int kind, longint after_ps, longint upto_ps);
    int count;
    count = 0;
    case (kind)
      EVENT_COMPLETION: foreach (completion_event_ps[i])
                          if (completion_event_ps[i] > after_ps && completion_event_ps[i] <= upto_ps) count++;
      EVENT_FRAMING:    foreach (framing_event_ps[i])
                          if (framing_event_ps[i] > after_ps && framing_event_ps[i] <= upto_ps) count++;
      EVENT_WRITE:      foreach (write_event_ps[i])
                          if (write_event_ps[i] > after_ps && write_event_ps[i] <= upto_ps) count++;
      default:          foreach (epoch_event_ps[i])
                          if (epoch_event_ps[i] > after_ps && epoch_event_ps[i] <= upto_ps) count++;
    endcase
    return count;
  endfunction

  function automatic void forget_events(longint before_ps);
    while (completion_event_ps.size() > 0 && completion_event_ps[0] < before_ps)
      void'(completion_event_ps.pop_front());
    while (framing_event_ps.size() > 0 && framing_event_ps[0] < before_ps)
      void'(framing_event_ps.pop_front());
    while (write_event_ps.size() > 0 && write_event_ps[0] < before_ps)
      void'(write_event_ps.pop_front());
    while (epoch_event_ps.size() > 0 && epoch_event_ps[0] < before_ps)
      void'(epoch_event_ps.pop_front());
  endfunction

  // Count a read at read_ps may show for a counter cleared at an edge in
  // (clear_min_ps, clear_max_ps], with the snapshot taken after the clear
  function automatic int cleared_low(int kind, longint clear_max_ps, longint read_ps);
    return events_in(kind, clear_max_ps + PORT_SLACK_PS, read_ps - SNAPSHOT_AGE_PS - PORT_SLACK_PS);
  endfunction

  function automatic int cleared_high(int kind, longint clear_min_ps, longint read_ps);
    return events_in(kind, clear_min_ps - PORT_SLACK_PS, read_ps + PORT_SLACK_PS);
  endfunction

  // ==========================================================================
  // Lines the hub has to deliver
  // ==========================================================================

  typedef struct {
    line_t        line;
    int           corrupt;
    int           frame_cut;
    int           forge_copy;
    int           forge_pair;
    int           gap_before;
    int           group;
    logic [575:0] data_flips;
    logic [63:0]  header_flip_mask;
    bit           faults_used;
  } hub_line_t;

  localparam int CORRUPT_NONE    = 0;
  localparam int CORRUPT_DATA    = 1;
  localparam int CORRUPT_CRC     = 2;
  localparam int CORRUPT_ADDRESS = 3;

  // Header flit grouping of a first send
  localparam int GROUP_ANY       = 0;
  localparam int GROUP_WITH_NEXT = 1;   // header 0, the next line header 1

  hub_line_t    lines [$];
  int           acked_lines;
  logic [15:0]  next_epoch;
  logic [39:0]  recent_addresses [$];

  function automatic logic [39:0] pick_address(int reuse_percent);
    logic [63:0] value;
    if (recent_addresses.size() > 0 && chance(reuse_percent))
      return recent_addresses[random_range(0, recent_addresses.size() - 1)];
    value = random64();
    recent_addresses.push_back(value[39:0]);
    if (recent_addresses.size() > 12)
      void'(recent_addresses.pop_front());
    return value[39:0];
  endfunction

  // One epoch of size lines, barrier on the last; returns the index of its first line
  function automatic int add_epoch(int size, int reuse_percent);
    hub_line_t entry;
    int        first;
    first = lines.size();
    /* verilator unroll_disable */
    for (int i = 0; i < size; i++) begin
      entry                  = '{default: '0};
      entry.line.addr        = pick_address(reuse_percent);
      entry.line.data        = random512();
      entry.line.epoch       = next_epoch;
      entry.line.barrier     = (i == size - 1);
      lines.push_back(entry);
    end
    next_epoch++;
    return first;
  endfunction

  function automatic bit all_acked();
    return acked_lines >= lines.size();
  endfunction

  // Completion orders of the fabric model
  localparam int ORDER_EXACT   = 0;
  localparam int ORDER_RANDOM  = 1;
  localparam int ORDER_REVERSE = 2;
  localparam int ORDER_INORDER = 3;

  // ==========================================================================
  // Knobs set by the test
  // ==========================================================================

  bit frozen;
  int pair_percent    = 50;
  int gap_percent     = 10;
  int resend_timeout  = 800;
  int stop_max        = 12;
  int credit_limit    = 128;
  bit apply_enabled   = 1;

  // ==========================================================================
  // Session as the hub sees it
  // ==========================================================================

  bit     session_up;
  int     session_count;
  int     session_base;
  longint intact_ps [$];
  int     link_falls;

  // Edge that accepted the last CTRL write with link_enable 0
  longint link_disable_ps = -1;

  // Expected rx_clk counters; exact while no session ended with flits in flight
  int     expect_crc_errors;
  int     expect_framing_errors;
  int     expect_dropped_lines;
  int     expect_crc_ambiguous;
  bit     rx_counts_exact = 1;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  mra_ref_model model = new();

  // Write port state, kept by the fabric model
  bit          tag_busy    [128];
  int          tag_seq     [128];
  int          tag_session [128];
  logic [39:0] tag_addr    [128];
  int          outstanding;
  longint      credits_seen;
  longint      writes_seen;
  int          writes_since_fab_reset;
  int          epochs_since_fab_reset;
  int          epochs_acked_since_fab_reset;
  int          expect_completion_errors;
  bit          fab_counts_exact = 1;
  longint      last_progress_ps;

  // Events that fell within the window of the last counter clear
  int          completion_slack = 0;
  int          framing_slack    = 0;
  int          writes_slack     = 0;
  int          epochs_slack     = 0;

  // Figures
  int          barrier_worst = -1;
  int          barrier_samples;
  int          ack_worst     = -1;
  int          ack_samples;
  longint      barrier_pending_ps [int];
  longint      done_ps [int];
  longint      write_launch_ps [$];
  int          flip_owner [128];

  function automatic void fab_reset_seen();
    /* verilator unroll_disable */
    for (int t = 0; t < 128; t++)
      tag_busy[t] = 0;
    outstanding            = 0;
    credits_seen           = 0;
    writes_seen            = 0;
    writes_since_fab_reset = 0;
    epochs_since_fab_reset = 0;
    epochs_acked_since_fab_reset = 0;
    expect_completion_errors = 0;
    completion_slack       = 0;
    writes_slack           = 0;
    epochs_slack           = 0;
    model.corrected_lines     = 0;
    model.uncorrectable_lines = 0;
    model.header_single_lines = 0;
    model.header_errors       = 0;
    fab_counts_exact       = 1;
  endfunction

  // Counters of the rx_clk domain restart from zero
  int restarts_expected;
  int restarts_slack;
  bit restarts_exact = 1;

  function automatic void rx_reset_seen();
    expect_crc_errors     = 0;
    expect_framing_errors = 0;
    expect_dropped_lines  = 0;
    expect_crc_ambiguous  = 0;
    framing_slack         = 0;
    rx_counts_exact       = 1;
    restarts_expected     = 0;
    restarts_slack        = 1;
  endfunction

  // Expected counts restart at a counter clear whose edge lies in
  // (clear_min_ps, clear_max_ps]. Events of the timed kinds in that window
  // may fall either side, and the test keeps every other kind away from it.
  function automatic void counters_cleared(longint clear_min_ps, longint clear_max_ps);
    longint from_ps;
    longint to_ps;
    from_ps = clear_min_ps - PORT_SLACK_PS;
    to_ps   = clear_max_ps + PORT_SLACK_PS;
    expect_completion_errors     = events_in(EVENT_COMPLETION, from_ps, now_ps());
    completion_slack             = events_in(EVENT_COMPLETION, from_ps, to_ps);
    expect_framing_errors        = events_in(EVENT_FRAMING, from_ps, now_ps());
    framing_slack                = events_in(EVENT_FRAMING, from_ps, to_ps);
    writes_since_fab_reset       = events_in(EVENT_WRITE, from_ps, now_ps());
    writes_slack                 = events_in(EVENT_WRITE, from_ps, to_ps);
    epochs_since_fab_reset       = events_in(EVENT_EPOCH, from_ps, now_ps());
    epochs_acked_since_fab_reset = epochs_since_fab_reset;
    epochs_slack                 = events_in(EVENT_EPOCH, from_ps, to_ps);
    fab_counts_exact             = 1;
    expect_crc_errors            = 0;
    expect_dropped_lines         = 0;
    expect_crc_ambiguous         = 0;
    rx_counts_exact              = 1;
    restarts_expected            = 0;
    restarts_slack               = 0;
    restarts_exact               = 1;
    model.corrected_lines        = 0;
    model.uncorrectable_lines    = 0;
    model.header_single_lines    = 0;
    model.header_errors          = 0;
  endfunction

  function automatic void session_start();
    if (outstanding != 0)
      fail($sformatf("link_up rose with %0d line writes still outstanding", outstanding));
    model.start_session();
    intact_ps.delete();
    barrier_pending_ps.delete();
    done_ps.delete();
    write_launch_ps.delete();
    /* verilator unroll_disable */
    for (int s = 0; s < 128; s++) begin
      mra_fault_pkg::read_flip[s] = '0;
      flip_owner[s]               = -1;
    end
    session_count++;
    session_base     = acked_lines;
    session_up       = 1;
    last_progress_ps = now_ps();
  endfunction

  // Number of epochs issued and not yet complete
  function automatic int open_epochs();
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int s = model.complete_prefix; s < model.next_write; s++)
      if (model.lines[s].barrier)
        count++;
    if (model.next_write > model.complete_prefix && !model.lines[model.next_write - 1].barrier)
      count++;
    return count;
  endfunction

  // Sampling edge of the barrier line's last data flit
  function automatic void barrier_flit_seen(int barrier, longint sample_ps);
    int first;
    bit qualifies;
    first     = model.first_of_epoch(barrier);
    qualifies = apply_enabled && model.next_write == first && !model.blocked();
    /* verilator unroll_disable */
    for (int s = first; s <= barrier; s++)
      if (s >= intact_ps.size() || intact_ps[s] < 0 || model.header_flips[s] != 0)
        qualifies = 0;
    if (credits_seen - writes_seen <= 0 || outstanding >= TAGS || open_epochs() >= TAGS - 1)
      qualifies = 0;
    /* verilator unroll_disable */
    for (int t = 0; t < 128; t++)
      if (tag_busy[t] && tag_addr[t] == model.lines[first].addr)
        qualifies = 0;
    if (qualifies)
      barrier_pending_ps[first] = sample_ps;
  endfunction

  // Line write sampled at the port
  function automatic void write_seen(logic [39:0] addr, logic [511:0] data, logic [63:0] check,
                                     logic [6:0] tag, longint launch_ps);
    write_t expected;
    string  message;
    int     seq;
    int     barrier;
    int     latency;

    writes_since_fab_reset++;
    record_event(EVENT_WRITE, launch_ps);
    last_progress_ps = now_ps();
    message = model.expect_write(expected, seq);
    tag_seq[tag]     = seq;
    tag_session[tag] = model.session;
    while (write_launch_ps.size() <= seq)
      write_launch_ps.push_back(-1);
    write_launch_ps[seq] = launch_ps;
    if (message != "") begin
      fail($sformatf("unexpected line write tag %0d address 0x%010h: %s", tag, addr, message));
      tag_seq[tag] = -1;
      return;
    end

    if (addr !== expected.addr)
      fail($sformatf("write of sequence %0d to address 0x%010h, expected 0x%010h", seq, addr, expected.addr));
    if (data !== expected.data)
      fail($sformatf("write of sequence %0d: data differs from the model (first differing word %0d)", seq,
                     first_difference(data, expected.data)));
    if (check !== expected.check)
      fail($sformatf("write of sequence %0d: check bytes 0x%016h, expected 0x%016h", seq, check,
                     expected.check));

    barrier = model.barrier_of(seq);
    if (barrier < 0 || barrier >= intact_ps.size() || intact_ps[barrier] < 0 || intact_ps[barrier] >= launch_ps)
      fail($sformatf("sequence %0d issued before its epoch's barrier arrived intact", seq));

    if (barrier_pending_ps.exists(seq)) begin
      latency = edges_in(fab_t0_ps, fab_period_ps, barrier_pending_ps[seq], launch_ps);
      barrier_samples++;
      if (latency > barrier_worst)
        barrier_worst = latency;
      barrier_pending_ps.delete(seq);
    end

    if (flip_owner[seq % 128] == seq) begin
      mra_fault_pkg::read_flip[seq % 128] = '0;
      flip_owner[seq % 128]               = -1;
    end

    model.accept_write(expected);
  endfunction

  function automatic int first_difference(logic [511:0] a, logic [511:0] b);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++)
      if (a[64*k +: 64] !== b[64*k +: 64])
        return k;
    return -1;
  endfunction

  // Completion sampled at the port, for a tag the fabric model found outstanding
  function automatic void completion_seen(int tag, longint sample_ps);
    int done [$];
    int seq;
    seq = tag_seq[tag];
    last_progress_ps = now_ps();
    if (seq < 0 || tag_session[tag] != model.session)
      return;
    model.complete(seq, sample_ps, done);
    foreach (done[i]) begin
      done_ps[done[i]] = sample_ps;
      epochs_since_fab_reset++;
      record_event(EVENT_EPOCH, sample_ps);
    end
  endfunction

  // Acknowledge sampled at the port; launch_ps is the rx_clk edge that launched it
  function automatic void ack_seen(int seq, logic [15:0] epoch, longint launch_ps);
    string message;
    int    latency;
    int    finished [$];
    int    previous;
    previous = model.last_ack;
    message  = model.check_ack(seq, epoch, launch_ps);
    last_progress_ps = now_ps();
    if (message != "") begin
      fail(message);
      return;
    end
    /* verilator unroll_disable */
    for (int s = previous + 1; s <= seq; s++)
      if (model.lines[s].barrier)
        epochs_acked_since_fab_reset++;
    foreach (done_ps[barrier])
      if (barrier <= seq)
        finished.push_back(barrier);
    foreach (finished[i]) begin
      latency = edges_in(rx_t0_ps, rx_period_ps, done_ps[finished[i]], launch_ps);
      ack_samples++;
      if (latency > ack_worst)
        ack_worst = latency;
      done_ps.delete(finished[i]);
    end
  endfunction

  // Epochs that finished long ago and were never acknowledged
  function automatic void check_ack_overdue();
    int late [$];
    foreach (done_ps[barrier])
      if (session_up && now_ps() - done_ps[barrier] > 40 * rx_period_ps)
        late.push_back(barrier);
    foreach (late[i]) begin
      fail($sformatf("epoch ending at sequence %0d completed at %0d ps and was not acknowledged",
                     late[i], done_ps[late[i]]));
      done_ps.delete(late[i]);
    end
  endfunction

endpackage
