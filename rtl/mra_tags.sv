// ----------------------------------------------------------------------------
// mra_tags.sv : tag pool, tag table, write credits and completions
// ----------------------------------------------------------------------------

module mra_tags
  import mra_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               line_credit,
  input  logic                               line_cpl_valid,
  input  logic [TAG_BITS-1:0]                line_cpl_tag,
  input  logic                               issue,
  input  logic [ADDR_BITS-1:0]               issue_addr,
  input  logic [TAG_BITS-1:0]                issue_index,
  output logic [TAG_BITS-1:0]                next_tag,
  output logic                               tag_ok,
  output logic                               tag_ok_next,
  output logic                               credit_ok,
  output logic                               credit_ok_next,
  output logic [TAGS-1:0]                    outstanding,
  output logic [TAGS-1:0][ADDR_BITS-1:0]     outstanding_addr,
  output logic [TAGS-1:0]                    complete,
  output logic                               complete_valid,
  output logic [TAG_BITS-1:0]                complete_index,
  output logic                               tags_idle,
  output logic                               writes_pending,
  output logic                               completion_error_event
);

  localparam int CREDIT_BITS = 8;

  logic                              credit_in;
  logic                              cpl_valid;
  logic [TAG_BITS-1:0]               cpl_tag;
  logic [CREDIT_BITS-1:0]            credits;
  logic [CREDIT_BITS-1:0]            credits_next;
  logic [TAGS-1:0][TAG_BITS-1:0]     ring_index;
  logic [TAGS-1:0]                   allocate;
  logic [TAGS-1:0]                   allocated;
  logic [TAGS-1:0]                   outstanding_next;
  logic [TAGS-1:0]                   free_next;
  logic [TAGS-1:0]                   free_prefix;
  logic [TAGS-1:0]                   lowest_free;
  logic [TAG_BITS-1:0]               next_tag_next;
  logic [TAGS-1:0]                   next_one_hot;
  (* keep *)
  logic                              tag_ok_if_idle;
  (* keep *)
  logic                              tag_ok_if_issue;
  (* keep *)
  logic                              credit_ok_if_idle;
  (* keep *)
  logic                              credit_ok_if_issue;

  // Port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      cpl_valid <= 1'b0;
    end else begin
      credit_in <= line_credit;
      cpl_valid <= line_cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    cpl_tag <= line_cpl_tag;
  end

  // Write credits
  always_comb begin
    credits_next = credits;
    if (credit_in && !issue && credits != '1) begin
      credits_next = credits + 1'b1;
    end else if (!credit_in && issue) begin
      credits_next = credits - 1'b1;
    end
  end

  // The flags for the next cycle are formed for both values of the late issue
  // term and selected by it. Left whole, ABC put the issue term at the head of
  // a chain through the 40-tag test, ahead of the read enable copies.
  assign credit_ok_if_idle  = credit_in || credits != '0;
  assign credit_ok_if_issue = credit_in ? credits != '0 : credits != CREDIT_BITS'(1);
  assign credit_ok_next     = issue ? credit_ok_if_issue : credit_ok_if_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits   <= '0;
      credit_ok <= 1'b0;
    end else begin
      credits   <= credits_next;
      credit_ok <= credit_ok_next;
    end
  end

  // Completions. A tag allocated in the previous cycle is on line_valid from
  // this cycle on, so a completion registered at the edge that launched its
  // write was on the pins before the write and does not match it.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      allocate[t] = issue && (next_tag == TAG_BITS'(t));
      complete[t] = cpl_valid && (cpl_tag == TAG_BITS'(t)) && outstanding[t] && !allocated[t];
    end
  end

  assign complete_valid = |complete;

  always_comb begin
    complete_index = '0;
    for (int t = 0; t < TAGS; t++) begin
      complete_index = complete_index | (ring_index[t] & {TAG_BITS{complete[t]}});
    end
  end

  assign outstanding_next = (outstanding | allocate) & ~complete;
  assign writes_pending   = (outstanding_next != '0);

  // Lowest free tag
  always_comb begin
    free_next   = ~outstanding_next;
    free_prefix = free_next;
    for (int step = 1; step < TAGS; step = step + step) begin
      free_prefix = free_prefix | (free_prefix << step);
    end
    lowest_free   = free_next & ~(free_prefix << 1);
    next_tag_next = '0;
    for (int t = 0; t < TAGS; t++) begin
      next_tag_next = next_tag_next | (TAG_BITS'(t) & {TAG_BITS{lowest_free[t]}});
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      next_one_hot[t] = next_tag == TAG_BITS'(t);
    end
  end

  assign tag_ok_if_idle  = (~outstanding | complete) != '0;
  assign tag_ok_if_issue = ((~outstanding & ~next_one_hot) | complete) != '0;
  assign tag_ok_next     = issue ? tag_ok_if_issue : tag_ok_if_idle;

  // A tag freed in one cycle is offered from the next cycle on.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding            <= '0;
      next_tag               <= '0;
      tag_ok                 <= 1'b1;
      tags_idle              <= 1'b1;
      completion_error_event <= 1'b0;
    end else begin
      outstanding            <= outstanding_next;
      next_tag               <= next_tag_next;
      tag_ok                 <= tag_ok_next;
      tags_idle              <= !writes_pending;
      completion_error_event <= cpl_valid && !complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= '0;
    end else begin
      allocated <= allocate;
    end
  end

  // Tag table
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (allocate[t]) begin
        outstanding_addr[t] <= issue_addr;
        ring_index[t]       <= issue_index;
      end
    end
  end

endmodule
