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

  // Completion pins: the fabric model's, or one placed by a directed case
  logic                   fabric_cpl_valid;
  logic [6:0]             fabric_cpl_tag;
  logic                   placed_cpl_valid = 1'b0;
  logic [6:0]             placed_cpl_tag   = '0;

  assign line_cpl_valid = placed_cpl_valid ? 1'b1 : fabric_cpl_valid;
  assign line_cpl_tag   = placed_cpl_valid ? placed_cpl_tag : fabric_cpl_tag;

  mra_fabric u_fabric (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .line_valid      (line_valid),
    .line_addr       (line_addr),
    .line_data       (line_data),
    .line_check      (line_check),
    .line_tag        (line_tag),
    .line_credit     (line_credit),
    .line_cpl_valid  (fabric_cpl_valid),
    .line_cpl_tag    (fabric_cpl_tag)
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

  localparam logic [31:0] ID_VALUE              = 32'h4D52_4102;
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
    reg_t0_ps = now_ps();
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
  task automatic check_counters(real idle_ns = 2200.0);
    int crc_low;
    wait_ns(idle_ns);
    if (rx_counts_exact) begin
      expect_counter(REG_CRC_ERRORS, "CRC_ERRORS", cap(expect_crc_errors),
                     cap(expect_crc_errors + expect_crc_ambiguous));
      expect_counter(REG_FRAMING_ERRORS, "FRAMING_ERRORS", cap(expect_framing_errors - framing_slack),
                     cap(expect_framing_errors));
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
    expect_counter(REG_COMPLETION_ERRORS, "COMPLETION_ERRORS", cap(expect_completion_errors - completion_slack),
                   cap(expect_completion_errors));
    expect_counter(REG_LINES_APPLIED, "LINES_APPLIED", (writes_since_fab_reset - writes_slack) % 65536,
                   writes_since_fab_reset % 65536);
    if (fab_counts_exact)
      expect_counter(REG_EPOCHS_COMMITTED, "EPOCHS_COMMITTED", (epochs_since_fab_reset - epochs_slack) % 65536,
                     epochs_since_fab_reset % 65536);
    else
      expect_counter(REG_EPOCHS_COMMITTED, "EPOCHS_COMMITTED",
                     (epochs_acked_since_fab_reset - epochs_slack) % 65536, epochs_since_fab_reset % 65536);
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

  // A line of another address behind the first write, held only for a
  // credit. Once the credit returns it must issue, although the first write's
  // completion is still withheld.
  task automatic trace_other_address(int credit_after);
    string what;
    int    base;
    int    first;
    what = $sformatf("held line of another address, credit %0d cycles after the first write", credit_after);
    wait_acked(5000.0, what);
    hold_credits(1, what);
    base = u_fabric.write_count;
    u_fabric.script_latency = '{-1, 2};
    u_fabric.script_credit  = '{credit_after, -1};
    first = add_epoch(2, 0);
    lines[first].group = GROUP_WITH_NEXT;
    if (lines[first + 1].line.addr == lines[first].line.addr)
      lines[first + 1].line.addr = ~lines[first].line.addr;
    wait_fabric_writes(base + 1, 3000, what);
    if (errors > 0)
      return;
    /* verilator unroll_disable */
    repeat (credit_after + 60) @(posedge fab_clk);
    if (u_fabric.write_count != base + 2)
      fail($sformatf("%s: second line not issued within 60 cycles of the credit, the first still outstanding",
                     what));
    else
      note($sformatf("%s: issued with the first write outstanding", what));
    u_fabric.release_withheld = 1;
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
      trace_other_address(TAG_TABLE_CREDIT[i]);
    end
    foreach (OUTPUT_STAGE_COMPLETION[i])
      trace_output_stage(OUTPUT_STAGE_COMPLETION[i]);
    u_fabric.end_script();
  endtask

  // Tag of every write, taken at the edge after its launch
  int launched_tags [$];

  always @(posedge fab_clk)
    if (!frozen && fab_rst_n && line_valid === 1'b1)
      launched_tags.push_back(int'(line_tag));

  // Scripted fabric: use up the credits that the block holds
  task automatic spend_credits(string what);
    int base;
    while (credits_seen - writes_seen > 0 && errors == 0) begin
      base = u_fabric.write_count;
      u_fabric.script_latency.push_back(2);
      u_fabric.script_credit.push_back(-1);
      void'(add_epoch(1, 0));
      wait_fabric_writes(base + 1, 3000, what);
      wait_acked(5000.0, what);
    end
  endtask

  // Completion ahead of its write. The block is idle with no credit, and a
  // one-line epoch has been read and waits for one. A credit is sampled at
  // an edge chosen by the case, and the write launches a fixed number of
  // edges later (lead, found by a probe without a completion). A completion
  // for the write's tag is presented early cycles before the cycle in which
  // line_valid presents the write, so early = 1 is sampled at the launch
  // edge. Before that cycle the tag is not outstanding, so the completion
  // must be ignored and counted, and the epoch must wait for the write's
  // own completion. In the cycle of line_valid (early = 0) it completes the
  // write. A probe (early < 0) places no completion and returns lead and tag.
  task automatic trace_early_completion(int early, inout int lead, inout int tag);
    string       what;
    int          base;
    int          pulses;
    int          acked;
    longint      grant_cycle;
    longint      launch;
    longint      sample;
    longint      sample_ps;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int          errors_seen;
    errors_seen = errors;
    if (early < 0)
      what = "early completion probe";
    else if (early == 0)
      what = "completion in the cycle of line_valid";
    else
      what = $sformatf("completion %0d cycles before its write", early);
    wait_acked(5000.0, what);
    spend_credits(what);
    wait_ns(300.0);
    read_reg(REG_COMPLETION_ERRORS, errors_before);

    // The line read and waiting for a credit
    base = u_fabric.write_count;
    u_fabric.script_latency.push_back((early < 0) ? 4 : -1);
    u_fabric.script_credit.push_back(-1);
    void'(add_epoch(1, 0));
    wait_ns(400.0);
    if (u_fabric.write_count != base || credits_seen - writes_seen != 0) begin
      fail($sformatf("%s: a write without a credit, or a credit held", what));
      return;
    end

    // Credit sampled at grant_cycle + 2, the write launched lead edges later
    @(posedge fab_clk);
    #0.05;
    grant_cycle = u_fabric.cycle + 10;
    launch      = grant_cycle + 2 + lead;
    sample      = launch + 1 - early;
    sample_ps   = -1;
    while (u_fabric.cycle <= launch + 2) begin
      if (u_fabric.cycle == grant_cycle)
        u_fabric.script_grant = 1;
      if (early >= 0 && u_fabric.cycle == sample - 1) begin
        #0.05;
        placed_cpl_tag   = 7'(tag);
        placed_cpl_valid = 1'b1;
      end
      else if (early >= 0 && u_fabric.cycle == sample) begin
        sample_ps = u_fabric.last_edge_ps;
        #0.05;
        placed_cpl_valid = 1'b0;
      end
      if (early == 0 && u_fabric.cycle == sample && tag_busy[tag]) begin
        // The model's own bookkeeping of a completion that it did not drive
        tag_busy[tag] = 0;
        outstanding--;
        void'(u_fabric.withheld.pop_back());
        completion_seen(tag, sample_ps);
      end
      @(posedge fab_clk);
      #0.05;
    end
    if (u_fabric.write_count != base + 1) begin
      fail($sformatf("%s: no write after the credit", what));
      return;
    end
    note($sformatf("%s: launch at cycle %0d, tag %0d, credit sampled at %0d", what, u_fabric.launch_cycles[base],
                   launched_tags[launched_tags.size() - 1], grant_cycle + 2));
    if (early < 0) begin
      lead = int'(u_fabric.launch_cycles[base] - grant_cycle - 2);
      tag  = launched_tags[launched_tags.size() - 1];
      wait_acked(5000.0, what);
      return;
    end
    if (u_fabric.launch_cycles[base] != launch || launched_tags[launched_tags.size() - 1] != tag) begin
      fail($sformatf("%s: write launched at cycle %0d with tag %0d, expected cycle %0d and tag %0d", what,
                     u_fabric.launch_cycles[base], launched_tags[launched_tags.size() - 1], launch, tag));
      return;
    end

    // In the cycle of line_valid: the write completes and is acknowledged
    if (early == 0) begin
      wait_acked(2000.0, what);
      wait_ns(300.0);
      read_reg(REG_COMPLETION_ERRORS, errors_after);
      if (errors_after != errors_before)
        fail($sformatf("%s: COMPLETION_ERRORS went from %0d to %0d, expected no change", what, errors_before,
                       errors_after));
      if (errors == errors_seen)
        note($sformatf("%s: the write completed and was acknowledged", what));
      return;
    end

    // Earlier: counted, and the epoch waits for the write's own completion
    expect_completion_errors++;
    record_event(EVENT_COMPLETION, sample_ps);
    pulses = u_hub.ack_pulses;
    acked  = acked_lines;
    wait_ns(300.0);
    read_reg(REG_COMPLETION_ERRORS, errors_after);
    if (errors_after != errors_before + 1)
      fail($sformatf("%s: COMPLETION_ERRORS went from %0d to %0d, expected one more", what, errors_before,
                     errors_after));
    if (u_hub.ack_pulses != pulses || acked_lines != acked)
      fail($sformatf("%s: the epoch was acknowledged while its write is still held", what));
    u_fabric.release_withheld = 1;
    wait_acked(2000.0, what);
    if (errors == errors_seen)
      note($sformatf("%s: ignored and counted, the epoch acknowledged after the write's own completion", what));
  endtask

  task automatic early_completion_traces();
    int lead [2];
    int tag [2];
    u_fabric.scripted = 1;
    gap_percent = 0;
    lead = '{0, 0};
    tag  = '{0, 0};
    trace_early_completion(-1, lead[0], tag[0]);
    trace_early_completion(-1, lead[1], tag[1]);
    if (lead[0] != lead[1] || tag[0] != tag[1])
      fail($sformatf("early completion probes: launch %0d and %0d edges after the credit, tags %0d and %0d",
                     lead[0], lead[1], tag[0], tag[1]));
    else
      /* verilator unroll_disable */
      for (int early = 8; early >= 0; early--)
        trace_early_completion(early, lead[0], tag[0]);
    u_fabric.end_script();
  endtask

  // Ack table trace of models section 5.1: three one-line epochs whose
  // completions are sampled on three consecutive fab_clk edges, so the commit
  // count steps three times within two rx_clk cycles. With eight epochs the
  // count steps eight times in a row, as often as the eight-entry table
  // allows, and every acknowledge must still advance.
  task automatic trace_ack_table(int round, int epochs);
    string  what;
    int     base;
    int     done;
    int     pulses;
    longint span;
    if (epochs == 3)
      what = $sformatf("ack table trace %0d", round);
    else
      what = $sformatf("ack table trace %0d with %0d epochs", round, epochs);
    wait_acked(5000.0, what);
    hold_credits(epochs, what);
    base = u_fabric.write_count;
    done = u_fabric.completion_cycles.size();
    u_fabric.script_latency.delete();
    u_fabric.script_credit.delete();
    /* verilator unroll_disable */
    repeat (epochs) begin
      u_fabric.script_latency.push_back(-1);
      u_fabric.script_credit.push_back(-1);
      void'(add_epoch(1, 0));
    end
    wait_fabric_writes(base + epochs, 3000, what);
    /* verilator unroll_disable */
    repeat (20 + round) @(posedge fab_clk);
    pulses = u_hub.ack_pulses;
    u_fabric.release_withheld = epochs;
    wait_acked(2000.0, what);
    /* verilator unroll_disable */
    repeat (40) @(posedge rx_clk);
    if (u_fabric.completion_cycles.size() != done + epochs) begin
      fail($sformatf("%s: %0d completions taken, expected %0d", what, u_fabric.completion_cycles.size() - done,
                     epochs));
      return;
    end
    span = u_fabric.completion_cycles[done + epochs - 1] - u_fabric.completion_cycles[done];
    if (span != epochs - 1)
      fail($sformatf("%s: completions spread over %0d cycles, expected %0d", what, span, epochs - 1));
    pulses = u_hub.ack_pulses - pulses;
    if (pulses < 1 || pulses > epochs)
      fail($sformatf("%s: %0d acknowledge pulses for %0d epochs", what, pulses, epochs));
    else
      note($sformatf("%s: %0d commits on consecutive fab_clk edges, %0d acknowledge pulses", what, epochs, pulses));
  endtask

  task automatic ack_table_traces();
    u_fabric.scripted = 1;
    gap_percent = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < 9; round++)
      trace_ack_table(round, 3);
    /* verilator unroll_disable */
    for (int round = 0; round < 9; round++)
      trace_ack_table(round, 8);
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
    string       what;
    int          base;
    logic [31:0] status;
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

    // Both sides are still restarting, the fab_clk side draining its writes
    read_reg(REG_STATUS, status);
    if (status[2:0] !== 3'b110)
      fail($sformatf("%s: STATUS reads 0x%08h while the restart waits for a write, expected bits 2:0 = 110", what,
                     status));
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

  // STOP_LENGTH: a double-bit error in the stored header of a one-line
  // epoch sent to an idle link. No write is outstanding, the configuration
  // stays loaded and no register write is on its way, so the handshake ends
  // before the stop count, and link_up is 0 for STOP_CYCLES + 1 rx_clk
  // cycles (specification section 4.2).
  localparam int STOP_LENGTH = 33;

  task automatic trace_stop_length();
    string what;
    int    first;
    int    cycles;
    what = "STOP_LENGTH trace";
    quiet_link(what);
    first = add_epoch(1, 0);
    lines[first].header_flip_mask = header_flips(2);
    expect_restart();
    cycles = 0;
    while (link_up !== 1'b0 && cycles < 2000) begin
      @(posedge rx_clk);
      cycles++;
    end
    if (link_up !== 1'b0)
      fail($sformatf("%s: link_up still 1 2000 rx_clk cycles after the line was queued", what));
    cycles = 0;
    while (link_up !== 1'b1 && cycles < 2000) begin
      @(posedge rx_clk);
      cycles++;
    end
    if (link_up !== 1'b1)
      fail($sformatf("%s: link_up still 0 2000 rx_clk cycles after it fell", what));
    /* verilator unroll_disable */
    repeat (2) @(posedge rx_clk);
    if (u_hub.last_down_cycles != STOP_LENGTH)
      fail($sformatf("%s: link_up 0 for %0d rx_clk cycles after a header error on an idle link, expected %0d",
                     what, u_hub.last_down_cycles, STOP_LENGTH));
    wait_acked(10000.0, what);
    note($sformatf("%s: link_up 0 for %0d rx_clk cycles", what, u_hub.last_down_cycles));
  endtask

  task automatic restart_traces();
    gap_percent = 0;
    trace_drain_tags();
    trace_stop_before_up();
    trace_stop_length();
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      trace_count_delay(k);
    gap_percent = 10;
  endtask

  // ==========================================================================
  // Macro accesses of error and reset traffic
  // ==========================================================================

  // The link monitor follows the framing of interface section 3.3 over the
  // flits that the block takes, and the acceptance of section 3.4. The hub
  // sends only below the credit limit, so a header is refused only when its
  // line is already stored in the session, or when it is header 1 naming
  // header 0's slot. Counts restart at each window. The monitor runs on from
  // the first window so that it knows every line stored in the session.
  //
  // A flit sampled with link_up 1 is taken. When link_up falls within the
  // three cycles after it, the block may already have dropped it (the
  // receive state clears as the restart is requested), so its accesses are
  // counted as possible, not certain.
  localparam int ACCESS_SURE     = 0;
  localparam int ACCESS_POSSIBLE = 1;

  // Lines read and not issued that a restart can discard: the macro
  // register, the two skid entries, the check stage and the issue stage
  // (specification section 3.3)
  localparam int READS_IN_FLIGHT = 5;

  typedef struct {
    logic [255:0] flit;
    bit           valid;
    bit           head;
    bit           up;
  } watch_flit_t;

  bit           access_watch = 0;
  int           access_falls;
  int           access_issued;
  int           access_halves [2][2];
  int           access_stored [2];
  bit           session_stored [int];

  watch_flit_t  watch_queue [$];
  bit           watch_down;
  int           watch_lines;
  int           watch_next;
  int           watch_accepted [2];
  int           watch_written [2];
  logic [127:0] watch_header [2];
  logic [511:0] watch_data [2];

  // Header flit or data flit taken by the block, with its accesses certain
  // or possible
  function automatic void watch_take(watch_flit_t entry, int kind);
    logic [127:0] header [2];
    int           line;
    int           half;
    if (entry.head) begin
      header[0]   = entry.flit[127:0];
      header[1]   = entry.flit[255:128];
      watch_next  = 0;
      watch_lines = 0;
      if (!header[0][88])
        return;
      watch_lines = header[1][88] ? 2 : 1;
      for (int i = 0; i < watch_lines; i++) begin
        watch_header[i]   = header[i];
        watch_written[i]  = ACCESS_SURE;
        watch_accepted[i] = session_stored.exists(int'(header[i][31:0])) ? -1 : kind;
      end
      if (watch_lines == 2 && header[1][6:0] == header[0][6:0])
        watch_accepted[1] = -1;
      return;
    end

    // Data flit of a due line; a stray one is dropped
    if (watch_next >= 2 * watch_lines)
      return;
    line = watch_next / 2;
    half = watch_next % 2;
    watch_next++;
    if (watch_accepted[line] < 0)
      return;
    if (kind == ACCESS_POSSIBLE || watch_accepted[line] == ACCESS_POSSIBLE)
      watch_written[line] = ACCESS_POSSIBLE;
    access_halves[half][watch_written[line]]++;
    watch_data[line][256*half +: 256] = entry.flit;
    if (half == 1 && crc32(watch_header[line][95:0], watch_data[line]) == watch_header[line][127:96]) begin
      access_stored[watch_written[line]]++;
      if (watch_written[line] == ACCESS_SURE)
        session_stored[int'(watch_header[line][31:0])] = 1;
    end
  endfunction

  // Each flit is judged three edges after the block sampled it, once
  // link_up is known for the cycles that follow
  always @(posedge rx_clk) if (access_watch && !frozen) begin
    watch_flit_t entry;
    entry.flit  = link_flit;
    entry.valid = link_flit_valid === 1'b1;
    entry.head  = link_flit_head === 1'b1;
    entry.up    = link_up === 1'b1;
    watch_queue.push_back(entry);
    if (watch_queue.size() > 3) begin
      entry = watch_queue.pop_front();
      if (!entry.up) begin
        if (!watch_down)
          access_falls++;
        watch_down  = 1;
        watch_lines = 0;
        watch_next  = 0;
      end
      else begin
        if (watch_down)
          session_stored.delete();
        watch_down = 0;
        if (entry.valid)
          watch_take(entry, (watch_queue[0].up && watch_queue[1].up && watch_queue[2].up) ? ACCESS_SURE
                                                                                          : ACCESS_POSSIBLE);
      end
    end
  end

  // A line cut short after its first data flit by a header flit with line
  // header 0 absent, which ends the line, counts two framing errors and is
  // dropped (specification section 3.2). The line's accesses are those of a
  // line cut short, and the time-out resend stores it.
  task automatic cut_by_absent_header();
    string what;
    int    first;
    what = "line cut short by a header flit with header 0 absent";
    wait_acked(5000.0, what);
    first = add_epoch(1, 0);
    lines[first].frame_cut = 1;
    while (!u_hub.cut_pending)
      @(posedge rx_clk);
    u_hub.absent_header_request++;
    wait_acked(10000.0, what);
    note($sformatf("%s: resent after the time-out, written and acknowledged", what));
  endtask

  // Counts from here on, with the block idle and every line read issued
  task automatic access_window_start();
    if (!access_watch) begin
      watch_queue.delete();
      watch_down  = link_up !== 1'b1;
      watch_lines = 0;
      watch_next  = 0;
      session_stored.delete();
    end
    mra_fault_pkg::clear_clock_edges();
    access_halves = '{'{0, 0}, '{0, 0}};
    access_stored = '{0, 0};
    access_falls  = 0;
    access_issued = u_fabric.write_count;
    access_watch  = 1;
  endtask

  // Edges of one macro clock pin against their bounds
  function automatic void check_macro_edges(string what, int m, string pin, int unsigned edges, int low, int high);
    if (int'(edges) < low || int'(edges) > high) begin
      if (low == high)
        fail($sformatf("macro accesses, %s: macro %0d saw %0d %s edges, expected %0d", what, m, edges, pin, low));
      else
        fail($sformatf("macro accesses, %s: macro %0d saw %0d %s edges, expected %0d to %0d", what, m, edges, pin,
                       low, high));
    end
  endfunction

  // Edges of specification section 11.3 over the window, with every line
  // acknowledged. Half 0 of a line writes data macros 0 to 4 and the header
  // macro, half 1 data macros 4 to 8, and a read is made at all ten macros.
  // Without a restart every count is exact, and every stored line is read
  // once and issued. A restart discards at most the lines in flight between
  // read and issue, and every resent line is written and read again.
  task automatic access_window_check(string what);
    int first [2];
    int second [2];
    int reads [2];
    int issued;
    wait_ns(100.0);
    issued = u_fabric.write_count - access_issued;
    first  = '{access_halves[0][ACCESS_SURE], access_halves[0][ACCESS_SURE] + access_halves[0][ACCESS_POSSIBLE]};
    second = '{access_halves[1][ACCESS_SURE], access_halves[1][ACCESS_SURE] + access_halves[1][ACCESS_POSSIBLE]};
    if (access_falls == 0)
      reads = '{issued, issued};
    else
      reads = '{issued, issued + READS_IN_FLIGHT * access_falls};
    if (access_falls == 0 && access_stored[ACCESS_SURE] != issued)
      fail($sformatf("macro accesses, %s: %0d lines stored and %0d issued without a restart", what,
                     access_stored[ACCESS_SURE], issued));
    if (reads[1] > access_stored[ACCESS_SURE] + access_stored[ACCESS_POSSIBLE])
      reads[1] = access_stored[ACCESS_SURE] + access_stored[ACCESS_POSSIBLE];
    for (int m = 0; m < 10; m++) begin
      check_macro_edges(what, m, "read", mra_fault_pkg::rclk_edges[m], reads[0], reads[1]);
      if (m < 4 || m == 9)
        check_macro_edges(what, m, "write", mra_fault_pkg::wclk_edges[m], first[0], first[1]);
      else if (m == 4)
        check_macro_edges(what, m, "write", mra_fault_pkg::wclk_edges[m], first[0] + second[0], first[1] + second[1]);
      else
        check_macro_edges(what, m, "write", mra_fault_pkg::wclk_edges[m], second[0], second[1]);
    end
    note($sformatf("macro accesses, %s: %0d link restarts, %0d issued, reads %0d (%0d to %0d), %s",
                   what, access_falls, issued, mra_fault_pkg::rclk_edges[0], reads[0], reads[1],
                   $sformatf("first halves %0d (%0d to %0d), second halves %0d (%0d to %0d)",
                             mra_fault_pkg::wclk_edges[0], first[0], first[1], mra_fault_pkg::wclk_edges[8],
                             second[0], second[1])));

    // Idle block
    mra_fault_pkg::clear_clock_edges();
    wait_ns(200.0);
    for (int m = 0; m < 10; m++)
      if (mra_fault_pkg::rclk_edges[m] != 0 || mra_fault_pkg::wclk_edges[m] != 0)
        fail($sformatf("macro accesses, %s: macro %0d saw %0d read and %0d write edges in 200 ns idle, expected 0",
                       what, m, mra_fault_pkg::rclk_edges[m], mra_fault_pkg::wclk_edges[m]));
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  // 128 one-line epochs fill the window while apply_enable is 0, with 200
  // write credits returned, and are then released together. Every
  // completion comes exactly OUTSTANDING cycles after its write, so every
  // epoch commits while lines issue, one per cycle.
  task automatic one_line_backlog(inout int worst);
    string what;
    int    first;
    int    last;
    int    cycles;
    int    rate;
    int    earlier;
    real   start;
    what = "128 one-line epochs";
    wait_acked(20000.0, what);
    write_ctrl(1, 0, 128);
    wait_config("apply_enable 0 for one-line epochs");
    apply_enabled = 0;
    earlier = u_fabric.write_count;
    first   = lines.size();
    /* verilator unroll_disable */
    repeat (128)
      void'(add_epoch(1, 0));
    last  = lines.size() - 1;
    start = $realtime;
    while ((u_hub.received_prefix <= seq_of(last) || credits_seen - writes_seen < u_fabric.credit_pool) &&
           $realtime - start < 5000.0)
      @(posedge rx_clk);
    if (u_hub.received_prefix <= seq_of(last) || credits_seen - writes_seen < u_fabric.credit_pool)
      fail($sformatf("%s: %0d of 128 lines received and %0d credits held before apply_enable, expected all and %0d",
                     what, u_hub.received_prefix - seq_of(first), credits_seen - writes_seen, u_fabric.credit_pool));
    if (u_fabric.write_count != earlier)
      fail($sformatf("%s: %0d lines written while apply_enable is 0", what, u_fabric.write_count - earlier));
    write_ctrl(1, 1, 128);
    apply_enabled = 1;
    wait_acked(20000.0, what);
    cycles = edges_in(fab_t0_ps, fab_period_ps, write_launch_ps[seq_of(first)] - fab_period_ps,
                      write_launch_ps[seq_of(last)]);
    rate = 128 * 1000 / cycles;
    note($sformatf("%s: 128 lines issued in %0d fab_clk cycles", what, cycles));
    if (cycles > 128)
      fail($sformatf("%s released together: issued in %0d fab_clk cycles, expected 128", what, cycles));
    if (rate < worst)
      worst = rate;
  endtask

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
    one_line_backlog(worst);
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
    access_window_start();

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
    cut_by_absent_header();
    wait_acked(20000.0, "link traces");
    access_window_check("crc");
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
    access_window_start();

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
    access_window_check("ecc, stored word errors");
    access_window_start();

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
    access_window_check("ecc, single errors at every position");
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
    early_completion_traces();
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
    barrier_latency_cases();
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
    access_window_start();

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
    config_over_fab_reset();
    counters_over_held_reset(DOMAIN_FAB);
    writes_over_held_reset(DOMAIN_FAB);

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
    clear_over_held_reset(DOMAIN_FAB);
    access_window_check("reset_fab");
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
    access_window_start();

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
    restarts_around_rx_reset();
    counters_over_held_reset(DOMAIN_RX);
    writes_over_held_reset(DOMAIN_RX);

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
    clear_over_held_reset(DOMAIN_RX);
    wait_acked(20000.0, "reset_rx");
    access_window_check("reset_rx");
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
    access_window_start();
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
    clear_reset_cases();
    transfer_reset_cases();
    access_window_check("sweep_config");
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
    access_window_start();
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
    access_window_check("sweep_gray");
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
    access_window_start();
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
    access_window_check("reset_all");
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
    ack_cleared_by_link_enable();
    credit_limit_window_error();
    counter_clear_cases();
    add_lines(50, 1, 20, 0, 0, 0);
    want_counters = 1;
  endtask

  // link_ack_seq and link_ack_epoch read 0 in every cycle with link_up 0,
  // also in the first cycle after a restart by CTRL.link_enable = 0 that
  // follows acknowledged traffic
  task automatic ack_cleared_by_link_enable();
    string what;
    int    down;
    int    held;
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      what = $sformatf("acknowledge after link_enable 0, round %0d", round);
      add_lines(20, 1, 6, 0, 0, 0);
      wait_acked(10000.0, what);
      wait_ns(random_range(100, 300) + round * 0.25);
      if (link_ack_seq === 32'h0 && link_ack_epoch === 16'h0)
        fail($sformatf("%s: no acknowledge held before the write", what));
      held = errors;
      down = 0;
      fork
        write_ctrl(0, 1, 128);
        while (down < 40) begin
          @(posedge rx_clk);
          if (link_up === 1'b0 && rx_rst_n) begin
            down++;
            if (link_ack_seq !== 32'h0 || link_ack_epoch !== 16'h0)
              fail($sformatf("%s: link_ack_seq %0d, link_ack_epoch 0x%04h in cycle %0d with link_up 0, expected 0",
                             what, link_ack_seq, link_ack_epoch, down));
          end
        end
      join
      write_ctrl(1, 1, 128);
      expect_restart();
      wait_link_up(5000.0);
      if (errors == held)
        note($sformatf("%s: link_ack_seq and link_ack_epoch 0 in the first 40 cycles with link_up 0", what));
    end
  endtask

  // An epoch longer than CTRL.credit_limit stalls the link once every
  // granted line has arrived, with no barrier among them. That is a window
  // error, counted once, with the link kept up until software restarts it.
  // Epochs of up to credit_limit lines raise none.
  task automatic credit_limit_window_error();
    string       what;
    logic [31:0] value;
    logic [31:0] status;
    int          falls;
    int          first;
    int          earlier;
    int          sizes [8];
    int          held;
    held  = errors;
    what  = "epoch of eight lines with credit_limit 4";
    sizes = '{4, 1, 2, 3, 4, 4, 3, 1};
    wait_acked(20000.0, what);
    u_csr.write(REG_CTRL, 32'h0000_0402);
    wait_ns(300.0);
    credit_limit = 4;
    u_csr.write(REG_CTRL, 32'h0000_0403);
    expect_restart();
    wait_link_up(5000.0);
    wait_ns(300.0);
    read_reg(REG_STATUS, status);

    // Epochs of one to four lines: no window error
    foreach (sizes[i])
      void'(add_epoch(sizes[i], 0));
    wait_acked(20000.0, "epochs of up to credit_limit 4 lines");
    check_idle_credits("epochs of up to credit_limit 4 lines");
    wait_ns(300.0);
    expect_counter(REG_WINDOW_ERRORS, "WINDOW_ERRORS after epochs of up to credit_limit lines",
                   window_errors_expected, window_errors_expected);
    read_reg(REG_STATUS, value);
    if (value[3] === 1'b1 && status[3] !== 1'b1)
      fail($sformatf("epochs of up to credit_limit 4 lines: STATUS reads 0x%08h, window_error set", value));

    // Eight lines, the barrier on the last: four are granted
    falls          = link_falls;
    resend_timeout = 100000;
    earlier        = u_fabric.write_count;
    first          = add_epoch(8, 0);
    wait_ns(2000.0);
    if (u_hub.limit != seq_of(first) + 4 || u_hub.next_seq != seq_of(first) + 4)
      fail($sformatf("%s: credit limit %0d and %0d lines sent, expected %0d for both", what, u_hub.limit,
                     u_hub.next_seq, seq_of(first) + 4));
    if (u_fabric.write_count != earlier)
      fail($sformatf("%s: a line written before the barrier arrived", what));
    window_error_allowed = 1;
    window_errors_expected++;
    expect_counter(REG_WINDOW_ERRORS, "WINDOW_ERRORS after an epoch longer than credit_limit",
                   window_errors_expected, window_errors_expected);
    read_reg(REG_STATUS, value);
    if (value[3] !== 1'b1 || value[0] !== 1'b1)
      fail($sformatf("%s: STATUS reads 0x%08h, expected window_error and link_up", what, value));

    // Counted once, and the link stays up
    wait_ns(1500.0);
    expect_counter(REG_WINDOW_ERRORS, "WINDOW_ERRORS 1.5 us later", window_errors_expected, window_errors_expected);
    if (link_falls != falls || link_up !== 1'b1)
      fail($sformatf("%s: link_up fell at the window error", what));

    // Restart with the default limit, and the hub resends the epoch
    write_ctrl(0, 1, 128);
    wait_ns(300.0);
    credit_limit = 128;
    write_ctrl(1, 1, 128);
    expect_restart();
    resend_timeout = 2000;
    wait_link_up(5000.0);
    wait_acked(20000.0, "after the window error of credit_limit 4");
    if (errors == held)
      note($sformatf("%s: window error counted once with the link up", what));
  endtask

  // ==========================================================================
  // Counter clear
  // ==========================================================================

  localparam logic [31:0] CTRL_CLEAR     = 32'h0000_8007;
  localparam longint      REG_PERIOD_PS  = 10000;

  // Window of the last clear of each domain's timed counter: the clear edge
  // lies in (min, max]
  longint last_clear_min [2] = '{0, 0};
  longint last_clear_max [2] = '{0, 0};

  function automatic logic [11:0] timed_counter(int kind);
    return (kind == EVENT_COMPLETION) ? REG_COMPLETION_ERRORS : REG_FRAMING_ERRORS;
  endfunction

  function automatic string timed_name(int kind);
    return (kind == EVENT_COMPLETION) ? "COMPLETION_ERRORS" : "FRAMING_ERRORS";
  endfunction

  function automatic longint clock_t0(int kind);
    return (kind == EVENT_COMPLETION) ? fab_t0_ps : rx_t0_ps;
  endfunction

  function automatic longint clock_period(int kind);
    return (kind == EVENT_COMPLETION) ? fab_period_ps : rx_period_ps;
  endfunction

  // Counted event presented so that the block samples it at the edge at t_ps
  function automatic void event_at(int kind, longint t_ps);
    if (kind == EVENT_COMPLETION)
      u_fabric.stray_ps.push_back(t_ps);
    else
      u_hub.stray_ps.push_back(t_ps);
  endfunction

  function automatic void event_rate(int percent);
    u_fabric.stray_percent = percent;
    u_hub.stray_percent    = percent;
  endfunction

  // A reg_clk edge at or after not_before_ps to start a write, chosen so that
  // no fab_clk edge lies within 50 ps of the transfer start one cycle after
  // the write is accepted. Edges that close could land either side of the
  // request in simulation.
  function automatic longint clear_start(longint not_before_ps);
    longint e;
    longint start;
    longint next;
    e = edge_after(reg_t0_ps, REG_PERIOD_PS, not_before_ps - 1);
    forever begin
      start = e + 2 * REG_PERIOD_PS;
      next  = edge_after(fab_t0_ps, fab_period_ps, start - 50);
      if (next > start + 50)
        return e;
      e += REG_PERIOD_PS;
    end
  endfunction

  // Register accesses back to back from the reg_clk edge at start_ps
  task automatic ctrl_writes(int count, logic [31:0] values [16], int gap [16], longint start_ps,
                             output longint accepted [16]);
    bit          is_write [16];
    logic [11:0] addr [16];
    logic [31:0] rdata [16];
    foreach (is_write[i]) begin
      is_write[i] = 1;
      addr[i]     = REG_CTRL;
    end
    u_csr.burst(count, is_write, addr, values, gap, start_ps, rdata, accepted);
  endtask

  task automatic clear_at(longint start_ps, logic [31:0] value, output longint accepted);
    logic [31:0] values [16];
    int          gap [16];
    longint      times [16];
    values    = '{default: '0};
    gap       = '{default: 0};
    values[0] = value;
    ctrl_writes(1, values, gap, start_ps, times);
    accepted = times[0];
    if (accepted >= 0 && accepted != start_ps + REG_PERIOD_PS)
      fail($sformatf("CTRL write raised at %0d ps accepted at %0d ps, expected the next edge", start_ps,
                     accepted));
  endtask

  task automatic wait_until(longint t_ps);
    if (t_ps > now_ps())
      #((t_ps - now_ps()) / 1000.0);
  endtask

  // Both domains' expectations restart at a clear in (min_ps, max_ps]
  function automatic void clear_taken(longint min_ps, longint max_ps);
    counters_cleared(min_ps, max_ps);
    window_errors_expected = 0;
    foreach (last_clear_min[k]) begin
      last_clear_min[k] = min_ps;
      last_clear_max[k] = max_ps;
    end
  endfunction

  // A counter read 20 or more cycles after a clear in (min_ps, max_ps] must
  // count only the events after it
  task automatic check_cleared(int kind, longint min_ps, longint max_ps, string what);
    logic [31:0] value;
    int          low;
    int          high;
    read_reg(timed_counter(kind), value);
    low  = cap(cleared_low(kind, max_ps, u_csr.accept_ps));
    high = cap(cleared_high(kind, min_ps, u_csr.accept_ps));
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s: %s reads %0d, expected %0d to %0d after the clear", what, timed_name(kind), value, low,
                     high));
  endtask

  task automatic check_cleared_kind(int kind, longint min_ps, longint max_ps, string what);
    if (kind == EVENT_WRITE || kind == EVENT_EPOCH) begin
      logic [31:0] value;
      int          low;
      int          high;
      read_reg((kind == EVENT_WRITE) ? REG_LINES_APPLIED : REG_EPOCHS_COMMITTED, value);
      low  = cleared_low(kind, max_ps, u_csr.accept_ps);
      high = cleared_high(kind, min_ps, u_csr.accept_ps);
      if (int'(value) < low || int'(value) > high)
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d after the clear", what,
                       (kind == EVENT_WRITE) ? "LINES_APPLIED" : "EPOCHS_COMMITTED", value, low, high));
    end
    else
      check_cleared(kind, min_ps, max_ps, what);
  endtask

  // 1 when value fits a clear in (min_ps, max_ps], 0 when it fits no clear
  // since the last one, -1 for neither
  function automatic int clear_seen(int kind, longint min_ps, longint max_ps, longint read_ps, int value);
    bit cleared;
    bit kept;
    cleared = value >= cap(cleared_low(kind, max_ps, read_ps)) && value <= cap(cleared_high(kind, min_ps, read_ps));
    kept    = value >= cap(cleared_low(kind, last_clear_max[kind], read_ps))
           && value <= cap(cleared_high(kind, last_clear_min[kind], read_ps));
    if (cleared && kept)
      fail($sformatf("%s of %0d fits both a clear and none: the case has too few events", timed_name(kind), value));
    return cleared ? 1 : kept ? 0 : -1;
  endfunction

  function automatic string outcome(int seen);
    string text;
    text = "kept";
    if (seen == 1)
      text = "cleared";
    return text;
  endfunction

  // Link idle with every line acknowledged, so that stray data flits can be placed
  task automatic quiet_link(string what);
    wait_acked(20000.0, what);
    while (!session_up || u_hub.queue.size() > 0 || u_hub.resending || u_hub.cut_pending)
      @(posedge rx_clk);
    /* verilator unroll_disable */
    repeat (4) @(posedge rx_clk);
  endtask

  // --------------------------------------------------------------------------
  // Every counter cleared in mid-traffic
  // --------------------------------------------------------------------------

  task automatic clear_every_counter();
    logic [11:0] address [11];
    logic [31:0] value;
    longint      start;
    longint      accepted;
    int          first;
    int          falls;
    address = '{REG_CRC_ERRORS, REG_FRAMING_ERRORS, REG_DROPPED_LINES, REG_WINDOW_ERRORS, REG_RESTARTS,
                REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_HEADER_ERRORS, REG_COMPLETION_ERRORS,
                REG_LINES_APPLIED, REG_EPOCHS_COMMITTED};

    // Every count above 0: damaged, forged and corrected lines, a stored
    // header error with its restart, stray flits and completions
    first = add_epoch(40, 0);
    lines[first + 3].corrupt          = CORRUPT_DATA;
    lines[first + 9].forge_copy       = 1;
    lines[first + 14].data_flips      = {504'h0, word_flips(1)};
    lines[first + 20].data_flips      = {504'h0, word_flips(2)};
    lines[first + 27].corrupt         = CORRUPT_CRC;
    lines[first + 33].header_flip_mask = header_flips(2);
    expect_restart();
    u_hub.stray_data_request += 2;
    wait_acked(20000.0, "counts before the clear");
    quiet_link("counts before the clear");
    event_at(EVENT_COMPLETION, edge_after(fab_t0_ps, fab_period_ps, now_ps() + 2000));
    check_counters(300.0);
    foreach (address[i]) begin
      read_reg(address[i], value);
      if (value == 0)
        fail($sformatf("counter 0x%03h is 0 before the clear", address[i]));
    end

    // Clear with lines flowing and stray events on both links
    falls = link_falls;
    add_lines(300, 1, 20, 10, 10, 50);
    event_rate(10);
    wait_ns(400.0);
    start = clear_start(now_ps() + 2000);
    clear_at(start, CTRL_CLEAR, accepted);
    wait_until(accepted + 20 * REG_PERIOD_PS);
    foreach (address[i])
      case (address[i])
        REG_FRAMING_ERRORS:    check_cleared_kind(EVENT_FRAMING, accepted + REG_PERIOD_PS,
                                                  accepted + 7 * REG_PERIOD_PS, "every counter");
        REG_COMPLETION_ERRORS: check_cleared_kind(EVENT_COMPLETION, accepted + REG_PERIOD_PS,
                                                  accepted + 7 * REG_PERIOD_PS, "every counter");
        REG_LINES_APPLIED:     check_cleared_kind(EVENT_WRITE, accepted + REG_PERIOD_PS,
                                                  accepted + 7 * REG_PERIOD_PS, "every counter");
        REG_EPOCHS_COMMITTED:  check_cleared_kind(EVENT_EPOCH, accepted + REG_PERIOD_PS,
                                                  accepted + 7 * REG_PERIOD_PS, "every counter");
        default:               u_csr.expect_read(address[i], 32'h0, "counter after the clear");
      endcase
    u_csr.expect_read(REG_CTRL, CTRL_DEFAULT, "CTRL after a write of 0x0000_8007");
    event_rate(0);
    clear_taken(accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS);
    wait_acked(20000.0, "after the clear");
    if (link_falls != falls)
      fail("link_up fell at a counter clear");
    note("every counter cleared in mid-traffic");
  endtask

  // --------------------------------------------------------------------------
  // A clear that also drops the link, then one that keeps it
  // --------------------------------------------------------------------------

  task automatic restart_by_clear();
    longint accepted;
    int     falls;

    // RESTARTS at 1 before the clear
    quiet_link("restart by a clear");
    write_ctrl(0, 1, 128);
    wait_ns(300.0);
    write_ctrl(1, 1, 128);
    expect_restart();
    wait_link_up(5000.0);
    quiet_link("restart by a clear");
    expect_counter(REG_RESTARTS, "RESTARTS before the clear", 1, 1);

    // The restart that the clearing write makes is counted after the clear
    falls = link_falls;
    clear_at(clear_start(now_ps() + 2000), 32'h0000_8006, accepted);
    wait_until(accepted + 20 * REG_PERIOD_PS);
    expect_counter(REG_RESTARTS, "RESTARTS after a clear with link_enable 0", 1, 1);
    if (link_falls == falls)
      fail("link_up did not fall after a write of 0x0000_8006");
    u_csr.expect_read(REG_CTRL, 32'h0000_8002, "CTRL after a write of 0x0000_8006");
    clear_taken(accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS);
    expect_restart();
    write_ctrl(1, 1, 128);
    wait_link_up(5000.0);
    quiet_link("restart by a clear");
    wait_ns(200.0);
    expect_counter(REG_RESTARTS, "RESTARTS after link_enable is set again", 1, 1);

    // A clear with link_enable 1 restarts nothing
    falls = link_falls;
    clear_at(clear_start(now_ps() + 2000), CTRL_CLEAR, accepted);
    wait_until(accepted + 20 * REG_PERIOD_PS);
    expect_counter(REG_RESTARTS, "RESTARTS after a clear with link_enable 1", 0, 0);
    clear_taken(accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS);
    wait_ns(300.0);
    if (link_falls != falls || link_up !== 1'b1)
      fail("link_up fell after a write of 0x0000_8007");
    note("restart by the clearing write counted after the clear");
  endtask

  // --------------------------------------------------------------------------
  // Two and three CTRL writes back to back
  // --------------------------------------------------------------------------

  task automatic back_to_back_writes();
    logic [31:0] values [16];
    int          gap [16];
    longint      accepted [16];
    int          falls;

    // The clear and link_enable 0 of the second write merge with the third
    // write's fields while the first write's transfer is in flight
    quiet_link("merged writes");
    event_rate(20);
    wait_ns(400.0);
    falls     = link_falls;
    values    = '{default: '0};
    gap       = '{default: 0};
    values[0] = 32'h0000_8003;
    values[1] = 32'h0000_8006;
    values[2] = 32'h0000_8003;
    ctrl_writes(3, values, gap, clear_start(now_ps() + 2000), accepted);
    if (accepted[1] - accepted[0] != 2 * REG_PERIOD_PS || accepted[2] - accepted[1] != 2 * REG_PERIOD_PS)
      fail($sformatf("merged writes accepted at %0d, %0d and %0d ps, expected two cycles apart", accepted[0],
                     accepted[1], accepted[2]));
    wait_until(accepted[1] + 20 * REG_PERIOD_PS);
    check_cleared(EVENT_COMPLETION, accepted[1] + REG_PERIOD_PS, accepted[1] + 7 * REG_PERIOD_PS, "merged writes");
    check_cleared(EVENT_FRAMING, accepted[1] + REG_PERIOD_PS, accepted[1] + 7 * REG_PERIOD_PS, "merged writes");
    expect_counter(REG_RESTARTS, "RESTARTS after merged writes", 0, 0);
    u_csr.expect_read(REG_CTRL, CTRL_DEFAULT, "CTRL after merged writes");
    wait_ns(600.0);
    if (link_falls != falls || link_up !== 1'b1)
      fail("link_up fell although the write with link_enable 0 was merged");

    // A second clear accepted after the first one's transfer started clears again
    event_rate(100);
    wait_ns(200.0);
    values[0] = CTRL_CLEAR;
    values[1] = CTRL_CLEAR;
    gap[1]    = 2;
    ctrl_writes(2, values, gap, clear_start(now_ps() + 2000), accepted);
    wait_until(accepted[1] + 20 * REG_PERIOD_PS);
    check_cleared(EVENT_COMPLETION, accepted[1] + REG_PERIOD_PS, accepted[1] + 7 * REG_PERIOD_PS, "second clear");
    check_cleared(EVENT_FRAMING, accepted[1] + REG_PERIOD_PS, accepted[1] + 7 * REG_PERIOD_PS, "second clear");

    // A write without the clear accepted then brings no second clear
    values[1] = 32'h0000_2503;
    gap[1]    = 0;
    ctrl_writes(2, values, gap, clear_start(now_ps() + 2000), accepted);
    wait_until(accepted[0] + 20 * REG_PERIOD_PS);
    check_cleared(EVENT_COMPLETION, accepted[0] + REG_PERIOD_PS, accepted[0] + 7 * REG_PERIOD_PS, "clear then CTRL");
    check_cleared(EVENT_FRAMING, accepted[0] + REG_PERIOD_PS, accepted[0] + 7 * REG_PERIOD_PS, "clear then CTRL");
    u_csr.expect_read(REG_CTRL, 32'h0000_2503, "CTRL after a clear and a write of 0x0000_2503");

    // A clear at each cycle from 4 to 10 after a CTRL write, with a second
    // write pending behind that write's transfer, so that one of them meets
    // the edge that loads the pending word. No clear is lost.
    values[0] = 32'h0000_8003;
    values[1] = 32'h0000_8003;
    values[2] = CTRL_CLEAR;
    gap[1]    = 0;
    /* verilator unroll_disable */
    for (int g = 0; g <= 6; g++) begin
      wait_ns(200.0);
      gap[2] = g;
      ctrl_writes(3, values, gap, clear_start(now_ps() + 2000), accepted);
      wait_until(accepted[2] + 20 * REG_PERIOD_PS);
      check_cleared(EVENT_COMPLETION, accepted[2], accepted[2] + 7 * REG_PERIOD_PS,
                    $sformatf("clear %0d cycles after a CTRL write", 4 + g));
      check_cleared(EVENT_FRAMING, accepted[2], accepted[2] + 7 * REG_PERIOD_PS,
                    $sformatf("clear %0d cycles after a CTRL write", 4 + g));
    end
    event_rate(0);
    clear_taken(accepted[2], accepted[2] + 7 * REG_PERIOD_PS);
    write_ctrl(1, 1, 128);
    wait_config("credit_limit 128 after back-to-back writes");
    note("back-to-back CTRL writes: merged, cleared twice, cleared once, clears during a transfer");
  endtask

  // --------------------------------------------------------------------------
  // Reads while a clear is in flight
  // --------------------------------------------------------------------------

  // A clear, then reads of one counter at every other cycle from cycle 2 or
  // 3 to 25 after it. Each returns a snapshot from before the clear or the
  // count after it, and from cycle 20 only the count after it.
  task automatic early_reads(int kind, int parity);
    bit          is_write [16];
    logic [11:0] addr [16];
    logic [31:0] data [16];
    logic [31:0] rdata [16];
    int          gap [16];
    longint      accepted [16];
    longint      clear_min;
    longint      clear_max;
    int          cycle;
    int          value;
    int          earlier;
    int          later;
    bit          is_earlier;
    bit          is_later;

    event_rate(100);
    wait_ns(500.0);
    event_rate(20);
    is_write = '{default: 0};
    data     = '{default: '0};
    gap      = '{default: 0};
    foreach (addr[i])
      addr[i] = timed_counter(kind);
    is_write[0] = 1;
    addr[0]     = REG_CTRL;
    data[0]     = CTRL_CLEAR;
    gap[1]      = parity;
    u_csr.burst(13, is_write, addr, data, gap, clear_start(now_ps() + 2000), rdata, accepted);
    clear_min = accepted[0] + REG_PERIOD_PS;
    clear_max = accepted[0] + 7 * REG_PERIOD_PS;
    earlier = 0;
    later   = 0;
    /* verilator unroll_disable */
    for (int i = 1; i < 13; i++) begin
      cycle     = int'((accepted[i] - accepted[0]) / REG_PERIOD_PS);
      value     = int'(rdata[i]);
      is_earlier = value >= cap(events_in(kind, last_clear_max[kind] + PORT_SLACK_PS,
                                         accepted[i] - SNAPSHOT_AGE_PS - PORT_SLACK_PS))
               && value <= cap(events_in(kind, last_clear_min[kind] - PORT_SLACK_PS, clear_max + PORT_SLACK_PS));
      is_later  = value >= cap(cleared_low(kind, clear_max, accepted[i]))
               && value <= cap(cleared_high(kind, clear_min, accepted[i]));
      if (is_earlier && is_later)
        fail($sformatf("early read %0d: before and after counts overlap", cycle));
      if (is_later)
        later++;
      else if (is_earlier && cycle < 20)
        earlier++;
      else
        fail($sformatf("%s read %0d cycles after a clear gives %0d, expected %s", timed_name(kind), cycle, value,
                       (cycle < 20) ? "a count from before the clear or after it" : "the count after the clear"));
    end
    event_rate(0);
    clear_taken(clear_min, clear_max);
    note($sformatf("%s read from cycle %0d to %0d after a clear: %0d counts from before it, %0d after",
                   timed_name(kind), 2 + parity, 24 + parity, earlier, later));
  endtask

  // --------------------------------------------------------------------------
  // Event offset swept across the clear edge
  // --------------------------------------------------------------------------

  localparam int OFFSET_BEFORE_WRITE = -1000;
  localparam int OFFSET_AFTER_WINDOW = 1000;

  // Two events ahead of a clear and one at each given offset, counted in edges
  // of the event's domain from its first edge after the transfer start. The
  // counter is read 20 cycles after the write.
  task automatic clear_with_events(int kind, int offsets [$], output int value);
    longint      period;
    longint      start;
    longint      accepted;
    longint      first;
    longint      times [$];
    longint      t;
    logic [31:0] data;
    period = clock_period(kind);
    t      = edge_after(clock_t0(kind), period, now_ps() + 2000);
    event_at(kind, t);
    event_at(kind, t + 3 * period);
    start = clear_start(now_ps() + 60000);
    first = edge_after(clock_t0(kind), period, start + 2 * REG_PERIOD_PS);
    foreach (offsets[i]) begin
      if (offsets[i] == OFFSET_BEFORE_WRITE)
        t = edge_after(clock_t0(kind), period, start + REG_PERIOD_PS - period);
      else if (offsets[i] == OFFSET_AFTER_WINDOW)
        t = edge_after(clock_t0(kind), period, start + 8 * REG_PERIOD_PS);
      else
        t = first + offsets[i] * period;
      times.push_back(t);
    end
    times.sort();
    foreach (times[i])
      event_at(kind, times[i]);
    clear_at(start, CTRL_CLEAR, accepted);
    wait_until(accepted + 20 * REG_PERIOD_PS);
    read_reg(timed_counter(kind), data);
    value = int'(data);
    clear_taken(accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS);
    wait_ns(50.0);
  endtask

  // The count after the clear is 0 or 1, rises once as the offset grows,
  // and an event at the last lost offset followed by one in the next cycle
  // counts 1
  task automatic clear_event_sweep(int kind);
    int offsets [$];
    int results [$];
    int value;
    int last_lost;
    int rises;
    int k;
    offsets.push_back(OFFSET_BEFORE_WRITE);
    for (int i = -4; i <= 12; i++)
      offsets.push_back(i);
    offsets.push_back(OFFSET_AFTER_WINDOW);
    last_lost = OFFSET_BEFORE_WRITE - 1;
    foreach (offsets[i]) begin
      clear_with_events(kind, '{offsets[i]}, value);
      results.push_back(value);
      if (value > 1)
        fail($sformatf("%s reads %0d after a clear with one event at offset %0d", timed_name(kind), value,
                       offsets[i]));
      if (value == 0)
        last_lost = offsets[i];
    end

    // Monotone, with the step inside the swept offsets
    rises = 0;
    foreach (results[i])
      if (i > 0 && results[i] != results[i - 1]) begin
        if (results[i] < results[i - 1])
          fail($sformatf("%s: an event at offset %0d counted, at %0d lost", timed_name(kind), offsets[i - 1],
                         offsets[i]));
        rises++;
      end
    if (results[0] != 0)
      fail($sformatf("%s: an event before the write was accepted counted after the clear", timed_name(kind)));
    if (results[results.size() - 1] != 1)
      fail($sformatf("%s: an event after cycle 7 of the write lost", timed_name(kind)));
    if (rises != 1)
      fail($sformatf("%s: %0d changes of the count over the offsets, expected 1", timed_name(kind), rises));
    if (last_lost <= -4 || last_lost >= 12) begin
      fail($sformatf("%s: the last lost event lies at offset %0d, outside the swept offsets", timed_name(kind),
                     last_lost));
      return;
    end

    // The event in the clear's cycle is lost and the next one counted
    k = last_lost;
    clear_with_events(kind, '{k, k + 1}, value);
    if (value != 1)
      fail($sformatf("%s reads %0d with events at offsets %0d and %0d, expected 1", timed_name(kind), value, k,
                     k + 1));
    note($sformatf("%s: events up to offset %0d of the first edge after the transfer start lost, later ones counted",
                   timed_name(kind), k));
  endtask

  // --------------------------------------------------------------------------
  // Saturated counters cleared in mid-traffic
  // --------------------------------------------------------------------------

  task automatic saturated_clear();
    longint accepted;
    int     falls;
    quiet_link("saturation");

    // 32,771 header flits add two CRC failures each, and 65,540 framing
    // errors and completion errors follow in as many cycles
    u_hub.cut_headers       = 32771;
    u_hub.cut_strays        = 32770;
    u_fabric.stray_cycles   = 65540;
    while (u_hub.cut_headers > 0 || u_hub.cut_strays > 0 || u_fabric.stray_cycles > 0)
      wait_ns(1000.0);
    wait_ns(300.0);
    expect_counter(REG_CRC_ERRORS, "CRC_ERRORS saturated", 16'hFFFF, 16'hFFFF);
    expect_counter(REG_FRAMING_ERRORS, "FRAMING_ERRORS saturated", 16'hFFFF, 16'hFFFF);
    expect_counter(REG_COMPLETION_ERRORS, "COMPLETION_ERRORS saturated", 16'hFFFF, 16'hFFFF);
    forget_events(now_ps());

    // Cleared with lines flowing, then counting again
    falls = link_falls;
    add_lines(200, 1, 20, 10, 10, 50);
    wait_ns(300.0);
    clear_at(clear_start(now_ps() + 2000), CTRL_CLEAR, accepted);
    wait_until(accepted + 20 * REG_PERIOD_PS);
    expect_counter(REG_CRC_ERRORS, "CRC_ERRORS after clearing it saturated", 0, 0);
    check_cleared(EVENT_FRAMING, accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS, "saturated");
    check_cleared(EVENT_COMPLETION, accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS, "saturated");
    clear_taken(accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS);
    wait_acked(20000.0, "after clearing saturated counters");
    event_at(EVENT_COMPLETION, edge_after(fab_t0_ps, fab_period_ps, now_ps() + 2000));
    u_hub.stray_data_request++;
    lines[add_epoch(4, 0) + 1].corrupt = CORRUPT_DATA;
    wait_acked(20000.0, "after clearing saturated counters");
    if (link_falls != falls)
      fail("link_up fell at the clear of saturated counters");
    note("saturated counters cleared in mid-traffic");
  endtask

  task automatic counter_clear_cases();
    resend_timeout = 2000;
    clear_every_counter();
    restart_by_clear();
    back_to_back_writes();
    quiet_link("early reads");
    early_reads(EVENT_COMPLETION, 0);
    early_reads(EVENT_COMPLETION, 1);
    early_reads(EVENT_FRAMING, 0);
    early_reads(EVENT_FRAMING, 1);
    add_lines(400, 1, 20, 10, 10, 50);
    clear_event_sweep(EVENT_COMPLETION);
    quiet_link("clear sweep");
    clear_event_sweep(EVENT_FRAMING);
    saturated_clear();
  endtask

  // --------------------------------------------------------------------------
  // Clear and resets
  // --------------------------------------------------------------------------

  // fab_rst_n from assert_ps for at least length_ns, released 0.2 ns after a
  // fab_clk edge; returns the edge at which the reset ends
  task automatic fab_reset_at(longint assert_ps, real length_ns, output longint ends_ps);
    wait_until(assert_ps);
    fab_rst_n = 1'b0;
    wait_ns(length_ns);
    @(posedge fab_clk);
    ends_ps = now_ps() + 3 * fab_period_ps;
    #0.2;
    fab_rst_n = 1'b1;
  endtask

  // Completion errors in the six cycles after the fab_clk reset ends
  function automatic void events_after_reset(longint ends_ps);
    for (int i = 1; i <= 6; i++)
      event_at(EVENT_COMPLETION, ends_ps + i * fab_period_ps);
  endfunction

  task automatic clear_over_fab_reset(longint assert_ps, real length_ns, longint start_ps, string what);
    longint      accepted;
    longint      ends;
    logic [31:0] data;
    fork
      clear_at(start_ps, CTRL_CLEAR, accepted);
      begin
        fab_reset_at(assert_ps, length_ns, ends);
        events_after_reset(ends);
      end
    join
    wait_until(ends + 300000);
    read_reg(REG_COMPLETION_ERRORS, data);
    if (data != 6)
      fail($sformatf("%s: COMPLETION_ERRORS reads %0d with one event in each of the six cycles after fab_rst_n ends",
                     what, data));
    expect_restart();
    wait_link_up(5000.0);
    quiet_link(what);
  endtask

  // A clear taken again after fab_rst_n acts before the first completion
  // after the reset reaches the counter, so every event of the cycles after
  // the reset ends is counted, as section 5 of the interface description
  // states for the first cycle
  task automatic clear_reset_cases();
    longint      start;
    longint      accepted;
    longint      assert_ps;
    longint      clear_max;
    int          seen [2];
    int          falls;
    logic [31:0] data;

    quiet_link("clear and resets");
    set_fabric(ORDER_RANDOM, 4, 30);

    // fab_rst_n from before the write to after the transfer start, just
    // after it, after the transfer, and at each fab_clk cycle of it
    u_hub.stray_data_request += 2;
    wait_ns(100.0);
    start = clear_start(now_ps() + 10000);
    clear_over_fab_reset(edge_after(fab_t0_ps, fab_period_ps, start + 5000) + 200, 40.0, start,
                         "fab_rst_n held over the transfer start");
    expect_counter(REG_FRAMING_ERRORS, "FRAMING_ERRORS after a clear during fab_rst_n", 0, 0);
    start = clear_start(now_ps() + 10000);
    clear_over_fab_reset(edge_after(fab_t0_ps, fab_period_ps, start + 2 * REG_PERIOD_PS) + 200, 20.0, start,
                         "fab_rst_n just after the transfer start");
    start = clear_start(now_ps() + 10000);
    clear_over_fab_reset(edge_after(fab_t0_ps, fab_period_ps, start + 20 * REG_PERIOD_PS) + 200, 3.6, start,
                         "fab_rst_n after the transfer");
    /* verilator unroll_disable */
    for (int j = 0; j <= 12; j++) begin
      start     = clear_start(now_ps() + 10000);
      assert_ps = edge_after(fab_t0_ps, fab_period_ps, start + 2 * REG_PERIOD_PS) + j * fab_period_ps + 200;
      clear_over_fab_reset(assert_ps, 3.6, start, $sformatf("fab_rst_n %0d cycles into the transfer", j));
    end

    // rx_rst_n at each rx_clk phase of the transfer: the fab_clk clear is
    // unaffected and the rx_clk counters count every event once the link is up
    /* verilator unroll_disable */
    for (int j = -3; j <= 9; j += 3) begin
      event_rate(20);
      u_hub.stray_percent = 0;
      wait_ns(300.0);
      start = clear_start(now_ps() + 10000);
      fork
        clear_at(start, CTRL_CLEAR, accepted);
        begin
          wait_until(edge_after(rx_t0_ps, rx_period_ps, start + 2 * REG_PERIOD_PS + j * 1000 - 1) + 300);
          pulse_reset_now(DOMAIN_RX, 4.0);
        end
      join
      wait_until(accepted + 30 * REG_PERIOD_PS);
      check_cleared(EVENT_COMPLETION, accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS,
                    $sformatf("rx_rst_n %0d ns into the transfer", j));
      event_rate(0);
      clear_taken(accepted + REG_PERIOD_PS, accepted + 7 * REG_PERIOD_PS);
      wait_link_up(5000.0);
      quiet_link("rx_rst_n during a clear");
      /* verilator unroll_disable */
      for (int i = 0; i < 3; i++)
        event_at(EVENT_FRAMING, edge_after(rx_t0_ps, rx_period_ps, now_ps() + 2000 + i * 7000));
      wait_ns(300.0);
      expect_counter(REG_FRAMING_ERRORS, $sformatf("FRAMING_ERRORS after rx_rst_n %0d ns into a clear", j), 3, 3);
    end

    // reg_rst_n at each reg_clk cycle of the write and transfer: lost when it
    // comes before the transfer starts, taken by both domains from a cycle
    // after, and never sent again with the defaults
    falls = link_falls;
    /* verilator unroll_disable */
    for (int d = -1; d <= 4; d++) begin
      event_rate(20);
      wait_ns(600.0);
      start     = clear_start(now_ps() + 10000);
      assert_ps = start + REG_PERIOD_PS + d * REG_PERIOD_PS + 2000;
      clear_max = (start + 8 * REG_PERIOD_PS < assert_ps + PORT_SLACK_PS) ? start + 8 * REG_PERIOD_PS
                                                                          : assert_ps + PORT_SLACK_PS;
      fork
        clear_at(start, CTRL_CLEAR, accepted);
        begin
          wait_until(assert_ps);
          pulse_reset_now(DOMAIN_REG, 40.0);
        end
      join
      wait_ns(300.0);
      /* verilator unroll_disable */
      for (int kind = 0; kind < 2; kind++) begin
        read_reg(timed_counter(kind), data);
        seen[kind] = clear_seen(kind, start + 2 * REG_PERIOD_PS, clear_max, u_csr.accept_ps, int'(data));
        if (seen[kind] < 0)
          fail($sformatf("reg_rst_n %0d cycles after the write: %s reads %0d, neither cleared nor kept", d,
                         timed_name(kind), data));
        else if (d <= 0 && seen[kind] == 1)
          fail($sformatf("reg_rst_n before the transfer start: %s cleared", timed_name(kind)));
        else if (d >= 2 && seen[kind] == 0)
          fail($sformatf("reg_rst_n %0d cycles after the write: %s not cleared", d, timed_name(kind)));
        if (seen[kind] == 1) begin
          last_clear_min[kind] = start + 2 * REG_PERIOD_PS;
          last_clear_max[kind] = clear_max;
        end
      end
      note($sformatf("reg_rst_n %0d cycles after the write: fab_clk counters %s, rx_clk counters %s", d,
                     outcome(seen[0]), outcome(seen[1])));
      u_csr.expect_read(REG_CTRL, CTRL_DEFAULT, "CTRL after reg_rst_n during a clear");
      event_rate(0);
    end
    if (link_falls != falls)
      fail("link_up fell during reg_rst_n");
  endtask

  // One fast domain held in reset. A clear may start while it is held, or
  // may wait for a request that the reset itself left up, which the ports do
  // not show. A second clear always waits, and reaches the running domain
  // within 7 cycles of the end of the reset.
  task automatic clear_over_held_reset(int domain);
    longint      first;
    longint      second;
    longint      ends;
    longint      assert_ps;
    logic [31:0] framing;
    logic [31:0] restarts;
    logic [31:0] value;
    int          taken;
    quiet_link("held reset");
    if (domain == DOMAIN_FAB) begin
      u_hub.stray_data_request += 3;
      wait_ns(200.0);
      read_reg(REG_FRAMING_ERRORS, framing);
      read_reg(REG_RESTARTS, restarts);
    end
    else begin
      add_lines(200, 1, 20, 10, 10, 50);
      event_rate(10);
      u_hub.stray_percent = 0;
      wait_ns(300.0);
    end
    wait_edge(domain);
    #0.2;
    assert_ps = now_ps();
    note($sformatf("reset of domain %0d held for 2 us", domain));
    if (domain == DOMAIN_RX)
      rx_rst_n = 1'b0;
    else
      fab_rst_n = 1'b0;

    // First clear: the running domain clears at once or not at all
    clear_at(clear_start(assert_ps + 300000), CTRL_CLEAR, first);
    wait_until(first + 20 * REG_PERIOD_PS);
    if (domain == DOMAIN_RX) begin
      read_reg(REG_COMPLETION_ERRORS, value);
      taken = clear_seen(EVENT_COMPLETION, first + REG_PERIOD_PS, first + 7 * REG_PERIOD_PS, u_csr.accept_ps,
                         int'(value));
      if (taken < 0)
        fail($sformatf("first clear with rx_rst_n held: COMPLETION_ERRORS reads %0d, neither cleared nor kept",
                       value));
      if (taken == 1) begin
        last_clear_min[EVENT_COMPLETION] = first + REG_PERIOD_PS;
        last_clear_max[EVENT_COMPLETION] = first + 7 * REG_PERIOD_PS;
      end
    end
    else begin
      read_reg(REG_FRAMING_ERRORS, value);
      taken = (value == 0) ? 1 : (value == framing) ? 0 : -1;
      if (taken < 0)
        fail($sformatf("first clear with fab_rst_n held: FRAMING_ERRORS reads %0d, expected 0 or %0d", value,
                       framing));
      if (taken == 1)
        expect_counter(REG_RESTARTS, "RESTARTS after the first clear with fab_rst_n held", 0, 0);
      else
        expect_counter(REG_RESTARTS, "RESTARTS with the first clear held back", int'(restarts) + 1,
                       int'(restarts) + 1);
    end
    note($sformatf("first clear with the reset of domain %0d held: %s", domain, outcome(taken)));

    // Second clear: held back until the reset ends
    clear_at(clear_start(assert_ps + 1000000), CTRL_CLEAR, second);
    wait_until(second + 30 * REG_PERIOD_PS);
    if (domain == DOMAIN_RX) begin
      read_reg(REG_COMPLETION_ERRORS, value);
      if (clear_seen(EVENT_COMPLETION, second + REG_PERIOD_PS, second + 7 * REG_PERIOD_PS, u_csr.accept_ps,
                     int'(value)) != 0)
        fail($sformatf("second clear with rx_rst_n held: COMPLETION_ERRORS reads %0d, expected no new clear", value));
    end
    else begin
      read_reg(REG_FRAMING_ERRORS, value);
      if (value != ((taken == 1) ? 0 : framing))
        fail($sformatf("second clear with fab_rst_n held: FRAMING_ERRORS reads %0d", value));
    end

    // Release, then the second clear within 7 cycles of the end of the reset
    wait_until(assert_ps + 2000000);
    wait_edge(domain);
    ends = now_ps() + 3 * clock_period((domain == DOMAIN_RX) ? EVENT_FRAMING : EVENT_COMPLETION);
    #0.2;
    set_reset(domain, 1'b1);
    if (domain == DOMAIN_FAB)
      event_rate(20);
    wait_until(ends + 40 * REG_PERIOD_PS);
    check_cleared(EVENT_COMPLETION, ends, ends + 7 * REG_PERIOD_PS, "second clear after the held reset");
    if (domain == DOMAIN_FAB)
      check_cleared(EVENT_FRAMING, ends, ends + 7 * REG_PERIOD_PS, "second clear after the held reset");
    event_rate(0);
    clear_taken(ends, ends + 7 * REG_PERIOD_PS);
    wait_link_up(5000.0);
    wait_acked(20000.0, "after the held reset");
    note($sformatf("second clear held back by the reset of domain %0d", domain));
  endtask

  // ==========================================================================
  // Snapshots across fast-domain resets
  // ==========================================================================

  // RESTARTS read at every other reg_clk cycle from the assertion of a 40 ns
  // rx_rst_n to 0.2 us after its end, with the release placed at each of the
  // ten rx_clk cycles of a reg_clk period. Each read is a snapshot of the
  // count before the reset or of the count since it.
  task automatic restarts_around_rx_reset();
    bit          is_write [16];
    logic [11:0] addr [16];
    logic [31:0] wdata [16];
    logic [31:0] rdata [16];
    int          gap [16];
    longint      accepted [16];
    logic [31:0] prior;
    longint      start;
    longint      assert_ps;
    foreach (is_write[i]) begin
      is_write[i] = 0;
      addr[i]     = REG_RESTARTS;
      wdata[i]    = '0;
      gap[i]      = 0;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 10; k++) begin
      wait_link_up(5000.0);
      wait_acked(20000.0, "RESTARTS around rx_rst_n");
      wait_ns(200.0);
      read_reg(REG_RESTARTS, prior);
      start     = edge_after(reg_t0_ps, REG_PERIOD_PS, now_ps() + 2000);
      assert_ps = edge_after(rx_t0_ps, rx_period_ps, start + k * rx_period_ps) + 200;
      fork
        u_csr.burst(14, is_write, addr, wdata, gap, start, rdata, accepted);
        begin
          wait_until(assert_ps);
          set_reset(DOMAIN_RX, 1'b0);
          wait_ns(40.0);
          set_reset(DOMAIN_RX, 1'b1);
        end
      join
      /* verilator unroll_disable */
      for (int i = 0; i < 14; i++)
        if (rdata[i] !== prior && !(rdata[i] >= 32'(restarts_expected) &&
                                     rdata[i] <= 32'(restarts_expected + restarts_slack)))
          fail($sformatf("RESTARTS %0d ns after rx_rst_n, release phase %0d, reads %0d, expected %0d or %0d to %0d",
                         (accepted[i] - assert_ps) / 1000, k, rdata[i], prior, restarts_expected,
                         restarts_expected + restarts_slack));
    end
    note("RESTARTS around rx_rst_n at ten release phases");
  endtask

  // STATUS.config_pending over fab_rst_n. The snapshot handshake runs on in
  // reset, and a domain in reset shows its copy not loaded, so a reload is
  // pending through every fab_rst_n. Six resets of 0.3 us, each asserted
  // 1.51 us after the one before, so that they meet the free-running
  // handshake at successive reg_clk cycles: a read 0.2 us after the
  // assertion must show config_pending and fab_restarting with link_up 0.
  // Then six resets of the minimum length, placed the same way, with
  // sixteen reads of STATUS two cycles apart from the assertion. Only a
  // finished snapshot that shows the copy not loaded starts the reload, so
  // one transfer follows each reset: config_pending must read 1 in one of
  // the reads and 0 in every read from 15 reg_clk cycles after the release.
  // A reload started from a snapshot not yet finished ends before the next
  // snapshot shows the copy loaded, and a second transfer keeps
  // config_pending up about four cycles longer.
  task automatic config_over_fab_reset();
    bit          is_write [16];
    logic [11:0] addr [16];
    logic [31:0] wdata [16];
    logic [31:0] rdata [16];
    int          gap [16];
    longint      accepted [16];
    logic [31:0] status;
    longint      edge_ps;
    longint      assert_ps;
    longint      release_ps;
    longint      last_ps;
    bit          seen;
    foreach (is_write[i]) begin
      is_write[i] = 0;
      addr[i]     = REG_STATUS;
      wdata[i]    = '0;
      gap[i]      = 0;
    end
    wait_acked(20000.0, "config_pending during fab_rst_n");
    wait_config("config_pending during fab_rst_n");
    edge_ps = edge_after(reg_t0_ps, REG_PERIOD_PS, now_ps() + 2000);

    // Held resets: the reload pending throughout
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      assert_ps = away_from_edges(DOMAIN_FAB, edge_ps + 2000);
      if (now_ps() > assert_ps)
        fail($sformatf("fab_rst_n %0d of the config_pending case placed at %0d ps, already past", k, assert_ps));
      wait_until(assert_ps);
      set_reset(DOMAIN_FAB, 1'b0);
      wait_ns(200.0);
      read_reg(REG_STATUS, status);
      note($sformatf("fab_rst_n %0d of the config_pending case: STATUS 0x%08h", k, status));
      if (status[4] !== 1'b1 || status[2] !== 1'b1 || status[0] !== 1'b0)
        fail($sformatf("STATUS reads 0x%08h 0.2 us into fab_rst_n %0d, expected bits 4 and 2 set and link_up 0",
                       status, k));
      wait_until(assert_ps + 300000);
      set_reset(DOMAIN_FAB, 1'b1);
      expect_restart();
      wait_link_up(5000.0);
      edge_ps += 1510000;
    end

    // Minimum resets: one reload, then config_pending 0
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      assert_ps  = away_from_edges(DOMAIN_FAB, edge_ps + 2000);
      release_ps = assert_ps + 3600;
      if (now_ps() >= edge_ps - 1000)
        fail($sformatf("minimum fab_rst_n %0d of the config_pending case placed at %0d ps, already past", k,
                       assert_ps));
      fork
        u_csr.burst(16, is_write, addr, wdata, gap, edge_ps, rdata, accepted);
        begin
          wait_until(assert_ps);
          set_reset(DOMAIN_FAB, 1'b0);
          wait_until(release_ps);
          set_reset(DOMAIN_FAB, 1'b1);
        end
      join
      seen    = 0;
      last_ps = -1;
      foreach (rdata[i]) begin
        if (rdata[i][4] === 1'b1) begin
          seen    = 1;
          last_ps = accepted[i];
        end
        if (rdata[i][4] !== 1'b0 && accepted[i] >= release_ps + 15 * REG_PERIOD_PS)
          fail($sformatf("STATUS reads 0x%08h %0d ns after minimum fab_rst_n %0d, expected config_pending 0",
                         rdata[i], (accepted[i] - release_ps) / 1000, k));
      end
      if (!seen)
        fail($sformatf("STATUS.config_pending read 0 in 16 reads after minimum fab_rst_n %0d, expected a reload", k));
      else
        note($sformatf("minimum fab_rst_n %0d of the config_pending case: config_pending last read %0d ns after it",
                       k, (last_ps - release_ps) / 1000));
      expect_restart();
      wait_link_up(5000.0);
      edge_ps += 1510000;
    end
  endtask

  // ==========================================================================
  // Resets in each cycle of a configuration transfer
  // ==========================================================================

  localparam logic [31:0] TRANSFER_CLEAR        = 32'h0000_0807;
  localparam logic [31:0] TRANSFER_LINK_DISABLE = 32'h0000_8002;
  localparam logic [31:0] TRANSFER_CREDITS      = 32'h0000_0203;
  localparam logic [31:0] TRANSFER_NO_APPLY     = 32'h0000_8001;

  // Counts expected in the reg_rst_n sweep
  int transfer_completions;
  int transfer_framing;

  // Assertion in cycle offset of the swept clock, counted from the transfer
  // start, one reg_clk edge after the edge that accepts the write. It lies
  // 0.2 ns after an edge, or 0.6 ns when a reg_clk edge is within 0.1 ns,
  // so that the block and the bench agree on the reg_clk edge at which
  // reg_rst_n acts.
  function automatic longint transfer_reset_ps(int domain, longint start_ps, int offset);
    longint period;
    longint t0;
    longint t;
    longint reg_edge;
    period   = (domain == DOMAIN_FAB) ? fab_period_ps : rx_period_ps;
    t0       = (domain == DOMAIN_FAB) ? fab_t0_ps : rx_t0_ps;
    t        = edge_after(t0, period, start_ps + 2 * REG_PERIOD_PS + offset * period - 1) + 200;
    reg_edge = edge_after(reg_t0_ps, REG_PERIOD_PS, t - 100);
    if (reg_edge <= t + 100)
      t += 400;
    return t;
  endfunction

  // Reset of one domain at its minimum length from assert_ps
  task automatic transfer_reset(int domain, longint assert_ps);
    wait_until(assert_ps);
    set_reset(domain, 1'b0);
    wait_ns(minimum_length(domain));
    set_reset(domain, 1'b1);
  endtask

  task automatic check_transfer_count(logic [11:0] addr, string name, int expected, string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== 32'(expected))
      fail($sformatf("%s: %s reads %0d, expected %0d", what, name, value, expected));
  endtask

  // reg_rst_n at 40 ns in a transfer of a word with a counter clear. A reset
  // that acts at the edge that would start the transfer loses it, and
  // neither domain clears. Once the transfer has started, its request stays
  // high until the first reg_clk edge after the assertion, ten or more edges
  // of either fast clock, so both domains see it and take the whole word
  // (specification sections 4.1, 4.4 and 4.6). The defaults then follow.
  task automatic reg_reset_in_transfer(int domain, int offset);
    string  what;
    longint start;
    longint accepted;
    longint assert_ps;
    bit     started;
    if (domain == DOMAIN_FAB)
      what = $sformatf("reg_rst_n %0d fab_clk cycles from the transfer start", offset);
    else
      what = $sformatf("reg_rst_n %0d rx_clk cycles from the transfer start", offset);

    // One counted event in each fast domain ahead of the write
    event_at(EVENT_COMPLETION, edge_after(fab_t0_ps, fab_period_ps, now_ps() + 2000));
    event_at(EVENT_FRAMING, edge_after(rx_t0_ps, rx_period_ps, now_ps() + 2000));
    transfer_completions++;
    transfer_framing++;

    start     = clear_start(now_ps() + 20000);
    assert_ps = transfer_reset_ps(domain, start, offset);
    started   = assert_ps > start + 2 * REG_PERIOD_PS;
    fork
      clear_at(start, TRANSFER_CLEAR, accepted);
      transfer_reset(DOMAIN_REG, assert_ps);
    join
    wait_ns(300.0);
    u_csr.expect_read(REG_CTRL, CTRL_DEFAULT, $sformatf("CTRL after %s", what));
    if (started) begin
      transfer_completions = 0;
      transfer_framing     = 0;
    end
    check_transfer_count(REG_COMPLETION_ERRORS, "COMPLETION_ERRORS", transfer_completions, what);
    check_transfer_count(REG_FRAMING_ERRORS, "FRAMING_ERRORS", transfer_framing, what);
  endtask

  // rx_rst_n at 4 ns in a transfer that clears link_enable (even offsets) or
  // sets credit_limit to 2 (odd offsets). The rx_clk domain takes the new
  // value after its reset (interface section 7): the link stays down, or the
  // new session is granted exactly two credits. A domain whose reset ends
  // after the request has fallen is loaded again by a later transfer, and
  // link_up must wait for that load (interface section 3.8).
  task automatic rx_reset_in_transfer(int offset);
    string       what;
    longint      start;
    longint      accepted;
    longint      assert_ps;
    logic [31:0] status;
    bit          link_disable;
    int          sessions;
    link_disable = offset % 2 == 0;
    if (link_disable)
      what = $sformatf("rx_rst_n %0d rx_clk cycles from the transfer start, link_enable 0", offset);
    else
      what = $sformatf("rx_rst_n %0d rx_clk cycles from the transfer start, credit_limit 2", offset);
    start     = clear_start(now_ps() + 20000);
    assert_ps = transfer_reset_ps(DOMAIN_RX, start, offset);
    sessions  = session_count;
    fork
      clear_at(start, link_disable ? TRANSFER_LINK_DISABLE : TRANSFER_CREDITS, accepted);
      transfer_reset(DOMAIN_RX, assert_ps);
    join

    // link_enable 0: no session in the 0.2 us reload and well beyond
    if (link_disable) begin
      wait_ns(600.0);
      read_reg(REG_STATUS, status);
      if (session_count != sessions)
        fail($sformatf("%s: link_up rose with link_enable 0", what));
      if (status[0] !== 1'b0 || status[4] !== 1'b0)
        fail($sformatf("%s: STATUS reads 0x%08h, expected link_up 0 and config_pending 0", what, status));
      write_ctrl(1, 1, 128);
      wait_link_up(5000.0);
      return;
    end

    // credit_limit 2 from the first credit of the new session
    credit_limit = 2;
    wait_link_up(5000.0);
    check_idle_credits(what);
    credit_limit = 128;
    write_ctrl(1, 1, 128);
    wait_config(what);
    check_idle_credits($sformatf("credit_limit 128 after %s", what));
  endtask

  // fab_rst_n at 3.6 ns in a transfer that sets apply_enable to 0, or back
  // to 1. The fab_clk domain takes the new value after its reset: with 0 a
  // line sent once the link is up again is not written, with 1 it is.
  task automatic fab_reset_in_transfer(int offset);
    string  what;
    longint start;
    longint accepted;
    longint assert_ps;
    bit     apply;
    int     earlier;
    what      = $sformatf("fab_rst_n %0d fab_clk cycles from the transfer start", offset);
    apply     = offset % 2 != 0;
    start     = clear_start(now_ps() + 20000);
    assert_ps = transfer_reset_ps(DOMAIN_FAB, start, offset);
    fork
      clear_at(start, apply ? CTRL_DEFAULT : TRANSFER_NO_APPLY, accepted);
      transfer_reset(DOMAIN_FAB, assert_ps);
    join
    apply_enabled = apply;
    expect_restart();
    wait_ns(100.0);
    wait_link_up(5000.0);
    if (apply)
      wait_acked(5000.0, what);
    else begin
      earlier = u_fabric.write_count;
      void'(add_epoch(1, 0));
      wait_ns(400.0);
      if (u_fabric.write_count != earlier)
        fail($sformatf("%s: a line written after the reset, although the transfer cleared apply_enable", what));
    end
  endtask

  // Each reset at its minimum length, asserted in each cycle of a fast clock
  // from the edge that accepts the CTRL write to 50 ns after the transfer
  // start, which covers the request, the copy and the acknowledge of both
  // fast domains
  task automatic transfer_reset_cases();
    logic [31:0] value;
    int          falls;
    bit          credit_check;

    // Counts to start from, with the link quiet for stray data flits
    quiet_link("resets in a transfer");
    wait_ns(300.0);
    read_reg(REG_COMPLETION_ERRORS, value);
    transfer_completions = int'(value);
    read_reg(REG_FRAMING_ERRORS, value);
    transfer_framing = int'(value);

    // reg_rst_n in each rx_clk and each fab_clk cycle
    falls = link_falls;
    /* verilator unroll_disable */
    for (int offset = -10; offset < 50; offset++)
      reg_reset_in_transfer(DOMAIN_RX, offset);
    /* verilator unroll_disable */
    for (int offset = -12; offset < 63; offset++)
      reg_reset_in_transfer(DOMAIN_FAB, offset);
    if (link_falls != falls)
      fail("link_up fell during reg_rst_n in a transfer");
    check_idle_credits("defaults after reg_rst_n in each cycle of a transfer");
    note("reg_rst_n in each rx_clk and fab_clk cycle of a transfer: cleared by both domains once it started");

    // rx_rst_n in each rx_clk cycle, with the credit limit judged
    credit_check       = u_hub.credit_check;
    u_hub.credit_check = 1;
    /* verilator unroll_disable */
    for (int offset = -10; offset < 50; offset++)
      rx_reset_in_transfer(offset);
    u_hub.credit_check = credit_check;
    note("rx_rst_n in each rx_clk cycle of a transfer: link_enable 0 and credit_limit 2 taken after the reset");

    // fab_rst_n in each fab_clk cycle
    /* verilator unroll_disable */
    for (int offset = -12; offset < 63; offset++)
      fab_reset_in_transfer(offset);
    write_ctrl(1, 1, 128);
    apply_enabled = 1;
    wait_acked(5000.0, "apply_enable 1 after fab_rst_n in each cycle of a transfer");
    note("fab_rst_n in each fab_clk cycle of a transfer: the new apply_enable taken after the reset");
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

  // Functional accesses of stored lines: eleven writes (data macro 4 once per
  // half) and one read of each macro per line
  function automatic void check_access_edges(int stored);
    int writes;
    for (int m = 0; m < 10; m++) begin
      writes = (m == 4) ? 2 * stored : stored;
      if (mra_fault_pkg::rclk_edges[m] != stored || mra_fault_pkg::wclk_edges[m] != writes)
        fail($sformatf("functional mode: %0d lines, macro %0d saw %0d read and %0d write edges, expected %0d, %0d",
                       stored, m, mra_fault_pkg::rclk_edges[m], mra_fault_pkg::wclk_edges[m], stored, writes));
    end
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
    int     lines_before;
    int     sessions_before;
    power_up(0);
    wait_link_up(3000.0);

    // Macro clock edges counted from the idle block after link-up
    mra_fault_pkg::clear_clock_edges();
    lines_before    = lines.size();
    sessions_before = session_count;
    add_lines(40, 2, 10, 0, 0, 0);
    wait_acked(10000.0, "functional traffic earlier test mode");

    // Every line of this traffic is sent intact and stored once, and no
    // restart discards a read, so the edges follow from the line count alone.
    // A time-out resend is refused and makes no access.
    if (session_count != sessions_before || expect_crc_errors != 0 || expect_framing_errors != 0)
      fail($sformatf("functional mode: %0d restarts, %0d CRC and %0d framing errors in the traffic, expected none",
                     session_count - sessions_before, expect_crc_errors, expect_framing_errors));
    check_access_edges(lines.size() - lines_before);

    // No macro clock edge while idle
    mra_fault_pkg::clear_clock_edges();
    wait_ns(200.0);
    for (int m = 0; m < 10; m++)
      if (mra_fault_pkg::rclk_edges[m] != 0 || mra_fault_pkg::wclk_edges[m] != 0)
        fail($sformatf("functional mode: macro %0d saw %0d read and %0d write clock edges in 200 ns idle, expected 0",
                       m, mra_fault_pkg::rclk_edges[m], mra_fault_pkg::wclk_edges[m]));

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

    // The register port captures on the capture request's scan_clk edge. Two
    // windows without shift pulses, so that no chain moves between them:
    // reg_rst_n low over the first clears csr_ack, and a read of ID held over
    // the second is acknowledged.
    /* verilator unroll_disable */
    for (int window = 4; window < 6; window++) begin
      if (window == 4)
        reg_rst_n = 1'b0;
      else begin
        reg_rst_n       = 1'b1;
        u_csr.csr_req   = 1'b1;
        u_csr.csr_write = 1'b0;
        u_csr.csr_addr  = REG_ID;
      end
      wait_ns(20.0);
      scan_en = 1'b0;
      wait_ns(25.0);
      scan_pulse();
      wait_ns(100.0);
      scan_en = 1'b1;
      wait_ns(20.0);
      if (window == 4 && csr_ack !== 1'b0)
        fail("csr_ack not 0 after a capture with reg_rst_n low in test mode");
    end
    if (csr_ack !== 1'b1 || csr_rdata !== ID_VALUE)
      fail($sformatf("csr_ack %b, csr_rdata 0x%08h after a capture with a read of ID held, expected 1 and 0x%08h",
                     csr_ack, csr_rdata, ID_VALUE));
    skip_finish = 1;
  endtask

  // ==========================================================================
  // Barrier latency with lines held back
  // ==========================================================================

  int barrier_held_worst = -1;

  // A 127-line epoch sent one line a header flit with no idle cycle: its
  // first line, then the lines after the held ones up to the last before the
  // barrier, then the held lines 2 to held + 1, and the barrier line
  // delay_cycles rx_clk cycles after them. The block is idle with the whole
  // window granted. The epoch must enter the barrier latency figure and meet
  // 22 fab_clk cycles.
  task automatic barrier_after_held_lines(int held, int delay_cycles);
    string what;
    int    first;
    int    barrier;
    int    samples;
    int    latency;
    int    earlier;
    what = $sformatf("127-line epoch with lines 2 to %0d sent last and the barrier %0d ns after them", held + 1,
                     delay_cycles);
    quiet_link(what);
    check_idle_credits(what);
    first   = add_epoch(127, 0);
    barrier = first + 126;
    u_hub.order_lines.push_back(first);
    u_hub.order_gaps.push_back(0);
    /* verilator unroll_disable */
    for (int i = first + held + 1; i < barrier; i++) begin
      u_hub.order_lines.push_back(i);
      u_hub.order_gaps.push_back(0);
    end
    /* verilator unroll_disable */
    for (int i = first + 1; i <= first + held; i++) begin
      u_hub.order_lines.push_back(i);
      u_hub.order_gaps.push_back(0);
    end
    u_hub.order_lines.push_back(barrier);
    u_hub.order_gaps.push_back(delay_cycles);
    samples = barrier_samples;
    earlier = errors;
    wait_acked(20000.0, what);
    if (errors != earlier)
      return;
    if (barrier_samples != samples + 1) begin
      fail($sformatf("%s: %0d barrier latency samples taken, expected 1", what, barrier_samples - samples));
      return;
    end
    latency = edges_in(fab_t0_ps, fab_period_ps, intact_ps[seq_of(barrier)], write_launch_ps[seq_of(first)]);
    if (latency > barrier_held_worst)
      barrier_held_worst = latency;
    if (latency > 22)
      fail($sformatf("%s: first write %0d fab_clk cycles after the barrier's last flit, above 22", what, latency));
    else
      note($sformatf("%s: first write %0d fab_clk cycles after the barrier's last flit", what, latency));
  endtask

  // Completions 4 cycles after each write
  task automatic barrier_latency_cases();
    int delays [5];
    int gaps;
    delays = '{0, 5, 10, 20, 40};
    gaps   = gap_percent;
    gap_percent = 0;
    set_fabric(ORDER_RANDOM, 4, 4);
    foreach (delays[i])
      barrier_after_held_lines(1, delays[i]);
    barrier_after_held_lines(40, 0);
    barrier_after_held_lines(40, 10);
    gap_percent = gaps;
    note($sformatf("barrier latency with held lines: worst %0d fab_clk cycles", barrier_held_worst));
  endtask

  // ==========================================================================
  // Counters and STATUS while a fast domain is held in reset
  // ==========================================================================

  function automatic string reset_name(int domain);
    if (domain == DOMAIN_FAB)
      return "fab_rst_n";
    return "rx_rst_n";
  endfunction

  function automatic string counter_name(logic [11:0] addr);
    case (addr)
      REG_CRC_ERRORS:        return "CRC_ERRORS";
      REG_FRAMING_ERRORS:    return "FRAMING_ERRORS";
      REG_DROPPED_LINES:     return "DROPPED_LINES";
      REG_WINDOW_ERRORS:     return "WINDOW_ERRORS";
      REG_RESTARTS:          return "RESTARTS";
      REG_ECC_CORRECTED:     return "ECC_CORRECTED";
      REG_ECC_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
      REG_HEADER_ERRORS:     return "HEADER_ERRORS";
      REG_COMPLETION_ERRORS: return "COMPLETION_ERRORS";
      REG_LINES_APPLIED:     return "LINES_APPLIED";
      default:               return "EPOCHS_COMMITTED";
    endcase
  endfunction

  // Traffic with CRC failures, copies, stored word errors and stray flits
  // and completions leaves every counter of the domain that it reaches above
  // 0. The domain is then held in reset for 2 us. Its counters and STATUS
  // are read 0.4 us after the assertion and every 0.5 us after: each counter
  // must read 0, and STATUS must show the domain restarting with link_up 0.
  task automatic counters_over_held_reset(int domain);
    string       what;
    logic [11:0] addr [16];
    bit          is_write [16];
    logic [31:0] wdata [16];
    logic [31:0] rdata [16];
    int          gap [16];
    longint      accepted [16];
    logic [31:0] prior [16];
    bit          reached [16];
    logic [31:0] value;
    longint      assert_ps;
    longint      start;
    int          count;
    int          first;
    int          restarting;
    what       = {reset_name(domain), " held 2 us"};
    restarting = (domain == DOMAIN_FAB) ? 2 : 1;
    foreach (is_write[i]) begin
      is_write[i] = 0;
      addr[i]     = REG_STATUS;
      wdata[i]    = '0;
      gap[i]      = 0;
      reached[i]  = 0;
    end
    if (domain == DOMAIN_FAB) begin
      count      = 6;
      addr[0]    = REG_ECC_CORRECTED;
      addr[1]    = REG_ECC_UNCORRECTABLE;
      addr[2]    = REG_HEADER_ERRORS;
      addr[3]    = REG_COMPLETION_ERRORS;
      addr[4]    = REG_LINES_APPLIED;
      addr[5]    = REG_EPOCHS_COMMITTED;
      reached[0] = 1;
      reached[1] = 1;
      reached[3] = 1;
      reached[4] = 1;
      reached[5] = 1;
    end
    else begin
      count      = 5;
      addr[0]    = REG_CRC_ERRORS;
      addr[1]    = REG_FRAMING_ERRORS;
      addr[2]    = REG_DROPPED_LINES;
      addr[3]    = REG_WINDOW_ERRORS;
      addr[4]    = REG_RESTARTS;
      reached[0] = 1;
      reached[1] = 1;
      reached[2] = 1;
    end

    // Counts to lose
    quiet_link(what);
    first = lines.size();
    add_lines(120, 1, 12, 10, 0, 0);
    /* verilator unroll_disable */
    for (int i = first; i < lines.size(); i++) begin
      if (i % 10 == 3)
        lines[i].corrupt = CORRUPT_DATA;
      else if (i % 10 == 6)
        lines[i].forge_copy = 1;
      else if (i % 20 == 8)
        lines[i].data_flips[71:0] = word_flips(1);
      else if (i % 40 == 9)
        lines[i].data_flips[71:0] = word_flips(2);
    end
    wait_acked(20000.0, what);
    quiet_link(what);
    u_hub.stray_data_request += 3;
    u_fabric.stray_cycles    += 3;
    wait_ns(300.0);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      read_reg(addr[i], prior[i]);
      if (reached[i] && prior[i] == 0)
        fail($sformatf("%s: %s reads 0 before the reset, so the case cannot tell a kept count", what,
                       counter_name(addr[i])));
    end

    // Held reset, read from 0.4 us after the assertion
    wait_edge(domain);
    #0.2;
    assert_ps = now_ps();
    note($sformatf("%s, counters read", what));
    set_reset(domain, 1'b0);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      start = edge_after(reg_t0_ps, REG_PERIOD_PS, assert_ps + 390000 + k * 500000 - 1);
      u_csr.burst(count + 1, is_write, addr, wdata, gap, start, rdata, accepted);
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++)
        if (rdata[i] !== 32'h0)
          fail($sformatf("%s: %s reads %0d at %0d ns after the assertion, expected 0 (it read %0d before)", what,
                         counter_name(addr[i]), rdata[i], (accepted[i] - assert_ps) / 1000, prior[i]));
      value = rdata[count];
      if (value[restarting] !== 1'b1 || value[0] !== 1'b0)
        fail($sformatf("%s: STATUS reads 0x%08h at %0d ns after the assertion, expected bit %0d set and link_up 0",
                       what, value, (accepted[count] - assert_ps) / 1000, restarting));
    end
    wait_until(assert_ps + 2000000);
    set_reset(domain, 1'b1);
    if (domain == DOMAIN_FAB)
      expect_restart();
    wait_link_up(5000.0);
    wait_acked(20000.0, what);
    note($sformatf("%s: every counter of the domain read 0 and STATUS showed it restarting", what));
  endtask

  // ==========================================================================
  // Register writes over a held fast-domain reset
  // ==========================================================================

  localparam logic [31:0] HELD_LINK_DISABLE = 32'h0000_8002;
  localparam logic [31:0] HELD_NO_APPLY     = 32'h0000_8001;
  localparam logic [31:0] HELD_CREDITS      = 32'h0000_1003;
  localparam longint      HELD_LENGTH_PS    = 120000;
  localparam int          HELD_WRITES       = 36;

  // Rises of link_up at the port, whether or not the hub starts a session
  int link_rises;
  bit link_up_seen;

  always @(posedge rx_clk)
    if (!frozen) begin
      if (link_up === 1'b1 && !link_up_seen)
        link_rises++;
      link_up_seen = link_up === 1'b1;
    end

  // First time from t_ps on that lies 150 ps or more from every edge of the domain's clock
  function automatic longint away_from_edges(int domain, longint t_ps);
    longint t0;
    longint period;
    longint phase;
    t0     = (domain == DOMAIN_FAB) ? fab_t0_ps : rx_t0_ps;
    period = (domain == DOMAIN_FAB) ? fab_period_ps : rx_period_ps;
    phase  = t_ps - t0 - floor_div(t_ps - t0, period) * period;
    if (phase < 150)
      return t_ps + 150 - phase;
    if (phase > period - 150)
      return t_ps + period - phase + 150;
    return t_ps;
  endfunction

  // CTRL written with the link up and idle, accepted offset_ns after the
  // assertion of a 120 ns reset of one fast domain (before it for a negative
  // offset). The domain takes the new value after its reset, and a write
  // accepted before the reset ends is in force in both fast domains before
  // link_up rises. With link_enable 0 link_up must not rise, with
  // apply_enable 0 no line of the new session is written, and with
  // credit_limit 16 the new session is granted no more than 16 credits.
  task automatic write_over_held_reset(int domain, logic [31:0] value, real offset_ns);
    string       what;
    longint      start;
    longint      accepted;
    longint      assert_ps;
    logic [31:0] status;
    int          rises;
    int          earlier;
    bit          added;
    what = $sformatf("CTRL 0x%08h %0.1f ns after the assertion of a 120 ns %s", value, offset_ns,
                     reset_name(domain));
    quiet_link(what);
    check_idle_credits(what);
    start     = clear_start(now_ps() + 150000);
    assert_ps = away_from_edges(domain, start + REG_PERIOD_PS - longint'(offset_ns * 1000.0));
    rises     = link_rises;
    earlier   = u_fabric.write_count;
    added     = 0;
    if (value == HELD_NO_APPLY)
      apply_enabled = 0;
    if (value == HELD_CREDITS)
      credit_limit = 16;
    fork
      clear_at(start, value, accepted);
      begin
        wait_until(assert_ps);
        set_reset(domain, 1'b0);
        wait_until(assert_ps + HELD_LENGTH_PS);
        set_reset(domain, 1'b1);
      end
      // An epoch for the new session, queued once the old one has stopped
      if (value == HELD_NO_APPLY) begin
        int waited;
        wait_until(assert_ps);
        waited = 0;
        while ((session_up || u_hub.stopping) && waited < 100) begin
          @(posedge rx_clk);
          waited++;
        end
        if (!session_up && !u_hub.stopping) begin
          void'(add_epoch(4, 0));
          added = 1;
        end
      end
    join
    if (domain == DOMAIN_FAB)
      expect_restart();

    // link_enable 0: no rise of link_up
    if (value == HELD_LINK_DISABLE) begin
      wait_ns(400.0);
      read_reg(REG_STATUS, status);
      if (link_rises != rises)
        fail($sformatf("%s: link_up rose after a write of link_enable 0 accepted before the reset ended", what));
      if (status[0] !== 1'b0 || status[4] !== 1'b0)
        fail($sformatf("%s: STATUS reads 0x%08h, expected link_up 0 and config_pending 0", what, status));
      write_ctrl(1, 1, 128);
      wait_link_up(5000.0);
      return;
    end

    // apply_enable 0: no line of the new session written
    if (value == HELD_NO_APPLY) begin
      if (!added)
        fail($sformatf("%s: the old session did not stop within 100 rx_clk cycles of the assertion", what));
      wait_link_up(5000.0);
      wait_ns(600.0);
      if (u_fabric.write_count != earlier)
        fail($sformatf("%s: %0d lines written in the new session with apply_enable 0", what,
                       u_fabric.write_count - earlier));
      write_ctrl(1, 1, 128);
      apply_enabled = 1;
      wait_acked(10000.0, what);
      return;
    end

    // credit_limit 16 from the first credit of the new session
    wait_link_up(5000.0);
    wait_ns(300.0);
    if (u_hub.limit > 16)
      fail($sformatf("%s: credit limit %0d in the new session, expected at most 16", what, u_hub.limit));
    check_idle_credits(what);
    credit_limit = 128;
    write_ctrl(1, 1, 128);
    wait_config(what);
    check_idle_credits($sformatf("credit_limit 128 after %s", what));
  endtask

  // Writes from 20 ns before the assertion to the release, 4 ns apart
  task automatic writes_over_held_reset(int domain);
    bit credit_check;
    credit_check       = u_hub.credit_check;
    u_hub.credit_check = 1;
    /* verilator unroll_disable */
    for (int step = 0; step < HELD_WRITES; step++) begin
      write_over_held_reset(domain, HELD_LINK_DISABLE, -20.0 + 4.0 * step);
      write_over_held_reset(domain, (domain == DOMAIN_FAB) ? HELD_NO_APPLY : HELD_CREDITS, -20.0 + 4.0 * step);
    end
    u_hub.credit_check = credit_check;
    note($sformatf("CTRL writes at %0d times over a 120 ns %s: each in force before link_up rose", HELD_WRITES,
                   reset_name(domain)));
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
