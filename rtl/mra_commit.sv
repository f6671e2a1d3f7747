// ----------------------------------------------------------------------------
// mra_commit.sv : epoch ring, in-order commit and ack table
// ----------------------------------------------------------------------------

module mra_commit
  import mra_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               clear,
  input  logic                               issue,
  input  logic                               issue_barrier,
  input  logic [EPOCH_BITS-1:0]              issue_epoch,
  input  logic                               complete_valid,
  input  logic [TAG_BITS-1:0]                complete_index,
  output logic [TAG_BITS-1:0]                issue_index,
  output logic                               epoch_open,
  output logic                               epoch_open_next,
  output logic                               ring_free,
  output logic                               ring_free_next,
  output logic [TABLE_DEPTH*48-1:0]          ack_table,
  output logic [COUNT_BITS-1:0]              commit_count_gray,
  output logic [SLOT_BITS:0]                 epochs_committed
);

  localparam int LEVEL_BITS = TAG_BITS + 1;
  localparam int ACK_BITS   = EPOCH_BITS + SEQ_BITS;
  localparam int TABLE_BITS = $clog2(TABLE_DEPTH);
  localparam int STEPS      = $clog2(TAGS);
  localparam int NODES      = STEPS * TAGS + 1 - (1 << STEPS);

  logic                               restart;

  // Ring entries
  logic [TAGS-1:0]                    entry_valid;
  logic [TAGS-1:0]                    entry_barrier;
  logic [TAGS-1:0]                    entry_finished;
  logic [TAGS-1:0][LEVEL_BITS-1:0]    entry_level;
  logic [TAGS-1:0][SEQ_BITS-1:0]      entry_sequence;
  logic [TAGS-1:0][EPOCH_BITS-1:0]    entry_epoch;

  // Ring pointers
  logic [TAGS-1:0]                    head;
  logic [TAGS-1:0]                    head_mask;
  logic [TAGS-1:0]                    tail;
  logic [TAGS-1:0]                    newest;
  logic [TAGS-1:0]                    after_tail;
  logic [TAGS-1:0]                    head_leaving;
  (* keep *)
  logic                               ring_free_open;
  (* keep *)
  logic                               ring_free_stay;
  (* keep *)
  logic [SEQ_BITS-1:0]                line_sequence_step;
  logic [TAG_BITS-1:0]                tail_index;
  logic [TAG_BITS-1:0]                newest_index;
  logic [SEQ_BITS-1:0]                line_sequence;

  // Issue and completion
  logic                               open;
  logic [TAGS-1:0]                    opened;
  logic [TAGS-1:0]                    increment;
  logic [TAGS-1:0]                    decrement;
  logic [TAGS-1:0]                    valid_next;
  logic [TAGS-1:0]                    barrier_next;
  logic [TAGS-1:0]                    empty_next;
  logic [TAGS-1:0][LEVEL_BITS-1:0]    level_next;

  // Leading run
  logic [TAGS-1:0]                    unfinished;
  logic [TAGS-1:0]                    upper;
  (* keep *)
  logic [NODES-1:0]                   upper_node;
  (* keep *)
  logic [NODES-1:0]                   unfinished_node;
  logic [TAGS-1:0]                    upper_prefix;
  logic [TAGS-1:0]                    unfinished_prefix;
  logic [TAGS-1:0]                    committed;
  logic [TAGS-1:0]                    head_next;
  logic [TAGS-1:0]                    head_mask_next;
  logic [TAGS-1:0]                    last_next;
  logic [TAG_BITS-1:0]                head_index;
  logic                               commit;

  // Ack stage
  logic                               ack_pending;
  logic                               ack_whole_ring;
  logic [TAGS-1:0]                    ack_last;
  logic [TAG_BITS-1:0]                ack_from;
  logic [ACK_BITS-1:0]                ack_value;
  logic [TAG_BITS:0]                  ack_distance;
  logic [COUNT_BITS-1:0]              commit_count;
  logic [COUNT_BITS-1:0]              commit_count_next;
  logic [TABLE_DEPTH-1:0][ACK_BITS-1:0] ack_entry;

  assign restart = reset || clear;

  // ==========================================================================
  // Issue side
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      newest[i]     = tail[(i + 1) % TAGS];
      after_tail[i] = tail[(i + TAGS - 1) % TAGS];
    end
  end

  assign open            = issue && !epoch_open;
  assign issue_index     = epoch_open ? newest_index : tail_index;
  assign opened          = open ? tail : '0;
  assign increment       = issue ? (epoch_open ? newest : tail) : '0;
  assign epoch_open_next = issue ? !issue_barrier : epoch_open;

  // The entry that the tail offers next is valid only when every other entry
  // is, and is then the oldest one, the head. A finished head commits in this
  // cycle, so it counts as free without the leading run's prefix.
  assign head_leaving    = head & entry_finished;
  assign ring_free_open  = (after_tail & entry_valid & ~head_leaving) == '0;
  assign ring_free_stay  = (tail & entry_valid & ~head_leaving) == '0;
  assign ring_free_next  = open ? ring_free_open : ring_free_stay;

  // The sequence step is kept apart from its enable. Folded together, ABC made
  // the late issue term the carry input of a 32-bit ripple chain.
  assign line_sequence_step = line_sequence + 1'b1;

  always_ff @(posedge clk) begin
    if (restart) begin
      tail          <= TAGS'(1);
      tail_index    <= '0;
      newest_index  <= TAG_BITS'(TAGS - 1);
      epoch_open    <= 1'b0;
      ring_free     <= 1'b1;
      line_sequence <= '0;
    end else begin
      epoch_open <= epoch_open_next;
      ring_free  <= ring_free_next;
      if (open) begin
        tail         <= after_tail;
        tail_index   <= (tail_index == TAG_BITS'(TAGS - 1)) ? '0 : tail_index + 1'b1;
        newest_index <= tail_index;
      end
      if (issue) begin
        line_sequence <= line_sequence_step;
      end
    end
  end

  // ==========================================================================
  // Entry levels
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      decrement[i] = complete_valid && (complete_index == TAG_BITS'(i));
    end
  end

  // A completion always names an entry that is still open or unfinished.
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      valid_next[i]   = (entry_valid[i] && !committed[i]) || opened[i];
      barrier_next[i] = opened[i] ? issue_barrier : (entry_barrier[i] || (increment[i] && issue_barrier));
      level_next[i]   = entry_level[i];
      empty_next[i]   = 1'b0;
      if (opened[i]) begin
        level_next[i] = LEVEL_BITS'(1);
      end else if (increment[i] && !decrement[i]) begin
        level_next[i] = entry_level[i] + 1'b1;
      end else if (decrement[i] && !increment[i]) begin
        level_next[i] = entry_level[i] - 1'b1;
      end
      if (!increment[i]) begin
        empty_next[i] = decrement[i] ? (entry_level[i] == LEVEL_BITS'(1)) : (entry_level[i] == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      entry_valid    <= '0;
      entry_finished <= '0;
    end else begin
      entry_valid    <= valid_next;
      entry_finished <= valid_next & barrier_next & empty_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_level   <= level_next;
    entry_barrier <= barrier_next;
    for (int i = 0; i < TAGS; i++) begin
      if (increment[i] && issue_barrier) begin
        entry_sequence[i] <= line_sequence;
        entry_epoch[i]    <= issue_epoch;
      end
    end
  end

  // ==========================================================================
  // Leading run of finished epochs
  // ==========================================================================

  // Every OR of the prefix is kept as a wire, the bits that each level changes packed level by
  // level. Without the keep attributes the area rewriting in ABC folds the levels into one chain
  // of AND5 cells (817 ps in release 1.1), and a tighter delay target does not undo it.
  always_comb begin
    unfinished        = ~entry_finished;
    upper             = unfinished & head_mask;
    upper_prefix      = upper;
    unfinished_prefix = unfinished;
    for (int step = 0; step < STEPS; step++) begin
      upper_prefix      = upper_prefix | (upper_prefix << (1 << step));
      unfinished_prefix = unfinished_prefix | (unfinished_prefix << (1 << step));
      for (int i = 1 << step; i < TAGS; i++) begin
        upper_node[step * TAGS + i + 1 - (2 << step)]      = upper_prefix[i];
        unfinished_node[step * TAGS + i + 1 - (2 << step)] = unfinished_prefix[i];
      end
    end
  end

  // The run ends at the first unfinished entry from the head on, wrapping once.
  always_comb begin
    if (upper_prefix[TAGS-1]) begin
      committed      = head_mask & ~upper_prefix;
      head_next      = upper & ~(upper_prefix << 1);
      head_mask_next = upper_prefix;
    end else if (unfinished_prefix[TAGS-1]) begin
      committed      = head_mask | ~unfinished_prefix;
      head_next      = unfinished & ~(unfinished_prefix << 1);
      head_mask_next = unfinished_prefix;
    end else begin
      committed      = '1;
      head_next      = head;
      head_mask_next = head_mask;
    end
    for (int i = 0; i < TAGS; i++) begin
      last_next[i] = head_next[(i + 1) % TAGS];
    end
  end

  always_comb begin
    head_index = '0;
    for (int i = 0; i < TAGS; i++) begin
      head_index = head_index | (TAG_BITS'(i) & {TAG_BITS{head[i]}});
    end
  end

  assign commit = (head & entry_finished) != '0;

  always_ff @(posedge clk) begin
    if (restart) begin
      head        <= TAGS'(1);
      head_mask   <= '1;
      ack_pending <= 1'b0;
    end else begin
      head        <= head_next;
      head_mask   <= head_mask_next;
      ack_pending <= commit;
    end
  end

  always_ff @(posedge clk) begin
    ack_last       <= last_next;
    ack_whole_ring <= !unfinished_prefix[TAGS-1];
    ack_from       <= head_index;
  end

  // ==========================================================================
  // Ack table and commit count
  // ==========================================================================

  // Entry and count change on one edge, so the count never names an unwritten entry.
  always_comb begin
    ack_value = '0;
    for (int i = 0; i < TAGS; i++) begin
      ack_value = ack_value | ({entry_epoch[i], entry_sequence[i]} & {ACK_BITS{ack_last[i]}});
    end
  end

  always_comb begin
    ack_distance = {1'b0, head_index} - {1'b0, ack_from};
    if (ack_whole_ring) begin
      ack_distance = (TAG_BITS + 1)'(TAGS);
    end else if (head_index < ack_from) begin
      ack_distance = ack_distance + (TAG_BITS + 1)'(TAGS);
    end
  end

  assign commit_count_next = commit_count + 1'b1;

  always_ff @(posedge clk) begin
    if (restart) begin
      commit_count      <= '0;
      commit_count_gray <= '0;
      epochs_committed  <= '0;
    end else begin
      epochs_committed <= '0;
      if (ack_pending) begin
        commit_count      <= commit_count_next;
        commit_count_gray <= commit_count_next ^ (commit_count_next >> 1);
        epochs_committed  <= (SLOT_BITS + 1)'(ack_distance);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ack_pending) begin
      ack_entry[commit_count[TABLE_BITS-1:0]] <= ack_value;
    end
  end

  assign ack_table = ack_entry;

endmodule
