// ----------------------------------------------------------------------------
// mra_fabric.sv : memory fabric model on the line write port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mra_fabric
  import mra_pkg::*;
  import mra_bench_pkg::*;
(
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         line_valid,
  input  logic [39:0]  line_addr,
  input  logic [511:0] line_data,
  input  logic [63:0]  line_check,
  input  logic [6:0]   line_tag,
  output logic         line_credit,
  output logic         line_cpl_valid,
  output logic [6:0]   line_cpl_tag
);

  typedef struct {
    int     tag;
    longint due;
  } pending_t;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  int       order          = ORDER_RANDOM;
  int       latency_min    = 4;
  int       latency_max    = 60;
  int       reverse_batch  = 6;
  int       reverse_wait   = 6;
  bit       hold;
  int       credit_pool    = 160;
  int       credit_percent = 100;
  bit       stingy;
  bit       first_access_request;

  // Completions with a tag that is not outstanding: at set sampling edges,
  // in every cycle for a number of cycles, or at random
  longint   stray_ps [$];
  int       stray_cycles   = 0;
  int       stray_percent  = 0;

  // Scripted mode for directed cases. Each write takes the next entry of
  // each script: the cycles from its launch edge to the edge that samples its
  // completion (or credit), -1 for none. A withheld completion is sampled
  // only after the test asks for it, one a cycle in write order. Credits
  // come only from the scripts and from script_grant.
  bit       scripted;
  int       script_latency [$];
  int       script_credit [$];
  int       script_grant;
  int       release_withheld;
  longint   launch_cycles [$];
  longint   completion_cycles [$];

  pending_t pending [$];
  int       stack [$];
  int       quiet;
  longint   cycle;
  longint   last_due;
  int       credits_to_give;
  bit       stingy_active;
  bit       in_reset;
  longint   last_edge_ps;
  bit       driven_credit;
  bit       driven_completion;
  int       driven_tag;
  logic [4:0] reset_history;
  int       high_edges;
  longint   first_write_ps [$];
  longint   last_write_ps;
  int       write_count;
  int       stingy_cycles;
  longint   credit_due [$];
  int       withheld [$];

  initial begin
    line_credit    = 1'b0;
    line_cpl_valid = 1'b0;
    line_cpl_tag   = '0;
    reset_history  = '0;
    in_reset       = 1;
  end

  // ==========================================================================
  // Completion scheduling
  // ==========================================================================

  function automatic void schedule(int tag);
    pending_t entry;
    int       latency;
    int       credit;
    entry.tag = tag;
    if (scripted) begin
      latency = (script_latency.size() > 0) ? script_latency.pop_front() : -1;
      credit  = (script_credit.size() > 0) ? script_credit.pop_front() : -1;
      if (credit >= 0)
        credit_due.push_back(cycle - 1 + ((credit < 2) ? 2 : credit));
      if (latency < 0)
        withheld.push_back(tag);
      else begin
        entry.due = cycle - 1 + ((latency < 2) ? 2 : latency);
        pending.push_back(entry);
      end
      return;
    end
    case (order)
      ORDER_EXACT:   entry.due = cycle + OUTSTANDING;
      ORDER_INORDER: begin
        entry.due = cycle + random_range(latency_min, latency_max);
        if (entry.due <= last_due)
          entry.due = last_due + 1;
        last_due = entry.due;
      end
      ORDER_REVERSE: begin
        stack.push_back(tag);
        return;
      end
      default:       entry.due = cycle + random_range(latency_min, latency_max);
    endcase
    pending.push_back(entry);
  endfunction

  // Reverse order: release a batch newest first
  function automatic void release_stack();
    pending_t entry;
    longint   due;
    due = cycle + 1;
    foreach (pending[i])
      if (pending[i].due >= due)
        due = pending[i].due + 1;
    while (stack.size() > 0) begin
      entry.tag = stack.pop_back();
      entry.due = due;
      due++;
      pending.push_back(entry);
    end
  endfunction

  // Earliest completion due by the next edge, or -1
  function automatic int pick();
    int     best;
    longint best_due;
    best     = -1;
    best_due = cycle + 2;
    foreach (pending[i])
      if (pending[i].due < best_due) begin
        best     = i;
        best_due = pending[i].due;
      end
    return best;
  endfunction

  // Back to the settings of the test, with the credits of the pool that the
  // block does not hold or have in use
  function automatic void end_script();
    pending_t entry;
    longint   due;
    due = cycle + 2;
    while (withheld.size() > 0) begin
      entry.tag = withheld.pop_front();
      entry.due = due++;
      pending.push_back(entry);
    end
    credit_due.delete();
    script_latency.delete();
    script_credit.delete();
    script_grant     = 0;
    release_withheld = 0;
    scripted         = 0;
    credits_to_give  = credit_pool - int'(credits_seen - writes_seen) - outstanding;
    if (credits_to_give < 0)
      credits_to_give = 0;
  endfunction

  // Highest tag with no write outstanding
  function automatic int free_tag();
    for (int x = 127; x > 0; x--)
      if (!tag_busy[x])
        return x;
    return 0;
  endfunction

  // ==========================================================================
  // Every fab_clk edge
  // ==========================================================================

  always @(posedge fab_clk) if (!frozen) begin
    longint t;
    int     index;
    bit     credit;
    bit     completion;
    bit     stray;
    int     tag;
    logic [6:0] idle_tag;
    t = now_ps();
    cycle++;
    reset_history = {reset_history[3:0], !fab_rst_n};
    high_edges    = fab_rst_n ? high_edges + 1 : 0;

    // The reset ends at the third edge after the release
    if (reset_history[4:1] != 0 && line_valid !== 1'b0)
      fail("line_valid not 0 while fab_rst_n is asserted or in the first cycle after the reset ends");

    // Reset of the fabric side
    if (!fab_rst_n) begin
      if (!in_reset) begin
        note("fab_rst_n asserted, fabric side cleared");
        pending.delete();
        stack.delete();
        withheld.delete();
        credit_due.delete();
      end
      in_reset = 1;
      fab_reset_seen();
      credits_to_give = stingy ? 1 : credit_pool;
      stingy_active   = stingy;
      stingy_cycles   = 0;
      driven_credit   = 0;
      driven_completion = 0;
    end
    else begin
      in_reset = 0;

      // Write launched at the previous edge
      if (line_valid === 1'b1) begin
        if (credits_seen - writes_seen <= 0)
          fail($sformatf("line write tag %0d issued without a write credit", line_tag));
        if (tag_busy[line_tag])
          fail($sformatf("line write reuses tag %0d while it is outstanding", line_tag));
        if (outstanding + 1 > TAGS)
          fail($sformatf("%0d writes outstanding, more than %0d", outstanding + 1, TAGS));
        /* verilator unroll_disable */
        for (int i = 0; i < 128; i++)
          if (tag_busy[i] && tag_addr[i] == line_addr)
            fail($sformatf("line write to 0x%010h while tag %0d to that address is outstanding", line_addr, i));
        writes_seen++;
        launch_cycles.push_back(cycle - 1);
        tag_busy[line_tag] = 1;
        tag_addr[line_tag] = line_addr;
        outstanding++;
        write_count++;
        last_write_ps = last_edge_ps;
        write_seen(line_addr, line_data, line_check, line_tag, last_edge_ps);
        schedule(int'(line_tag));
        quiet = 0;
        if (stingy_active) begin
          stingy_active   = 0;
          credits_to_give += credit_pool - 1;
        end
      end
      else if (line_valid !== 1'b0)
        fail("line_valid is unknown");
      else
        quiet++;

      // Credit and completion presented in the cycle that ends here
      if (driven_credit)
        credits_seen++;
      if (driven_completion) begin
        if (tag_busy[driven_tag]) begin
          tag_busy[driven_tag] = 0;
          outstanding--;
          credits_to_give++;
          completion_cycles.push_back(cycle);
          completion_seen(driven_tag, t);
        end
        else begin
          expect_completion_errors++;
          record_event(EVENT_COMPLETION, t);
        end
      end
    end

    // Next cycle's credit and completion
    credit     = 0;
    completion = 0;
    tag        = 0;
    idle_tag   = 7'(random_range(0, 127));
    stray      = 0;
    while (stray_ps.size() > 0 && stray_ps[0] < t + fab_period_ps) begin
      fail($sformatf("stray completion for the edge at %0d ps could not be placed", stray_ps[0]));
      void'(stray_ps.pop_front());
    end
    if (high_edges >= 3 && !first_access_request) begin
      if (stray_ps.size() > 0 && stray_ps[0] == t + fab_period_ps) begin
        void'(stray_ps.pop_front());
        stray = 1;
      end
      else if (stray_cycles > 0) begin
        stray_cycles--;
        stray = 1;
      end
      else if (stray_percent > 0 && chance(stray_percent))
        stray = 1;
    end
    if (first_access_request && high_edges >= 3) begin
      first_access_request = 0;
      credit     = 1;
      completion = 1;
      tag        = random_range(0, 127);
      credits_to_give--;
    end
    else if (high_edges >= 3 && scripted) begin
      pending_t entry;
      if (release_withheld > 0 && withheld.size() > 0) begin
        release_withheld--;
        entry.tag = withheld.pop_front();
        entry.due = cycle + 1;
        pending.push_back(entry);
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        void'(credit_due.pop_front());
        credit = 1;
      end
      else if (script_grant > 0) begin
        script_grant--;
        credit = 1;
      end
      index = stray ? -1 : pick();
      if (index >= 0) begin
        completion = 1;
        tag        = pending[index].tag;
        pending.delete(index);
      end
    end
    else if (high_edges >= 3) begin
      // One credit only until the first write; give the rest if it never comes
      if (stingy_active && session_up && apply_enabled && !all_acked()) begin
        stingy_cycles++;
        if (stingy_cycles == 3000) begin
          fail("no line write within 3000 fab_clk cycles while the only credit was the one given in the first cycle after fab_rst_n");
          stingy_active    = 0;
          credits_to_give += credit_pool - 1;
        end
      end
      if (order == ORDER_REVERSE && stack.size() > 0 && (stack.size() >= reverse_batch || quiet >= reverse_wait))
        release_stack();
      if (credits_to_give > 0 && chance(credit_percent) && credits_seen - writes_seen < 250) begin
        credit = 1;
        credits_to_give--;
      end
      if (!hold && !stray) begin
        index = pick();
        if (index >= 0) begin
          completion = 1;
          tag        = pending[index].tag;
          pending.delete(index);
        end
      end
    end

    if (stray) begin
      completion = 1;
      tag        = free_tag();
    end

    driven_credit     = credit;
    driven_completion = completion;
    driven_tag        = tag;
    line_credit      <= #0.1 credit;
    line_cpl_valid   <= #0.1 completion;
    line_cpl_tag     <= #0.1 completion ? tag[6:0] : idle_tag;
    last_edge_ps      = t;
  end

endmodule
