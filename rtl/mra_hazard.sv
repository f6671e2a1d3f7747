// ----------------------------------------------------------------------------
// mra_hazard.sv : address match against outstanding and in-flight writes
// ----------------------------------------------------------------------------

module mra_hazard
  import mra_pkg::*;
(
  input  logic                               clk,
  input  logic                               hold,
  input  logic [ADDR_BITS-1:0]               candidate_addr,
  input  logic                               candidate_exact,
  input  logic                               ahead_valid,
  input  logic [ADDR_BITS-1:0]               ahead_addr,
  input  logic [TAG_BITS-1:0]                ahead_tag,
  input  logic [TAGS-1:0]                    outstanding,
  input  logic [TAGS-1:0][ADDR_BITS-1:0]     outstanding_addr,
  input  logic [TAGS-1:0]                    complete,
  input  logic                               writes_pending,
  output logic                               hazard,
  output logic                               hazard_next
);

  logic [TAGS-1:0] candidate_match;
  logic [TAGS-1:0] waiting;
  logic [TAGS-1:0] waiting_next;
  logic            waiting_all;
  logic            waiting_all_next;
  logic            ahead_match;

  // Candidate against the tag table
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      candidate_match[t] = outstanding[t] && (outstanding_addr[t] == candidate_addr);
    end
  end

  // The line ahead issues with ahead_tag whenever the candidate moves up.
  assign ahead_match = ahead_valid && (ahead_addr == candidate_addr);

  always_comb begin
    if (hold) begin
      waiting_next     = waiting & ~complete;
      waiting_all_next = waiting_all;
    end else begin
      waiting_next     = candidate_match & ~complete;
      waiting_all_next = !candidate_exact;
      for (int t = 0; t < TAGS; t++) begin
        if (ahead_match && ahead_tag == TAG_BITS'(t)) begin
          waiting_next[t] = 1'b1;
        end
      end
    end
  end

  // The address is compared as read. A line whose header word shows any error
  // waits until no write is outstanding. No write can issue meanwhile, because
  // the line holds the issue stage.
  assign hazard_next = (|waiting_next) || (waiting_all_next && writes_pending);

  // Writes that the issue-stage line waits for
  always_ff @(posedge clk) begin
    waiting     <= waiting_next;
    waiting_all <= waiting_all_next;
    hazard      <= hazard_next;
  end

endmodule
