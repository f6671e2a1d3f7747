// ----------------------------------------------------------------------------
// mra_tb.sv : self-checking top-level testbench of mra
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mra_tb;

  import mra_pkg::*;
  import mra_ref::*;
  import mra_bench_pkg::*;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic                   fab_clk;
  logic                   rx_clk;
  logic                   reg_clk;
  logic                   scan_clk;
  logic                   fab_rst_n;
  logic                   rx_rst_n;
  logic                   reg_rst_n;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [255:0]           link_flit;
  logic                   link_flit_valid;
  logic                   link_flit_head;
  logic                   link_up;
  logic [1:0]             link_credit;
  logic                   link_ack_valid;
  logic [31:0]            link_ack_seq;
  logic [15:0]            link_ack_epoch;

  logic                   line_valid;
  logic [39:0]            line_addr;
  logic [511:0]           line_data;
  logic [63:0]            line_check;
  logic [6:0]             line_tag;
  logic                   line_credit;
  logic                   line_cpl_valid;
  logic [6:0]             line_cpl_tag;

  logic                   csr_req;
  logic                   csr_write;
  logic [11:0]            csr_addr;
  logic [31:0]            csr_wdata;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;

  mra dut (
    .fab_clk         (fab_clk),
    .rx_clk          (rx_clk),
    .reg_clk         (reg_clk),
    .scan_clk        (scan_clk),
    .fab_rst_n       (fab_rst_n),
    .rx_rst_n        (rx_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .link_flit       (link_flit),
    .link_flit_valid (link_flit_valid),
    .link_flit_head  (link_flit_head),
    .link_up         (link_up),
    .link_credit     (link_credit),
    .link_ack_valid  (link_ack_valid),
    .link_ack_seq    (link_ack_seq),
    .link_ack_epoch  (link_ack_epoch),
    .line_valid      (line_valid),
    .line_addr       (line_addr),
    .line_data       (line_data),
    .line_check      (line_check),
    .line_tag        (line_tag),
    .line_credit     (line_credit),
    .line_cpl_valid  (line_cpl_valid),
    .line_cpl_tag    (line_cpl_tag),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata)
  );

  mra_hub u_hub (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .link_flit       (link_flit),
    .link_flit_valid (link_flit_valid),
    .link_flit_head  (link_flit_head),
    .link_up         (link_up),
    .link_credit     (link_credit),
    .link_ack_valid  (link_ack_valid),
    .link_ack_seq    (link_ack_seq),
    .link_ack_epoch  (link_ack_epoch)
  );

  mra_fabric u_fabric (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .line_valid      (line_valid),
    .line_addr       (line_addr),
    .line_data       (line_data),
    .line_check      (line_check),
    .line_tag        (line_tag),
    .line_credit     (line_credit),
    .line_cpl_valid  (line_cpl_valid),
    .line_cpl_tag    (line_cpl_tag)
  );

  mra_csr_driver u_csr (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CTRL              = 12'h001;
  localparam logic [11:0] REG_STATUS            = 12'h002;
  localparam logic [11:0] REG_CRC_ERRORS        = 12'h010;
  localparam logic [11:0] REG_FRAMING_ERRORS    = 12'h011;
  localparam logic [11:0] REG_DROPPED_LINES     = 12'h012;
  localparam logic [11:0] REG_WINDOW_ERRORS     = 12'h013;
  localparam logic [11:0] REG_RESTARTS          = 12'h014;
  localparam logic [11:0] REG_ECC_CORRECTED     = 12'h018;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h019;
  localparam logic [11:0] REG_HEADER_ERRORS     = 12'h01A;
  localparam logic [11:0] REG_COMPLETION_ERRORS = 12'h01B;
  localparam logic [11:0] REG_LINES_APPLIED     = 12'h01C;
  localparam logic [11:0] REG_EPOCHS_COMMITTED  = 12'h01D;

  localparam logic [31:0] ID_VALUE              = 32'h4D52_4101;
  localparam logic [31:0] CTRL_DEFAULT          = 32'h0000_8003;

  // Credit return and first completion of the hazard traces, in cycles after
  // the first write's launch
  localparam int TAG_TABLE_CREDIT [4]        = '{2, 3, 4, 6};
  localparam int OUTPUT_STAGE_COMPLETION [6] = '{2, 3, 4, 5, 6, 40};

  localparam int DOMAIN_FAB = 0;
  localparam int DOMAIN_RX  = 1;
  localparam int DOMAIN_REG = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    fab_period_ns;
  real    fab_high_ns;
  real    fab_low_ns;
  bit     scan_clock_free = 1;
  int     seed;
  int     timeout_us;
  int     window_errors_expected;
  bit     window_error_allowed;
  int     figure_ingress = -1;
  int     figure_apply   = -1;
  bit     want_counters;
  bit     skip_finish;

  task automatic run_clock_fab(real phase);
    #(phase);
    fab_t0_ps = now_ps();
    forever begin
      fab_clk = 1'b1;
      #(fab_high_ns);
      fab_clk = 1'b0;
      #(fab_low_ns);
    end
  endtask

  task automatic run_clock_rx(real phase);
    #(phase);
    rx_t0_ps = now_ps();
    forever begin
      rx_clk = 1'b1;
      #0.5;
      rx_clk = 1'b0;
      #0.5;
    end
  endtask

  task automatic run_clock_reg(real phase);
    #(phase);
    forever begin
      reg_clk = 1'b1;
      #5;
      reg_clk = 1'b0;
      #5;
    end
  endtask

  task automatic run_clock_scan(real phase);
    #(phase);
    forever begin
      if (scan_clock_free)
        scan_clk = 1'b1;
      #5;
      if (scan_clock_free)
        scan_clk = 1'b0;
      #5;
    end
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================

  task automatic wait_edge(int domain);
    case (domain)
      DOMAIN_FAB: @(posedge fab_clk);
      DOMAIN_RX:  @(posedge rx_clk);
      default:    @(posedge reg_clk);
    endcase
  endtask

  function automatic real period_of(int domain);
    case (domain)
      DOMAIN_FAB: return fab_period_ps / 1000.0;
      DOMAIN_RX:  return 1.0;
      default:    return 10.0;
    endcase
  endfunction

  function automatic real minimum_length(int domain);
    case (domain)
      DOMAIN_FAB: return 3.6;
      DOMAIN_RX:  return 4.0;
      default:    return 40.0;
    endcase
  endfunction

  task automatic set_reset(int domain, logic value);
    if (domain == DOMAIN_RX && value == 1'b1)
      rx_reset_seen();
    case (domain)
      DOMAIN_FAB: fab_rst_n = value;
      DOMAIN_RX:  rx_rst_n  = value;
      default:    reg_rst_n = value;
    endcase
  endtask

  // Register read made in the first cycle after reg_rst_n ends
  logic [11:0] first_read_addr  = REG_ID;
  logic [31:0] first_read_value = ID_VALUE;

  // Ask the models for an access in the cycle after the next edge
  task automatic request_first_access(int domain);
    case (domain)
      DOMAIN_FAB: u_fabric.first_access_request = 1;
      DOMAIN_RX:  u_hub.probe_request           = 1;
      default:    u_csr.post_first_access(first_read_addr, first_read_value);
    endcase
  endtask

  // The reset ends at the third edge after the release, and the access is
  // presented in the cycle after that
  task automatic access_after_release(int domain);
    wait_edge(domain);
    wait_edge(domain);
    #0.3;
    request_first_access(domain);
  endtask

  // Release 0.2 ns after an edge, with an access in the first cycle after the reset ends
  task automatic release_with_access(int domain);
    wait_edge(domain);
    #0.2;
    set_reset(domain, 1'b1);
    access_after_release(domain);
  endtask

  // Reset of exactly length_ns, released 0.2 ns after an edge, with an access
  // in the first cycle after the reset ends
  task automatic pulse_reset(int domain, real length_ns, bit access);
    real period;
    int  edges;
    period = period_of(domain);
    edges  = int'($ceil(length_ns / period)) + 1;
    wait_edge(domain);
    #(edges * period + 0.2 - length_ns);
    note($sformatf("reset of domain %0d asserted for %0.3f ns", domain, length_ns));
    set_reset(domain, 1'b0);
    #(length_ns - period + 0.1);
    wait_edge(domain);
    #0.2;
    set_reset(domain, 1'b1);
    if (access)
      access_after_release(domain);
  endtask

  // Reset asserted now, released after length_ns at whatever phase that gives
  task automatic pulse_reset_now(int domain, real length_ns);
    note($sformatf("reset of domain %0d asserted for %0.3f ns", domain, length_ns));
    set_reset(domain, 1'b0);
    #(length_ns);
    set_reset(domain, 1'b1);
  endtask

  task automatic power_up(bit random_release);
    fab_rst_n = 1'b0;
    rx_rst_n  = 1'b0;
    reg_rst_n = 1'b0;
    #(40.0 + random_range(0, 2000) / 100.0);
    if (random_release) begin
      fork
        #(random_range(0, 3000) / 100.0) reg_rst_n = 1'b1;
        #(random_range(0, 3000) / 100.0) rx_rst_n  = 1'b1;
        #(random_range(0, 3000) / 100.0) fab_rst_n = 1'b1;
      join
    end
    else begin
      fork
        release_with_access(DOMAIN_REG);
        release_with_access(DOMAIN_RX);
        release_with_access(DOMAIN_FAB);
      join
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_ns(real duration);
    #(duration);
  endtask

  task automatic wait_link_up(real timeout_ns);
    real start;
    start = $realtime;
    while (!session_up) begin
      @(posedge rx_clk);
      if ($realtime - start > timeout_ns) begin
        fail("link_up did not rise");
        return;
      end
    end
  endtask

  task automatic wait_acked(real timeout_ns, string what);
    real start;
    start = $realtime;
    while (!all_acked()) begin
      #20;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: %0d of %0d lines acknowledged after %0.0f ns", what, acked_lines, lines.size(),
                       timeout_ns));
        return;
      end
    end
  endtask

  task automatic wait_writes(int count, real timeout_ns, string what);
    real start;
    start = $realtime;
    while (u_fabric.write_count < count) begin
      #10;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: %0d writes seen, expected %0d", what, u_fabric.write_count, count));
        return;
      end
    end
  endtask

  // Window credits settle at the read sequence plus credit_limit once idle
  task automatic check_idle_credits(string what);
    real start;
    if (!session_up)
      return;
    start = $realtime;
    while (u_hub.limit != u_hub.next_seq + credit_limit && $realtime - start < 500.0)
      @(posedge rx_clk);
    if (u_hub.limit != u_hub.next_seq + credit_limit)
      fail($sformatf("%s: credit limit %0d when idle, expected %0d lines read plus credit_limit %0d", what,
                     u_hub.limit, u_hub.next_seq, credit_limit));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic read_reg(logic [11:0] addr, output logic [31:0] value);
    u_csr.read(addr, value);
  endtask

  task automatic write_ctrl(bit link_enable, bit apply_enable, int limit);
    logic [31:0] value;
    value       = '0;
    value[0]    = link_enable;
    value[1]    = apply_enable;
    value[15:8] = limit[7:0];
    u_csr.write(REG_CTRL, value);
  endtask

  task automatic wait_config(string what);
    logic [31:0] value;
    real         start;
    start = $realtime;
    do begin
      read_reg(REG_STATUS, value);
      if ($realtime - start > 3000.0) begin
        fail($sformatf("%s: STATUS.config_pending still 1", what));
        return;
      end
    end while (value[4] !== 1'b0);
  endtask

  task automatic expect_counter(logic [11:0] addr, string name, int low, int high);
    logic [31:0] value;
    read_reg(addr, value);
    if (value[31:16] !== 16'h0 || int'(value) < low || int'(value) > high) begin
      if (low == high)
        fail($sformatf("%s reads %0d, expected %0d", name, value, low));
      else
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
    end
    else
      note($sformatf("%s = %0d", name, value));
  endtask

  function automatic int cap(int value);
    return (value > 16'hFFFF) ? 16'hFFFF : value;
  endfunction

  // Counters after 2.2 us of idle, since a snapshot may be 2 us old
  task automatic check_counters();
    int crc_low;
    wait_ns(2200.0);
    if (rx_counts_exact) begin
      expect_counter(REG_CRC_ERRORS, "CRC_ERRORS", cap(expect_crc_errors),
                     cap(expect_crc_errors + expect_crc_ambiguous));
      expect_counter(REG_FRAMING_ERRORS, "FRAMING_ERRORS", cap(expect_framing_errors), cap(expect_framing_errors));
      expect_counter(REG_DROPPED_LINES, "DROPPED_LINES", cap(expect_dropped_lines), cap(expect_dropped_lines));
    end
    else
      note("rx_clk error counters not compared: a session ended with flits in flight");
    expect_counter(REG_WINDOW_ERRORS, "WINDOW_ERRORS", window_errors_expected, window_errors_expected);
    if (restarts_exact)
      expect_counter(REG_RESTARTS, "RESTARTS", restarts_expected, restarts_expected + restarts_slack);
    else
      expect_counter(REG_RESTARTS, "RESTARTS", restarts_expected, 16'hFFFF);
    expect_counter(REG_ECC_CORRECTED, "ECC_CORRECTED", cap(model.corrected_lines),
                   cap(model.corrected_lines + model.header_single_lines));
    expect_counter(REG_ECC_UNCORRECTABLE, "ECC_UNCORRECTABLE", cap(model.uncorrectable_lines),
                   cap(model.uncorrectable_lines));
    expect_counter(REG_HEADER_ERRORS, "HEADER_ERRORS", model.header_errors, model.header_errors);
    expect_counter(REG_COMPLETION_ERRORS, "COMPLETION_ERRORS", expect_completion_errors, expect_completion_errors);
    expect_counter(REG_LINES_APPLIED, "LINES_APPLIED", writes_since_fab_reset % 65536,
                   writes_since_fab_reset % 65536);
    if (fab_counts_exact)
      expect_counter(REG_EPOCHS_COMMITTED, "EPOCHS_COMMITTED", epochs_since_fab_reset % 65536,
                     epochs_since_fab_reset % 65536);
    else
      expect_counter(REG_EPOCHS_COMMITTED, "EPOCHS_COMMITTED", epochs_acked_since_fab_reset % 65536,
                     epochs_since_fab_reset % 65536);
  endtask

  // ==========================================================================
  // Traffic tasks
  // ==========================================================================

  task automatic add_lines(int count, int min_size, int max_size, int reuse_percent, int idle_percent,
                           int idle_cycles);
    int target;
    int first;
    target = lines.size() + count;
    while (lines.size() < target) begin
      first = add_epoch(random_range(min_size, max_size), reuse_percent);
      if (chance(idle_percent))
        lines[first].gap_before = random_range(idle_cycles / 2, idle_cycles);
    end
  endtask

  // Line index in the current session
  function automatic int seq_of(int index);
    return index - session_base;
  endfunction

  task automatic set_fabric(int order, int latency_min, int latency_max);
    u_fabric.order       = order;
    u_fabric.latency_min = latency_min;
    u_fabric.latency_max = latency_max;
  endtask

  // A reset that restarts the link; the hub resends what was not acknowledged
  task automatic expect_restart();
    restarts_expected++;
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================

  task automatic finish_run(bit counters);
    logic [31:0] status;
    wait_acked(40000.0, "end of run");
    if (session_up && u_hub.credit_check)
      check_idle_credits("end of run");
    if (model.next_write != model.size())
      fail($sformatf("%0d lines sent in the last session, %0d written", model.size(), model.next_write));
    if (outstanding != 0)
      fail($sformatf("%0d writes still outstanding at the end", outstanding));
    if (counters) begin
      check_counters();
      read_reg(REG_STATUS, status);
      if (!window_error_allowed && status !== 32'h1)
        fail($sformatf("STATUS reads 0x%08h at the end, expected 0x00000001", status));
    end
    report();
  endtask

  task automatic report();
    if (figure_ingress >= 0) begin
      $display("FIGURE ingress_lines_per_kcycle %0d", figure_ingress);
      if (figure_ingress < 400)
        fail($sformatf("ingress_lines_per_kcycle %0d below 400", figure_ingress));
    end
    if (figure_apply >= 0) begin
      $display("FIGURE apply_lines_per_kcycle %0d", figure_apply);
      if (figure_apply < 1000)
        fail($sformatf("apply_lines_per_kcycle %0d below 1000", figure_apply));
    end
    if (barrier_samples > 0) begin
      $display("FIGURE barrier_to_write_cycles %0d", barrier_worst);
      note($sformatf("barrier latency measured on %0d epochs", barrier_samples));
      if (barrier_worst > 22)
        fail($sformatf("barrier_to_write_cycles %0d above 22", barrier_worst));
    end
    if (ack_samples > 0) begin
      $display("FIGURE completion_to_ack_cycles %0d", ack_worst);
      note($sformatf("acknowledge latency measured on %0d epochs", ack_samples));
      if (ack_worst > 10)
        fail($sformatf("completion_to_ack_cycles %0d above 10", ack_worst));
    end
    note($sformatf("%0d lines, %0d sessions, %0d writes, %0d register accesses", lines.size(), session_count,
                   u_fabric.write_count, u_csr.accesses));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Watchdogs
  // ==========================================================================

  task automatic watchdog();
    longint limit_ps;
    bit     stop;
    limit_ps = longint'(timeout_us) * 1000000;
    stop     = 0;
    while (!stop) begin
      #1000;
      check_ack_overdue();
      if (now_ps() > limit_ps) begin
        fail($sformatf("watchdog: run exceeded %0d us", timeout_us));
        stop = 1;
      end
      if (!all_acked() && now_ps() - last_progress_ps > 40000000) begin
        fail($sformatf("watchdog: no write, completion or acknowledge for 40 us, %0d of %0d lines acknowledged",
                       acked_lines, lines.size()));
        stop = 1;
      end
      if (errors > 40) begin
        $display("bench: too many errors, stopping");
        stop = 1;
      end
    end
    report();
  endtask

  // ==========================================================================
  // Directed cases from the model counterexamples
  // ==========================================================================

  // Scripted fabric: grant credits until the block holds exactly count
  task automatic hold_credits(int count, string what);
    int  held;
    real start;
    held = int'(credits_seen - writes_seen);
    if (held > count) begin
      fail($sformatf("%s: the block holds %0d credits, expected at most %0d", what, held, count));
      return;
    end
    u_fabric.script_grant += count - held;
    start = $realtime;
    while (credits_seen - writes_seen != count || u_fabric.script_grant != 0) begin
      @(posedge fab_clk);
      if ($realtime - start > 500.0) begin
        fail($sformatf("%s: %0d credits held, expected %0d", what, credits_seen - writes_seen, count));
        return;
      end
    end
  endtask

  task automatic wait_fabric_writes(int count, int cycles, string what);
    int waited;
    waited = 0;
    while (u_fabric.write_count < count && waited < cycles) begin
      @(posedge fab_clk);
      waited++;
    end
    if (u_fabric.write_count < count)
      fail($sformatf("%s: %0d writes after %0d fab_clk cycles, expected %0d", what, u_fabric.write_count, cycles,
                     count));
  endtask

  // Two lines to one address in one header flit, the barrier on the second
  function automatic int add_same_address_pair();
    int first;
    first = add_epoch(2, 0);
    lines[first + 1].line.addr = lines[first].line.addr;
    lines[first].group         = GROUP_WITH_NEXT;
    return first;
  endfunction

  // HAZARD_TAG_TABLE: the first write holds the only credit and its
  // completion, and a credit returns credit_after cycles after its launch. The
  // second line must wait for the completion, not for the credit. In the
  // trace's order both lines come in one header flit. Because the block keeps
  // the wait that the output-stage compare finds, only a second line read
  // after the first has issued (later = 1, a one-line epoch sent once the
  // first write is seen) meets the tag table compare alone.
  task automatic trace_tag_table(int credit_after, bit later);
    string  what;
    int     base;
    int     done;
    int     first;
    longint launch [2];
    longint complete;
    if (later)
      what = $sformatf("HAZARD_TAG_TABLE trace, second line read later, credit %0d cycles after the first write",
                       credit_after);
    else
      what = $sformatf("HAZARD_TAG_TABLE trace, one header flit, credit %0d cycles after the first write",
                       credit_after);
    wait_acked(5000.0, what);
    hold_credits(1, what);
    base = u_fabric.write_count;
    done = u_fabric.completion_cycles.size();
    u_fabric.script_latency = '{-1, 2};
    u_fabric.script_credit  = '{credit_after, -1};
    if (later)
      first = add_epoch(1, 0);
    else
      first = add_same_address_pair();
    wait_fabric_writes(base + 1, 3000, what);
    if (errors > 0)
      return;
    if (later)
      lines[add_epoch(1, 0)].line.addr = lines[first].line.addr;
    /* verilator unroll_disable */
    repeat (credit_after + 60) @(posedge fab_clk);
    if (u_fabric.write_count != base + 1)
      fail($sformatf("%s: second line issued while the first write to its address is outstanding", what));
    if (credits_seen - writes_seen != 1)
      fail($sformatf("%s: %0d credits held while the second line waits, expected 1", what,
                     credits_seen - writes_seen));
    u_fabric.release_withheld = 1;
    wait_fabric_writes(base + 2, 200, what);
    if (errors > 0)
      return;
    launch[0] = u_fabric.launch_cycles[base];
    launch[1] = u_fabric.launch_cycles[base + 1];
    complete  = u_fabric.completion_cycles[done];
    if (launch[1] < complete)
      fail($sformatf("%s: second write launched at cycle %0d, before the completion at %0d", what, launch[1],
                     complete));
    else
      note($sformatf("%s: second write %0d cycles after the first, %0d after its completion", what,
                     launch[1] - launch[0], launch[1] - complete));
    wait_acked(5000.0, what);
  endtask

  // HAZARD_OUTPUT_STAGE: credits and tags free, the two lines read back to
  // back, the first completing exactly complete_after cycles after its launch
  task automatic trace_output_stage(int complete_after);
    string  what;
    int     base;
    int     done;
    longint launch [2];
    longint complete;
    what = $sformatf("HAZARD_OUTPUT_STAGE trace, completion %0d cycles after the first write", complete_after);
    wait_acked(5000.0, what);
    hold_credits(2, what);
    base = u_fabric.write_count;
    done = u_fabric.completion_cycles.size();
    u_fabric.script_latency = '{complete_after, 2};
    u_fabric.script_credit  = '{-1, -1};
    void'(add_same_address_pair());
    wait_fabric_writes(base + 2, 3000 + complete_after, what);
    if (errors > 0)
      return;
    launch[0] = u_fabric.launch_cycles[base];
    launch[1] = u_fabric.launch_cycles[base + 1];
    complete  = u_fabric.completion_cycles[done];
    if (complete != launch[0] + complete_after)
      fail($sformatf("%s: completion sampled %0d cycles after the launch", what, complete - launch[0]));
    if (launch[1] < complete)
      fail($sformatf("%s: second write launched at cycle %0d, before the completion at %0d", what, launch[1],
                     complete));
    else
      note($sformatf("%s: second write %0d cycles after the first, %0d after its completion", what,
                     launch[1] - launch[0], launch[1] - complete));
    wait_acked(5000.0, what);
  endtask

  task automatic hazard_traces();
    u_fabric.scripted = 1;
    gap_percent = 0;
    foreach (TAG_TABLE_CREDIT[i]) begin
      trace_tag_table(TAG_TABLE_CREDIT[i], 0);
      trace_tag_table(TAG_TABLE_CREDIT[i], 1);
    end
    foreach (OUTPUT_STAGE_COMPLETION[i])
      trace_output_stage(OUTPUT_STAGE_COMPLETION[i]);
    u_fabric.end_script();
  endtask

  // Ack table trace of models section 5.1: three one-line epochs whose
  // completions are sampled on three consecutive fab_clk edges, so the commit
  // count steps three times within two rx_clk cycles
  task automatic trace_ack_table(int round);
    string  what;
    int     base;
    int     done;
    int     pulses;
    longint span;
    what = $sformatf("ack table trace %0d", round);
    wait_acked(5000.0, what);
    hold_credits(3, what);
    base = u_fabric.write_count;
    done = u_fabric.completion_cycles.size();
    u_fabric.script_latency = '{-1, -1, -1};
    u_fabric.script_credit  = '{-1, -1, -1};
    /* verilator unroll_disable */
    repeat (3) void'(add_epoch(1, 0));
    wait_fabric_writes(base + 3, 3000, what);
    /* verilator unroll_disable */
    repeat (20 + round) @(posedge fab_clk);
    pulses = u_hub.ack_pulses;
    u_fabric.release_withheld = 3;
    wait_acked(2000.0, what);
    /* verilator unroll_disable */
    repeat (40) @(posedge rx_clk);
    if (u_fabric.completion_cycles.size() != done + 3) begin
      fail($sformatf("%s: %0d completions taken, expected 3", what, u_fabric.completion_cycles.size() - done));
      return;
    end
    span = u_fabric.completion_cycles[done + 2] - u_fabric.completion_cycles[done];
    if (span != 2)
      fail($sformatf("%s: completions spread over %0d cycles, expected 2", what, span));
    pulses = u_hub.ack_pulses - pulses;
    if (pulses < 1 || pulses > 3)
      fail($sformatf("%s: %0d acknowledge pulses for three epochs", what, pulses));
    else
      note($sformatf("%s: three commits within two rx_clk cycles, %0d acknowledge pulses", what, pulses));
  endtask

  task automatic ack_table_traces();
    u_fabric.scripted = 1;
    gap_percent = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 9; round++)
      trace_ack_table(round);
    u_fabric.end_script();
  endtask

  // Counter change over one case, each read after 2.2 us of idle
  task automatic read_after_idle(logic [11:0] addr, output int value);
    logic [31:0] data;
    wait_ns(2200.0);
    read_reg(addr, data);
    value = int'(data);
  endtask

  // REFUSE_SAME_SLOT: header 1 names header 0's sequence with a bad CRC, then
  // with a good one; it is refused and counted once in DROPPED_LINES
  task automatic trace_same_slot(int kind);
    string what;
    int    first;
    int    earlier;
    int    later;
    if (kind == 2)
      what = "REFUSE_SAME_SLOT trace, header 1 with a bad CRC";
    else
      what = "REFUSE_SAME_SLOT trace, header 1 with a good CRC";
    wait_acked(5000.0, what);
    read_after_idle(REG_DROPPED_LINES, earlier);
    first = add_epoch(1, 0);
    lines[first].forge_pair = kind;
    wait_acked(5000.0, what);
    read_after_idle(REG_DROPPED_LINES, later);
    if (later - earlier != 1)
      fail($sformatf("%s: DROPPED_LINES rose by %0d, expected 1", what, later - earlier));
    else
      note($sformatf("%s: header 1 refused, line written once and acknowledged", what));
  endtask

  // FRAMING_END: line 0 loses both data flits, line 1 follows in its own
  // header flit, and the time-out resend of line 0 must be taken
  task automatic trace_framing_end();
    string what;
    int    first;
    what = "FRAMING_END trace";
    wait_acked(5000.0, what);
    first = add_epoch(2, 0);
    lines[first].frame_cut = 2;
    wait_acked(10000.0, what);
    if (intact_ps[seq_of(first)] <= intact_ps[seq_of(first + 1)])
      fail($sformatf("%s: line 0 arrived intact before line 1", what));
    else
      note($sformatf("%s: line 0 resent after line 1, written and acknowledged", what));
  endtask

  // Deadlock trace of models section 5.1: the last two lines each lose both
  // data flits and nothing new follows, so only the time-out resend can
  // release the second reservation
  task automatic trace_lost_tail();
    string what;
    int    first;
    int    sent;
    what = "lost tail trace";
    wait_acked(5000.0, what);
    first = add_epoch(2, 0);
    lines[first].frame_cut     = 2;
    lines[first + 1].frame_cut = 2;
    while (u_hub.next_seq < seq_of(first) + 2)
      @(posedge rx_clk);
    sent = u_hub.next_seq;
    wait_acked(10000.0, what);
    if (u_hub.next_seq != sent)
      fail($sformatf("%s: new lines sent before the resend", what));
    else
      note($sformatf("%s: both lines resent after the time-out, written and acknowledged", what));
  endtask

  // CREDIT_PER_SEQ: the whole window spent on header flits of two lines whose
  // CRCs fail, the barrier last; the resends must go out without new credit
  task automatic trace_credit_per_seq();
    string what;
    int    first;
    what  = "CREDIT_PER_SEQ trace";
    wait_acked(5000.0, what);
    first = add_epoch(128, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < 128; i++) begin
      lines[first + i].corrupt = CORRUPT_CRC;
      if (i % 2 == 0)
        lines[first + i].group = GROUP_WITH_NEXT;
    end
    while (u_hub.next_seq < seq_of(first) + 128)
      @(posedge rx_clk);
    /* verilator unroll_disable */
    repeat (100) @(posedge rx_clk);
    if (u_hub.limit != seq_of(first) + 128)
      fail($sformatf("%s: credit limit %0d with every header failed, expected %0d", what, u_hub.limit,
                     seq_of(first) + 128));
    wait_acked(20000.0, what);
    note($sformatf("%s: 128 lines resent within the credit limit, written and acknowledged", what));
  endtask

  task automatic link_traces();
    gap_percent = 0;
    trace_same_slot(2);
    trace_same_slot(1);
    trace_framing_end();
    trace_lost_tail();
    trace_credit_per_seq();
  endtask

  // DRAIN_TAGS: two writes of the earlier session held across rx_rst_n, one
  // returned; link_up stays 0 and nothing issues until the second returns
  task automatic trace_drain_tags();
    string what;
    int    base;
    what = "DRAIN_TAGS trace";
    wait_acked(10000.0, what);
    u_fabric.scripted = 1;
    u_fabric.script_latency = '{-1, -1};
    u_fabric.script_credit  = '{-1, -1};
    base = u_fabric.write_count;
    void'(add_epoch(1, 0));
    void'(add_epoch(1, 0));
    wait_fabric_writes(base + 2, 3000, what);
    pulse_reset(DOMAIN_RX, 4.0, 1);
    wait_ns(300.0);
    u_fabric.release_withheld = 1;
    wait_ns(1000.0);
    if (link_up !== 1'b0)
      fail($sformatf("%s: link_up is 1 with a write of the earlier session outstanding", what));
    if (u_fabric.write_count != base + 2)
      fail($sformatf("%s: a line issued while a write of the earlier session is outstanding", what));
    u_fabric.release_withheld = 1;
    wait_link_up(5000.0);
    u_fabric.end_script();
    wait_acked(20000.0, what);
    note($sformatf("%s: link_up waited for the second completion", what));
  endtask

  // STOP_BEFORE_UP: after the shortest restart from rx_rst_n, a header flit
  // and its data flits of a line at sequence 0 arrive at the last cycles of
  // the hub's stop latency. link_up must still be 0, and the line is never
  // written.
  task automatic trace_stop_before_up();
    string what;
    what = "STOP_BEFORE_UP trace";
    wait_acked(10000.0, what);
    u_hub.late_probe = 14;
    pulse_reset(DOMAIN_RX, 4.0, 0);
    while (u_hub.late_probe_left > 0 || u_hub.probe_queue.size() > 0)
      @(posedge rx_clk);
    /* verilator unroll_disable */
    repeat (2) @(posedge rx_clk);
    u_hub.late_probe = 0;
    if (link_up !== 1'b0)
      fail($sformatf("%s: link_up is 1 when the hub's last flit of the earlier session arrives", what));
    wait_link_up(5000.0);
    add_lines(20, 1, 6, 0, 0, 0);
    wait_acked(10000.0, what);
    note($sformatf("%s: flits within the stop latency dropped", what));
  endtask

  // COUNT_DELAY: a two-line epoch in one header flit is applied, so the fab
  // side has taken its ready count, and rx_rst_n follows k fab_clk cycles
  // after the second write
  task automatic trace_count_delay(int k);
    string what;
    int    base;
    what = $sformatf("COUNT_DELAY trace, rx_rst_n %0d cycles after the second write", k);
    wait_acked(10000.0, what);
    base = u_fabric.write_count;
    lines[add_epoch(2, 0)].group = GROUP_WITH_NEXT;
    wait_fabric_writes(base + 2, 3000, what);
    /* verilator unroll_disable */
    repeat (k) @(posedge fab_clk);
    #0.3;
    pulse_reset_now(DOMAIN_RX, 4.0);
    wait_ns(100.0);
    wait_link_up(5000.0);
    wait_acked(10000.0, what);
    note($sformatf("%s: both lines written once in the new session and acknowledged", what));
  endtask

  task automatic restart_traces();
    gap_percent = 0;
    trace_drain_tags();
    trace_stop_before_up();
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      trace_count_delay(k);
    gap_percent = 10;
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int first;
    int last;
    int cycles;
    int rate;
    int worst;

    pair_percent   = 100;
    gap_percent    = 0;
    resend_timeout = 3000;
    u_fabric.credit_pool = 200;
    set_fabric(ORDER_EXACT, 0, 0);
    power_up(0);
    wait_link_up(2000.0);

    // Ingress at two lines per five rx_clk cycles
    first = lines.size();
    add_lines(1200, 8, 40, 0, 0, 0);
    if ((lines.size() - first) % 2 != 0)
      void'(add_epoch(1, 0));
    last = lines.size() - 1;
    wait_acked(20000.0, "ingress");
    if (u_hub.header_ps[seq_of(first)] > 0 && intact_ps[seq_of(last)] > 0) begin
      cycles = edges_in(rx_t0_ps, rx_period_ps, u_hub.header_ps[seq_of(first)] - rx_period_ps,
                        intact_ps[seq_of(last)]);
      figure_ingress = (last - first + 1) * 1000 / cycles;
      note($sformatf("ingress: %0d lines stored in %0d rx_clk cycles, %0d credit stalls, %0d single-line flits",
                     last - first + 1, cycles, u_hub.credit_stalls, u_hub.single_groups));
    end
    else
      fail("ingress window not measured");

    // Backlogs released by a late barrier, completions exactly OUTSTANDING cycles later
    worst = 100000;
    /* verilator unroll_disable */
    repeat (3) begin
      first = add_epoch(128, 0);
      last  = first + 127;
      lines[last].gap_before = 400;
      wait_acked(20000.0, "backlog");
      cycles = edges_in(fab_t0_ps, fab_period_ps, write_launch_ps[seq_of(first)] - fab_period_ps,
                        write_launch_ps[seq_of(last)]);
      rate = 128 * 1000 / cycles;
      note($sformatf("backlog: 128 lines issued in %0d fab_clk cycles", cycles));
      if (rate < worst)
        worst = rate;
    end
    figure_apply = worst;

    // Mixed traffic with idle gaps, random completion order and address reuse
    pair_percent = 50;
    gap_percent  = 15;
    set_fabric(ORDER_RANDOM, 4, 70);
    add_lines(900, 1, 64, 15, 40, 200);
    wait_acked(40000.0, "mixed traffic");
    want_counters = 1;
  endtask

  // ==========================================================================
  // Test: CRC failures, replays, duplicates, framing
  // ==========================================================================

  task automatic test_crc();
    int first;
    int broken;
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 500;
    set_fabric(ORDER_RANDOM, 4, 50);
    power_up(0);
    wait_link_up(2000.0);

    // Damaged first copies, forged copies and two headers naming one slot
    first = lines.size();
    add_lines(700, 1, 32, 10, 20, 100);
    /* verilator unroll_disable */
    for (int i = first; i < lines.size(); i++) begin
      if (chance(6))
        lines[i].corrupt = random_range(1, 3);
      else if (chance(3))
        lines[i].frame_cut = 1;
      else if (chance(3))
        lines[i].forge_copy = random_range(1, 2);
      else if (chance(3))
        lines[i].forge_pair = random_range(1, 2);
    end
    fork
      /* verilator unroll_disable */
      repeat (6) begin
        wait_ns(random_range(200, 900));
        u_hub.stray_data_request++;
        wait_ns(random_range(200, 900));
        u_hub.absent_header_request++;
      end
    join
    wait_acked(60000.0, "damaged traffic");

    // A full 128-line epoch with every credit used and one line lost
    pair_percent = 50;
    gap_percent  = 0;
    first  = add_epoch(128, 0);
    broken = first + random_range(20, 120);
    lines[broken].corrupt = CORRUPT_DATA;
    note($sformatf("full window with sequence %0d damaged", seq_of(broken)));
    while (u_hub.next_seq < seq_of(first) + 128)
      @(posedge rx_clk);
    /* verilator unroll_disable */
    repeat (100) @(posedge rx_clk);
    if (u_hub.limit != seq_of(first) + 128)
      fail($sformatf("credit limit %0d while the window is stalled, expected %0d", u_hub.limit,
                     seq_of(first) + 128));
    wait_acked(20000.0, "full window recovery");

    release_cases();
    link_traces();
    want_counters = 1;
  endtask

  // Lines at slots 112 to 119 cut short or failing their CRC, each slot as
  // header 0 and as header 1. Their resends come only with the time-out,
  // after the header flits of later lines, so the slot must have been
  // released by then.
  task automatic release_cases();
    string what [5];
    int    first;
    int    next;
    int    low;
    int    index;
    int    missed;

    what[0] = "cut as header 0";
    what[1] = "cut as header 1 at odd slots";
    what[2] = "cut as header 1 at even slots";
    what[3] = "CRC failures, header 0 at even slots";
    what[4] = "CRC failures, header 0 at odd slots";
    gap_percent = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 5; round++) begin

      // Epoch from slot 108 to 123
      next = lines.size() - session_base;
      if (next % 128 != 108)
        void'(add_epoch((108 - next % 128 + 128) % 128, 0));
      first = add_epoch(16, 0);
      low   = first + 4;

      // Damaged lines and their header flit places
      /* verilator unroll_disable */
      for (int s = 0; s < 8; s++) begin
        index = low + s;
        case (round)
          0: lines[index].frame_cut = 1;
          1, 2: begin
            if (s % 2 == 2 - round) begin
              lines[index - 1].group = GROUP_WITH_NEXT;
              lines[index].frame_cut = 1;
            end
          end
          default: begin
            lines[index].corrupt = random_range(1, 3);
            if (s % 2 == 4 - round)
              lines[index - 1].group = GROUP_WITH_NEXT;
          end
        endcase
      end
      if (round == 4)
        lines[low + 7].group = GROUP_WITH_NEXT;
      wait_acked(20000.0, $sformatf("slots 112 to 119, %s", what[round]));

      // Resends written and acknowledged, after later lines arrived
      missed = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < 8; s++) begin
        index = low + s;
        next  = seq_of(index);
        if (round == 1 || round == 2)
          if (s % 2 != 2 - round)
            continue;
        if (next >= write_launch_ps.size() || write_launch_ps[next] < 0 || acked_lines <= index) begin
          fail($sformatf("sequence %0d (slot %0d, %s) not written and acknowledged", next, next % 128,
                         what[round]));
          missed++;
        end
        else if (intact_ps[next] <= intact_ps[seq_of(first + 13)]) begin
          fail($sformatf("sequence %0d (slot %0d, %s) arrived intact before sequence %0d", next, next % 128,
                         what[round], seq_of(first + 13)));
          missed++;
        end
      end
      if (missed == 0)
        note($sformatf("slots 112 to 119, %s: resent after later lines, written and acknowledged", what[round]));
    end
  endtask

  // ==========================================================================
  // Test: single- and double-bit errors in stored words
  // ==========================================================================

  function automatic logic [71:0] word_flips(int count);
    logic [71:0] flips;
    int          a;
    int          b;
    flips = '0;
    a     = random_range(0, 71);
    flips[a] = 1'b1;
    if (count == 2) begin
      do
        b = random_range(0, 71);
      while (b == a);
      flips[b] = 1'b1;
    end
    return flips;
  endfunction

  function automatic logic [63:0] header_flips(int count);
    logic [63:0] flips;
    int          a;
    int          b;
    flips = '0;
    a     = random_range(0, 63);
    flips[a] = 1'b1;
    if (count == 2) begin
      do
        b = random_range(0, 63);
      while (b == a);
      flips[b] = 1'b1;
    end
    return flips;
  endfunction

  task automatic test_ecc();
    int first;
    int count;
    int bad [$];
    int word;
    logic [575:0] flips;
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 1500;
    set_fabric(ORDER_RANDOM, 4, 40);
    power_up(0);
    wait_link_up(2000.0);

    first = lines.size();
    add_lines(700, 1, 24, 10, 20, 100);
    count = lines.size() - first;
    bad.push_back(first + count / 4);
    bad.push_back(first + count / 2);
    bad.push_back(first + 3 * count / 4);
    /* verilator unroll_disable */
    for (int i = first; i < lines.size(); i++) begin
      bit near;
      near = 0;
      foreach (bad[j])
        if (i >= bad[j] && i <= bad[j] + 16)
          near = 1;
      if (near)
        continue;
      flips = '0;
      if (chance(12)) begin
        /* verilator unroll_disable */
        repeat (random_range(1, 3)) begin
          word = random_range(0, 7);
          flips[72*word +: 72] = word_flips(1);
        end
      end
      else if (chance(6)) begin
        word = random_range(0, 7);
        flips[72*word +: 72] = word_flips(2);
        if (chance(50)) begin
          word = (word + random_range(1, 7)) % 8;
          flips[72*word +: 72] = word_flips(1);
        end
      end
      lines[i].data_flips = flips;
      if (chance(6))
        lines[i].header_flip_mask = header_flips(1);
    end
    foreach (bad[j]) begin
      lines[bad[j]].header_flip_mask = header_flips(2);
      note($sformatf("line %0d gets a double-bit error in its stored header", bad[j]));
    end
    restarts_expected = bad.size();
    wait_acked(60000.0, "stored word errors");

    // A single error at every bit position of every data word and of the header
    first = add_epoch(72, 0);
    /* verilator unroll_disable */
    for (int j = 0; j < 72; j++) begin
      flips = '0;
      for (int k = 0; k < 8; k++)
        flips[72*k + j] = 1'b1;
      lines[first + j].data_flips       = flips;
      lines[first + j].header_flip_mask = 64'h1 << (j % 64);
    end
    wait_acked(20000.0, "single errors at every position");
    if (model.header_errors != bad.size())
      fail($sformatf("%0d header errors reached, expected %0d", model.header_errors, bad.size()));
    want_counters = 1;
  endtask

  // ==========================================================================
  // Test: same-address writes and completion orders
  // ==========================================================================

  task automatic test_hazard();
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 4000;
    u_fabric.scripted = 1;
    power_up(0);
    wait_link_up(2000.0);
    hazard_traces();
    gap_percent = 10;

    set_fabric(ORDER_RANDOM, 10, 160);
    add_lines(400, 1, 16, 60, 10, 100);
    wait_acked(40000.0, "random order with reuse");

    set_fabric(ORDER_INORDER, 20, 90);
    add_lines(300, 1, 12, 60, 10, 100);
    wait_acked(40000.0, "in order with reuse");

    set_fabric(ORDER_REVERSE, 0, 0);
    u_fabric.reverse_batch = 8;
    add_lines(300, 1, 12, 60, 10, 100);
    wait_acked(40000.0, "reverse order with reuse");
    want_counters = 1;
  endtask

  task automatic test_order();
    pair_percent   = 50;
    gap_percent    = 5;
    resend_timeout = 4000;
    u_fabric.scripted = 1;
    power_up(0);
    wait_link_up(2000.0);
    ack_table_traces();
    gap_percent = 5;

    // Many small epochs completing newest first
    set_fabric(ORDER_REVERSE, 0, 0);
    u_fabric.reverse_batch = 5;
    u_fabric.reverse_wait  = 4;
    add_lines(300, 1, 1, 0, 10, 60);
    wait_acked(30000.0, "one-line epochs, reverse completions");
    u_fabric.reverse_batch = 22;
    u_fabric.reverse_wait  = 8;
    add_lines(300, 1, 3, 0, 10, 60);
    wait_acked(30000.0, "small epochs, reverse completions");

    // A full ring of one-line epochs, the oldest completing last
    u_fabric.reverse_batch = TAGS;
    u_fabric.reverse_wait  = 60;
    add_lines(3 * TAGS, 1, 1, 0, 0, 0);
    wait_acked(30000.0, "a full ring of epochs, reverse completions");

    // Completions exactly OUTSTANDING cycles after each write
    set_fabric(ORDER_EXACT, 0, 0);
    add_lines(400, 1, 6, 0, 10, 60);
    wait_acked(30000.0, "small epochs, exact completions");

    set_fabric(ORDER_RANDOM, 1, 30);
    add_lines(300, 1, 4, 0, 10, 60);
    wait_acked(30000.0, "small epochs, random completions");
    want_counters = 1;
  endtask

  // ==========================================================================
  // Test: fab_rst_n alone
  // ==========================================================================

  task automatic test_reset_fab();
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 1500;
    stop_max       = 12;
    u_fabric.stingy = 1;
    set_fabric(ORDER_RANDOM, 4, 60);
    power_up(0);
    wait_link_up(2000.0);

    // Mid-traffic, at the minimum length, with the hub still sending
    /* verilator unroll_disable */
    repeat (3) begin
      add_lines(300, 1, 40, 10, 5, 50);
      wait_ns(random_range(300, 900));
      pulse_reset(DOMAIN_FAB, 3.6, 1);
      expect_restart();
      wait_acked(30000.0, "after fab_rst_n in mid-traffic");
    end

    // No acknowledge from an older session after a second session with two commits
    add_lines(200, 4, 30, 0, 0, 0);
    wait_acked(20000.0, "first session");
    pulse_reset(DOMAIN_FAB, 3.6, 1);
    expect_restart();
    wait_link_up(5000.0);
    void'(add_epoch(3, 0));
    void'(add_epoch(2, 0));
    wait_acked(10000.0, "second session");
    wait_ns(200.0);
    pulse_reset(DOMAIN_FAB, 3.6, 1);
    expect_restart();
    wait_ns(300.0);
    wait_link_up(5000.0);
    add_lines(60, 2, 10, 0, 0, 0);
    wait_acked(10000.0, "third session");

    // A second fab_rst_n at each step of the restart that the first one started
    /* verilator unroll_disable */
    for (int step = 0; step < 10; step++) begin
      add_lines(20, 1, 6, 0, 0, 0);
      wait_ns(random_range(100, 200));
      pulse_reset(DOMAIN_FAB, 3.6, 1);
      expect_restart();
      wait_ns(8.0 + 4.0 * step);
      pulse_reset(DOMAIN_FAB, 3.6, 1);
      restarts_exact = 0;
      wait_link_up(5000.0);
      wait_acked(10000.0, "after two fab_rst_n");
    end

    // A programmed configuration survives fab_rst_n
    write_ctrl(1, 0, 128);
    wait_config("apply_enable = 0");
    apply_enabled = 0;
    pulse_reset(DOMAIN_FAB, 3.6, 1);
    expect_restart();
    wait_ns(100.0);
    wait_link_up(5000.0);
    begin
      int earlier;
      earlier = u_fabric.write_count;
      add_lines(20, 4, 10, 0, 0, 0);
      wait_ns(3000.0);
      if (u_fabric.write_count != earlier)
        fail("lines were written after fab_rst_n although CTRL.apply_enable is 0");
    end
    write_ctrl(1, 1, 128);
    apply_enabled = 1;
    wait_acked(10000.0, "apply_enable set again");
    want_counters = 1;
  endtask

  // ==========================================================================
  // Test: rx_rst_n alone
  // ==========================================================================

  task automatic test_reset_rx();
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 3000;
    power_up(0);
    wait_link_up(2000.0);

    // Mid-traffic with writes outstanding and slow completions
    set_fabric(ORDER_RANDOM, 200, 500);
    /* verilator unroll_disable */
    repeat (3) begin
      add_lines(300, 1, 40, 10, 5, 50);
      wait_ns(random_range(400, 900));
      if (outstanding == 0)
        note("no write outstanding at rx_rst_n");
      note($sformatf("rx_rst_n with %0d writes outstanding", outstanding));
      pulse_reset(DOMAIN_RX, 4.0, 1);
      wait_acked(40000.0, "after rx_rst_n in mid-traffic");
    end
    set_fabric(ORDER_RANDOM, 4, 60);

    // No stale ready pointer after a second session with two commits
    add_lines(300, 4, 30, 0, 0, 0);
    wait_acked(20000.0, "first session");
    pulse_reset(DOMAIN_RX, 4.0, 1);
    wait_link_up(5000.0);
    void'(add_epoch(3, 0));
    void'(add_epoch(2, 0));
    wait_acked(10000.0, "second session");
    wait_ns(100.0);
    pulse_reset(DOMAIN_RX, 4.0, 1);
    wait_ns(100.0);
    wait_link_up(5000.0);
    add_lines(60, 2, 10, 0, 0, 0);
    wait_acked(10000.0, "third session");
    restart_traces();

    // A programmed credit limit survives rx_rst_n
    write_ctrl(1, 1, 8);
    wait_config("credit_limit = 8");
    pulse_reset(DOMAIN_RX, 4.0, 1);
    credit_limit = 8;
    wait_ns(100.0);
    wait_link_up(5000.0);
    add_lines(120, 1, 8, 0, 0, 0);
    wait_acked(20000.0, "credit_limit 8");
    check_idle_credits("credit_limit 8 after rx_rst_n");
    credit_limit = 128;
    write_ctrl(1, 1, 128);
    wait_config("credit_limit = 128");
    add_lines(100, 1, 30, 0, 0, 0);
    restarts_exact = 1;
    want_counters = 1;
  endtask

  // ==========================================================================
  // Test: reset phase swept across the configuration transfer
  // ==========================================================================

  task automatic test_sweep_config();
    logic [31:0] value;
    int          limit_value;
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 2000;
    u_hub.credit_check = 0;
    set_fabric(ORDER_RANDOM, 4, 30);
    power_up(1);
    wait_link_up(2000.0);
    add_lines(40, 1, 10, 0, 0, 0);
    wait_acked(10000.0, "start");

    // rx_rst_n at each phase of a transfer of credit_limit
    /* verilator unroll_disable */
    for (int step = 0; step < 10; step++) begin
      limit_value = (step % 2 == 0) ? 100 : 120;
      fork
        write_ctrl(1, 1, limit_value);
        begin
          wait_ns(step * 9.7 + random_range(0, 100) / 100.0);
          pulse_reset_now(DOMAIN_RX, 4.0);
        end
      join
      credit_limit = limit_value;
      wait_ns(100.0);
      wait_link_up(5000.0);
      add_lines(20, 1, 8, 0, 0, 0);
      wait_acked(10000.0, "rx_rst_n during a transfer");
      check_idle_credits($sformatf("rx_rst_n %0d steps into a transfer", step));
    end

    // fab_rst_n at each phase of a transfer clearing apply_enable
    /* verilator unroll_disable */
    for (int step = 0; step < 6; step++) begin
      int earlier;
      fork
        write_ctrl(1, 0, 128);
        begin
          wait_ns(step * 14.3 + random_range(0, 100) / 100.0);
          pulse_reset_now(DOMAIN_FAB, 3.6);
        end
      join
      apply_enabled = 0;
      credit_limit  = 128;
      wait_ns(100.0);
      wait_link_up(5000.0);
      earlier = u_fabric.write_count;
      add_lines(10, 1, 5, 0, 0, 0);
      wait_ns(1500.0);
      if (u_fabric.write_count != earlier)
        fail($sformatf("fab_rst_n %0d steps into a transfer: lines written with apply_enable 0", step));
      write_ctrl(1, 1, 128);
      apply_enabled = 1;
      wait_acked(10000.0, "apply_enable set after fab_rst_n");
    end

    // reg_rst_n at each phase of a transfer; defaults follow as a transfer
    /* verilator unroll_disable */
    for (int step = 0; step < 8; step++) begin
      int falls;
      falls = link_falls;
      write_ctrl(1, 1, 60);
      wait_ns(step * 9.3 + random_range(0, 100) / 100.0);
      pulse_reset_now(DOMAIN_REG, 40.0);
      wait_ns(400.0);
      read_reg(REG_CTRL, value);
      if (value !== CTRL_DEFAULT)
        fail($sformatf("CTRL reads 0x%08h after reg_rst_n, expected the default", value));
      credit_limit = 128;
      add_lines(20, 1, 8, 0, 0, 0);
      wait_acked(10000.0, "reg_rst_n during a transfer");
      check_idle_credits($sformatf("reg_rst_n %0d steps into a transfer", step));
      if (link_falls != falls)
        fail("link_up fell during reg_rst_n");
    end
    restarts_exact = 0;
    want_counters = 0;
  endtask

  // ==========================================================================
  // Test: reset phase swept across the Gray count and restart handshakes
  // ==========================================================================

  // One reset in mid-session, then a short epoch that must be applied and acknowledged
  task automatic reset_and_recover(int domain, real length_ns, string what);
    pulse_reset_now(domain, length_ns);
    wait_ns(100.0);
    wait_link_up(5000.0);
    add_lines(8, 1, 4, 0, 0, 0);
    wait_acked(10000.0, what);
  endtask

  task automatic test_sweep_gray();
    int target;
    pair_percent   = 50;
    gap_percent    = 0;
    resend_timeout = 2000;
    set_fabric(ORDER_RANDOM, 4, 20);
    power_up(1);
    wait_link_up(2000.0);
    add_lines(100, 2, 20, 0, 0, 0);
    wait_acked(10000.0, "start");

    // fab_rst_n k fab_clk cycles after an epoch's last completion
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      void'(add_epoch(random_range(2, 12), 0));
      target = lines.size() - 1 - session_base;
      while (!(model.next_write > target && model.complete_prefix > target))
        @(posedge fab_clk);
      /* verilator unroll_disable */
      repeat (k) @(posedge fab_clk);
      #(random_range(5, 80) / 100.0);
      reset_and_recover(DOMAIN_FAB, 3.6, "fab_rst_n after a commit");
    end

    // rx_rst_n k rx_clk cycles after an epoch's last completion
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      void'(add_epoch(random_range(2, 12), 0));
      target = lines.size() - 1 - session_base;
      while (!(model.next_write > target && model.complete_prefix > target))
        @(posedge rx_clk);
      /* verilator unroll_disable */
      repeat (k) @(posedge rx_clk);
      #(random_range(5, 90) / 100.0);
      reset_and_recover(DOMAIN_RX, 4.0, "rx_rst_n after a commit");
    end

    // rx_rst_n k rx_clk cycles after a barrier's last flit
    /* verilator unroll_disable */
    for (int k = 0; k < 14; k++) begin
      void'(add_epoch(random_range(2, 12), 0));
      target = lines.size() - 1 - session_base;
      while (!(target < intact_ps.size() && intact_ps[target] > 0))
        @(posedge rx_clk);
      /* verilator unroll_disable */
      repeat (k) @(posedge rx_clk);
      #(random_range(5, 90) / 100.0);
      reset_and_recover(DOMAIN_RX, 4.0, "rx_rst_n after a barrier");
    end

    // fab_rst_n k fab_clk cycles after a barrier's last flit
    /* verilator unroll_disable */
    for (int k = 0; k < 14; k++) begin
      void'(add_epoch(random_range(2, 12), 0));
      target = lines.size() - 1 - session_base;
      while (!(target < intact_ps.size() && intact_ps[target] > 0))
        @(posedge fab_clk);
      /* verilator unroll_disable */
      repeat (k) @(posedge fab_clk);
      #(random_range(5, 80) / 100.0);
      reset_and_recover(DOMAIN_FAB, 3.6, "fab_rst_n after a barrier");
    end
    restarts_exact = 0;
    want_counters = 0;
  endtask

  // ==========================================================================
  // Test: resets together, from a random start, and reg_rst_n alone
  // ==========================================================================

  task automatic test_reset_all();
    logic [31:0] value;
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 2000;
    set_fabric(ORDER_RANDOM, 4, 60);

    // Power-up at the minimum length from whatever state the flops start in
    fab_rst_n = 1'b0;
    rx_rst_n  = 1'b0;
    reg_rst_n = 1'b0;
    #40.0;
    fab_rst_n = 1'b1;
    rx_rst_n  = 1'b1;
    reg_rst_n = 1'b1;
    wait_link_up(3000.0);
    add_lines(200, 1, 30, 10, 10, 50);

    // All three together in mid-traffic, each at its own minimum length
    wait_ns(random_range(300, 800));
    fork
      pulse_reset(DOMAIN_FAB, 3.6, 1);
      pulse_reset(DOMAIN_RX, 4.0, 1);
      pulse_reset(DOMAIN_REG, 40.0, 1);
    join
    wait_acked(20000.0, "after all resets");

    // All three together for 40 ns at random phases
    add_lines(200, 1, 30, 10, 10, 50);
    wait_ns(random_range(300, 800));
    fork
      pulse_reset_now(DOMAIN_FAB, 40.0);
      pulse_reset_now(DOMAIN_RX, 40.0);
      pulse_reset_now(DOMAIN_REG, 40.0);
    join
    wait_acked(20000.0, "after all resets for 40 ns");

    // reg_rst_n alone in mid-traffic: traffic continues
    begin
      int falls;
      falls = link_falls;
      add_lines(300, 1, 30, 10, 10, 50);
      wait_ns(random_range(300, 800));
      pulse_reset(DOMAIN_REG, 40.0, 1);
      wait_ns(500.0);

      // The reg_clk copy of a counter is cleared, and no snapshot can arrive
      // through the synchronizers by the first cycle after the reset ends
      if (writes_since_fab_reset == 0)
        note("no line written before the counter read after reg_rst_n");
      first_read_addr  = REG_LINES_APPLIED;
      first_read_value = 32'h0;
      pulse_reset(DOMAIN_REG, 40.0, 1);
      wait_ns(50.0);
      first_read_addr  = REG_ID;
      first_read_value = ID_VALUE;
      wait_acked(20000.0, "after reg_rst_n");
      if (link_falls != falls)
        fail("link_up fell during reg_rst_n alone");
      read_reg(REG_CTRL, value);
      if (value !== CTRL_DEFAULT)
        fail($sformatf("CTRL reads 0x%08h after reg_rst_n", value));
    end

    // fab_rst_n and rx_rst_n alone at the minimum length
    add_lines(200, 1, 30, 10, 10, 50);
    wait_ns(random_range(300, 800));
    pulse_reset(DOMAIN_RX, 4.0, 1);
    wait_ns(random_range(300, 800));
    pulse_reset(DOMAIN_FAB, 3.6, 1);
    wait_acked(20000.0, "after single resets");
    restarts_exact = 0;
    want_counters = 1;
  endtask

  // ==========================================================================
  // Test: register port
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    int          falls;
    int          earlier;
    pair_percent   = 50;
    gap_percent    = 10;
    resend_timeout = 2000;
    set_fabric(ORDER_RANDOM, 4, 40);
    power_up(0);

    // Map after reset
    u_csr.expect_read(REG_ID, ID_VALUE, "ID");
    u_csr.expect_read(REG_CTRL, CTRL_DEFAULT, "CTRL");
    /* verilator unroll_disable */
    for (int a = 12'h010; a <= 12'h01D; a++)
      if (a == 12'h01B)
        u_csr.expect_read(12'(a), 32'(expect_completion_errors), "COMPLETION_ERRORS after the stray completion");
      else if (a != 12'h015 && a != 12'h016 && a != 12'h017)
        u_csr.expect_read(12'(a), 32'h0, $sformatf("counter 0x%03h", a));
    begin
      logic [11:0] unmapped [13];
      unmapped = '{12'h003, 12'h004, 12'h00F, 12'h015, 12'h016, 12'h017, 12'h01E, 12'h01F, 12'h020, 12'h100,
                   12'h401, 12'h801, 12'hFFF};
      foreach (unmapped[i]) begin
        u_csr.write(unmapped[i], random32());
        u_csr.expect_read(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
      end
    end
    u_csr.write(REG_ID, 32'h1234_5678);
    u_csr.expect_read(REG_ID, ID_VALUE, "ID after a write");
    u_csr.write(REG_CRC_ERRORS, 32'h0000_00FF);
    u_csr.expect_read(REG_CRC_ERRORS, 32'h0, "CRC_ERRORS after a write");
    wait_link_up(3000.0);
    wait_ns(2200.0);
    u_csr.expect_read(REG_STATUS, 32'h1, "STATUS with the link up");

    // CTRL fields and credit_limit 0 reading as 128
    write_ctrl(1, 1, 0);
    u_csr.expect_read(REG_CTRL, 32'h0000_8003, "CTRL with credit_limit 0");
    write_ctrl(1, 1, 37);
    u_csr.expect_read(REG_CTRL, 32'h0000_2503, "CTRL with credit_limit 37");
    wait_config("credit_limit 37");
    add_lines(200, 1, 20, 10, 10, 50);
    wait_ns(200.0);
    credit_limit = 37;
    wait_acked(20000.0, "credit_limit 37");
    check_idle_credits("credit_limit 37");

    // apply_enable reaches the fab_clk domain
    write_ctrl(1, 0, 37);
    wait_config("apply_enable 0");
    apply_enabled = 0;
    earlier = u_fabric.write_count;
    add_lines(30, 2, 10, 0, 0, 0);
    wait_ns(3000.0);
    if (u_fabric.write_count != earlier)
      fail("lines written while CTRL.apply_enable is 0");
    credit_limit  = 128;
    apply_enabled = 1;
    write_ctrl(1, 1, 128);
    wait_config("apply_enable 1");
    wait_acked(20000.0, "apply_enable 1");
    check_idle_credits("credit_limit 128");

    // link_enable drops the link and restarts it
    falls = link_falls;
    add_lines(200, 1, 20, 10, 10, 50);
    wait_ns(400.0);
    write_ctrl(0, 1, 128);
    wait_ns(600.0);
    if (link_up !== 1'b0 || link_falls == falls)
      fail("link_up still 1 with CTRL.link_enable 0");
    wait_ns(2200.0);
    read_reg(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[3] !== 1'b0 || value[4] !== 1'b0)
      fail($sformatf("STATUS reads 0x%08h with link_enable 0, expected link_up, window_error and config_pending 0",
                     value));
    write_ctrl(1, 1, 128);
    expect_restart();
    wait_link_up(5000.0);
    wait_acked(20000.0, "link_enable set again");

    // reg_rst_n during a configuration transfer, with traffic running
    falls = link_falls;
    add_lines(200, 1, 20, 10, 10, 50);
    write_ctrl(1, 1, 16);
    wait_ns(random_range(5, 25));
    pulse_reset_now(DOMAIN_REG, 45.0);
    u_csr.expect_read(REG_CTRL, CTRL_DEFAULT, "CTRL after reg_rst_n");
    u_hub.credit_check = 0;
    wait_acked(20000.0, "reg_rst_n during a transfer");
    u_hub.credit_check = 1;
    check_idle_credits("defaults after reg_rst_n");
    if (link_falls != falls)
      fail("link_up fell during reg_rst_n");

    // A full window without a barrier
    resend_timeout = 100000;
    earlier = lines.size();
    void'(add_epoch(128, 0));
    lines[lines.size() - 1].line.barrier = 0;
    wait_ns(2500.0);
    window_error_allowed   = 1;
    window_errors_expected = 1;
    u_csr.expect_read(REG_WINDOW_ERRORS, 32'h1, "WINDOW_ERRORS after a full window");
    read_reg(REG_STATUS, value);
    if (value[3] !== 1'b1 || value[0] !== 1'b1)
      fail($sformatf("STATUS reads 0x%08h after a full window, expected window_error and link_up", value));
    lines[lines.size() - 1].line.barrier = 1;
    write_ctrl(0, 1, 128);
    wait_ns(300.0);
    write_ctrl(1, 1, 128);
    expect_restart();
    resend_timeout = 2000;
    wait_link_up(5000.0);
    wait_acked(20000.0, "after the window error");
    add_lines(50, 1, 20, 0, 0, 0);
    want_counters = 1;
  endtask

  // ==========================================================================
  // Test: OCC capture pulses
  // ==========================================================================

  // Clock pin edges counted by every macro model since the last clear
  function automatic void check_shift_edges(int window, int expected);
    for (int m = 0; m < 10; m++)
      if (mra_fault_pkg::rclk_edges[m] != expected || mra_fault_pkg::wclk_edges[m] != expected)
        fail($sformatf("shift %0d: macro %0d saw %0d read and %0d write clock edges, expected %0d", window, m,
                       mra_fault_pkg::rclk_edges[m], mra_fault_pkg::wclk_edges[m], expected));
  endfunction

  function automatic void check_no_edges(int window, string when);
    for (int m = 0; m < 10; m++)
      if (mra_fault_pkg::rclk_edges[m] != 0 || mra_fault_pkg::wclk_edges[m] != 0)
        fail($sformatf("capture %0d: macro %0d saw %0d read and %0d write clock edges %s", window, m,
                       mra_fault_pkg::rclk_edges[m], mra_fault_pkg::wclk_edges[m], when));
  endfunction

  // Two pulses one period apart, each closed, all clear of the scan_en edges
  function automatic void check_pulses(int window, int m, string name, int unsigned count, longint before_ps,
                                       longint rise_ps, longint fall_ps, longint period, longint from_ps,
                                       longint to_ps);
    if (count != 2) begin
      fail($sformatf("capture %0d: macro %0d %s saw %0d rising edges, expected 2", window, m, name, count));
      return;
    end
    if (rise_ps - before_ps != period)
      fail($sformatf("capture %0d: macro %0d %s pulses %0d ps apart, expected %0d", window, m, name,
                     rise_ps - before_ps, period));
    if (fall_ps < rise_ps + period * 4 / 10)
      fail($sformatf("capture %0d: macro %0d %s pulse too short or not closed", window, m, name));
    if (before_ps < from_ps || fall_ps > to_ps)
      fail($sformatf("capture %0d: macro %0d %s pulses within 20 ns of a scan_en edge", window, m, name));
  endfunction

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #5;
    scan_clk = 1'b0;
    #5;
  endtask

  task automatic test_occ();
    longint fall_ps;
    longint rise_ps;
    bit     high [2][10];
    logic   valid_at_freeze;
    power_up(0);
    wait_link_up(3000.0);
    add_lines(40, 2, 10, 0, 0, 0);
    wait_acked(10000.0, "functional traffic earlier test mode");

    // Macro clocks follow the fast clocks in functional mode
    mra_fault_pkg::clear_clock_edges();
    wait_ns(100.0);
    for (int m = 0; m < 10; m++)
      if (mra_fault_pkg::rclk_edges[m] < 100 || mra_fault_pkg::wclk_edges[m] < 90)
        fail($sformatf("functional mode: macro %0d clocks saw %0d and %0d edges in 100 ns", m,
                       mra_fault_pkg::rclk_edges[m], mra_fault_pkg::wclk_edges[m]));

    // Shift selected while lines issue, just after a fab_clk edge; the models
    // stand still from here on
    set_fabric(ORDER_EXACT, 0, 0);
    void'(add_epoch(128, 0));
    begin
      int earlier;
      earlier = u_fabric.write_count;
      while (u_fabric.write_count < earlier + 20)
        @(posedge fab_clk);
    end
    #0.1;
    frozen = 1;
    done_ps.delete();
    valid_at_freeze = line_valid;
    for (int m = 0; m < 10; m++) begin
      high[0][m] = mra_fault_pkg::rclk_rise_ps[m] > mra_fault_pkg::rclk_fall_ps[m];
      high[1][m] = mra_fault_pkg::wclk_rise_ps[m] > mra_fault_pkg::wclk_fall_ps[m];
    end
    scan_clock_free = 0;
    scan_clk  = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;

    // The clock mux passes the low scan_clk at once
    #0.05;
    for (int m = 0; m < 10; m++) begin
      if (high[0][m] && mra_fault_pkg::rclk_fall_ps[m] < mra_fault_pkg::rclk_rise_ps[m])
        fail($sformatf("macro %0d read clock still high after shift was selected", m));
      if (high[1][m] && mra_fault_pkg::wclk_fall_ps[m] < mra_fault_pkg::wclk_rise_ps[m])
        fail($sformatf("macro %0d write clock still high after shift was selected", m));
    end
    if (!high[0][9])
      note("read clock was low when shift was selected");
    wait_ns(30.0);

    // Shift, then capture requests with scan_clk low around scan_en edges;
    // fab_rst_n is held low through the first capture
    /* verilator unroll_disable */
    for (int window = 0; window < 4; window++) begin
      mra_fault_pkg::clear_clock_edges();
      /* verilator unroll_disable */
      repeat (8) scan_pulse();
      wait_ns(5.0);
      check_shift_edges(window, 8);
      mra_fault_pkg::clear_clock_edges();
      if (window == 0)
        fab_rst_n = 1'b0;
      wait_ns(20.0);
      fall_ps = now_ps();
      scan_en = 1'b0;
      wait_ns(20.0);
      check_no_edges(window, "within 20 ns of scan_en falling");
      wait_ns(5.0);
      scan_pulse();
      wait_ns(100.0);
      rise_ps = now_ps();
      scan_en = 1'b1;
      wait_ns(20.0);
      for (int m = 0; m < 10; m++) begin
        check_pulses(window, m, "read clock (fab_clk)", mra_fault_pkg::rclk_edges[m],
                     mra_fault_pkg::rclk_before_ps[m], mra_fault_pkg::rclk_rise_ps[m],
                     mra_fault_pkg::rclk_fall_ps[m], fab_period_ps, fall_ps + 20000, rise_ps - 20000);
        check_pulses(window, m, "write clock (rx_clk)", mra_fault_pkg::wclk_edges[m],
                     mra_fault_pkg::wclk_before_ps[m], mra_fault_pkg::wclk_rise_ps[m],
                     mra_fault_pkg::wclk_fall_ps[m], rx_period_ps, fall_ps + 20000, rise_ps - 20000);
      end

      // In test mode fab_rst_n acts directly, so both pulses clear line_valid
      if (window == 0) begin
        if (valid_at_freeze !== 1'b1)
          note("line_valid was 0 when the block was frozen");
        if (line_valid !== 1'b0)
          fail("line_valid not 0 after a capture with fab_rst_n asserted in test mode");
        fab_rst_n = 1'b1;
      end
      wait_ns(5.0);
    end
    skip_finish = 1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real phase_fab;
    real phase_rx;
    real phase_reg;
    real phase_scan;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", fab_period_ns))
      fab_period_ns = 0.888888;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 400;
    seed_random(seed);

    fab_period_ps = longint'(fab_period_ns * 1000.0 + 0.5);
    rx_period_ps  = 1000;
    fab_high_ns   = (fab_period_ps / 2) / 1000.0;
    fab_low_ns    = (fab_period_ps - fab_period_ps / 2) / 1000.0;

    fab_clk   = 1'b0;
    rx_clk    = 1'b0;
    reg_clk   = 1'b0;
    scan_clk  = 1'b0;
    fab_rst_n = 1'b1;
    rx_rst_n  = 1'b1;
    reg_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;

    phase_fab  = random_range(0, 888) / 1000.0;
    phase_rx   = random_range(0, 999) / 1000.0;
    phase_reg  = random_range(0, 9999) / 1000.0;
    phase_scan = random_range(0, 9999) / 1000.0;
    note($sformatf("test %s seed %0d, fab_clk %0d ps", test_name, seed, fab_period_ps));

    // Resets fall at 1 ps so that their synchronizers see an edge from any start state
    #0.001;
    fab_rst_n = 1'b0;
    rx_rst_n  = 1'b0;
    reg_rst_n = 1'b0;
    note($sformatf("phases: fab %0.3f ns, rx %0.3f ns", phase_fab, phase_rx));

    fork
      run_clock_fab(phase_fab);
      run_clock_rx(phase_rx);
      run_clock_reg(phase_reg);
      run_clock_scan(phase_scan);
      watchdog();
    join_none

    case (test_name)
      "workload":     test_workload();
      "crc":          test_crc();
      "ecc":          test_ecc();
      "hazard":       test_hazard();
      "order":        test_order();
      "reset_fab":    test_reset_fab();
      "reset_rx":     test_reset_rx();
      "sweep_config": test_sweep_config();
      "sweep_gray":   test_sweep_gray();
      "reset_all":    test_reset_all();
      "registers":    test_registers();
      "occ":          test_occ();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        skip_finish = 1;
      end
    endcase
    if (skip_finish)
      report();
    else
      finish_run(want_counters);
  end

endmodule
