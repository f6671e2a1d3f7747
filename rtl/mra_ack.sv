// ----------------------------------------------------------------------------
// mra_ack.sv : cumulative acknowledge and window credits
// ----------------------------------------------------------------------------

module mra_ack
  import mra_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       clear,            // restart in progress
  input  logic                       link_up,          // port register
  input  logic                       link_up_next,
  input  logic [TABLE_DEPTH*48-1:0]  ack_table,        // fab_clk registers
  input  logic [COUNT_BITS-1:0]      commit_count_gray,
  input  logic [POINTER_BITS:0]      read_sequence,    // low bits of R
  input  logic [7:0]                 credit_limit,     // 1 to 128
  output logic                       link_ack_valid,
  output logic [SEQ_BITS-1:0]        link_ack_seq,
  output logic [EPOCH_BITS-1:0]      link_ack_epoch,
  output logic [1:0]                 link_credit,
  output logic [POINTER_BITS:0]      credit_sequence   // low bits of L
);

  localparam int ENTRY_BITS = SEQ_BITS + EPOCH_BITS;

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] commit_count;
  logic [COUNT_BITS-1:0] commit_delayed;
  logic [COUNT_BITS-1:0] commit_seen;
  logic                  commit_new;
  logic [2:0]            newest_index;
  logic [ENTRY_BITS-1:0] newest_entry;

  mra_gray_sync #(
    .WIDTH (COUNT_BITS)
  ) u_commit_sync (
    .clk        (clk),
    .gray_in    (commit_count_gray),
    .binary_out (commit_count)
  );

  // A restart notice arrives no later than this stage and cancels its change.
  // The fields return to 0 with link_up itself, one cycle ahead of the
  // restart clear that follows a link_enable of 0.
  // The newest entry's index is registered beside it so the wide table
  // select comes straight from flops.
  always_ff @(posedge clk) begin
    commit_delayed <= commit_count;
    newest_index   <= 3'(commit_count - COUNT_BITS'(1));
  end

  assign commit_new   = commit_delayed != commit_seen && !clear && link_up_next;
  assign newest_entry = ack_table[ENTRY_BITS*newest_index +: ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      commit_seen    <= '0;
      link_ack_valid <= 1'b0;
      link_ack_seq   <= '0;
      link_ack_epoch <= '0;
    end
    else begin
      link_ack_valid <= commit_new;
      if (commit_new) begin
        commit_seen    <= commit_delayed;
        link_ack_seq   <= newest_entry[SEQ_BITS-1:0];
        link_ack_epoch <= newest_entry[ENTRY_BITS-1:SEQ_BITS];
      end
      else if (!link_up_next) begin
        link_ack_seq   <= '0;
        link_ack_epoch <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // The limit L and its target R + credit_limit are kept modulo 512, because
  // their distance stays within -127 to 128.
  logic [POINTER_BITS:0] credit_target;
  logic [POINTER_BITS:0] credit_limit_seq;
  logic [POINTER_BITS:0] credit_distance;
  logic [1:0]            grant;

  always_ff @(posedge clk) begin
    credit_target <= read_sequence + {1'b0, credit_limit};
  end

  assign credit_distance = credit_target - credit_limit_seq;

  always_comb begin
    if (credit_distance[POINTER_BITS] || !link_up || !link_up_next) begin
      grant = 2'd0;
    end
    else if (credit_distance > 9'd3) begin
      grant = 2'd3;
    end
    else begin
      grant = credit_distance[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      credit_limit_seq <= '0;
      link_credit      <= 2'd0;
    end
    else begin
      credit_limit_seq <= credit_limit_seq + {7'd0, grant};
      link_credit      <= grant;
    end
  end

  assign credit_sequence = credit_limit_seq;

endmodule
