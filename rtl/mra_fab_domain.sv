// ----------------------------------------------------------------------------
// mra_fab_domain.sv : fab_clk side of apply, tags and commit
// ----------------------------------------------------------------------------

module mra_fab_domain
  import mra_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  apply_enable,
  input  logic                                  apply_enable_next,
  input  logic                                  config_loaded,
  input  logic [TABLE_DEPTH*POINTER_BITS-1:0]   ready_table,
  input  logic [COUNT_BITS-1:0]                 ready_count_gray,
  input  logic                                  rx_restart,
  output logic [READ_GROUPS-1:0]                read_enable,
  output logic [SLOT_BITS-1:0]                  read_slot,
  input  logic [CODEWORD_BITS-1:0]              read_codeword,
  input  logic [WORD_BITS-1:0]                  read_header,
  output logic [POINTER_BITS-1:0]               read_pointer_gray,
  output logic [TABLE_DEPTH*48-1:0]             ack_table,
  output logic [COUNT_BITS-1:0]                 commit_count_gray,
  output logic                                  fab_restart_req,
  output logic                                  fab_restart_ack,
  output logic                                  restarting,
  output logic                                  line_valid,
  output logic [ADDR_BITS-1:0]                  line_addr,
  output logic [DATA_BITS-1:0]                  line_data,
  output logic [CHECK_BITS-1:0]                 line_check,
  output logic [TAG_BITS-1:0]                   line_tag,
  input  logic                                  line_credit,
  input  logic                                  line_cpl_valid,
  input  logic [TAG_BITS-1:0]                   line_cpl_tag,
  output logic                                  ecc_corrected_event,
  output logic                                  ecc_uncorrectable_event,
  output logic                                  header_error_event,
  output logic                                  completion_error_event,
  output logic                                  line_issued_event,
  output logic [SLOT_BITS:0]                    epochs_committed
);

  // Restart
  logic                              flush;
  logic                              restarting_next;
  logic                              restart_notice;
  logic                              clear;
  logic                              header_error;
  logic                              tags_idle;

  // Issue stage
  logic                              hold;
  logic                              issue;
  logic [ADDR_BITS-1:0]              candidate_addr;
  logic                              candidate_exact;
  logic                              ahead_valid;
  logic [ADDR_BITS-1:0]              ahead_addr;
  logic                              ahead_barrier;
  logic [EPOCH_BITS-1:0]             ahead_epoch;
  logic                              hazard;
  logic                              hazard_next;

  // Tags
  logic [TAG_BITS-1:0]               next_tag;
  logic                              tag_ok;
  logic                              tag_ok_next;
  logic                              credit_ok;
  logic                              credit_ok_next;
  logic [TAGS-1:0]                   outstanding;
  logic [TAGS-1:0][ADDR_BITS-1:0]    outstanding_addr;
  logic [TAGS-1:0]                   complete;
  logic                              complete_valid;
  logic [TAG_BITS-1:0]               complete_index;
  logic                              writes_pending;

  // Commit
  logic [TAG_BITS-1:0]               issue_index;
  logic                              epoch_open;
  logic                              epoch_open_next;
  logic                              ring_free;
  logic                              ring_free_next;

  mra_fab_restart u_restart (
    .clk                (clk),
    .reset              (reset),
    .rx_restart         (rx_restart),
    .config_loaded      (config_loaded),
    .header_error       (header_error),
    .tags_idle          (tags_idle),
    .restarting         (restarting),
    .restarting_next    (restarting_next),
    .notice             (restart_notice),
    .flush              (flush),
    .clear              (clear),
    .fab_restart_req    (fab_restart_req),
    .fab_restart_ack    (fab_restart_ack),
    .header_error_event (header_error_event)
  );

  mra_apply u_apply (
    .clk                     (clk),
    .reset                   (reset),
    .apply_enable            (apply_enable),
    .apply_enable_next       (apply_enable_next),
    .ready_table             (ready_table),
    .ready_count_gray        (ready_count_gray),
    .flush                   (flush),
    .restarting_next         (restarting_next),
    .restart_notice          (restart_notice),
    .clear                   (clear),
    .read_enable_macro       (read_enable),
    .read_slot               (read_slot),
    .read_codeword           (read_codeword),
    .read_header             (read_header),
    .read_pointer_gray       (read_pointer_gray),
    .hazard                  (hazard),
    .hazard_next             (hazard_next),
    .credit_ok               (credit_ok),
    .credit_ok_next          (credit_ok_next),
    .tag_ok                  (tag_ok),
    .tag_ok_next             (tag_ok_next),
    .epoch_open              (epoch_open),
    .epoch_open_next         (epoch_open_next),
    .ring_free               (ring_free),
    .ring_free_next          (ring_free_next),
    .next_tag                (next_tag),
    .hold                    (hold),
    .issue                   (issue),
    .candidate_addr          (candidate_addr),
    .header_clean            (candidate_exact),
    .ahead_valid             (ahead_valid),
    .ahead_addr              (ahead_addr),
    .ahead_barrier           (ahead_barrier),
    .ahead_epoch             (ahead_epoch),
    .header_error            (header_error),
    .line_valid              (line_valid),
    .line_addr               (line_addr),
    .line_data               (line_data),
    .line_check              (line_check),
    .line_tag                (line_tag),
    .ecc_corrected_event     (ecc_corrected_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event),
    .line_issued_event       (line_issued_event)
  );

  mra_hazard u_hazard (
    .clk              (clk),
    .hold             (hold),
    .candidate_addr   (candidate_addr),
    .candidate_exact  (candidate_exact),
    .ahead_valid      (ahead_valid),
    .ahead_addr       (ahead_addr),
    .ahead_tag        (next_tag),
    .outstanding      (outstanding),
    .outstanding_addr (outstanding_addr),
    .complete         (complete),
    .writes_pending   (writes_pending),
    .hazard           (hazard),
    .hazard_next      (hazard_next)
  );

  mra_tags u_tags (
    .clk                    (clk),
    .reset                  (reset),
    .line_credit            (line_credit),
    .line_cpl_valid         (line_cpl_valid),
    .line_cpl_tag           (line_cpl_tag),
    .issue                  (issue),
    .issue_addr             (ahead_addr),
    .issue_index            (issue_index),
    .next_tag               (next_tag),
    .tag_ok                 (tag_ok),
    .tag_ok_next            (tag_ok_next),
    .credit_ok              (credit_ok),
    .credit_ok_next         (credit_ok_next),
    .outstanding            (outstanding),
    .outstanding_addr       (outstanding_addr),
    .complete               (complete),
    .complete_valid         (complete_valid),
    .complete_index         (complete_index),
    .tags_idle              (tags_idle),
    .writes_pending         (writes_pending),
    .completion_error_event (completion_error_event)
  );

  mra_commit u_commit (
    .clk               (clk),
    .reset             (reset),
    .clear             (clear),
    .issue             (issue),
    .issue_barrier     (ahead_barrier),
    .issue_epoch       (ahead_epoch),
    .complete_valid    (complete_valid),
    .complete_index    (complete_index),
    .issue_index       (issue_index),
    .epoch_open        (epoch_open),
    .epoch_open_next   (epoch_open_next),
    .ring_free         (ring_free),
    .ring_free_next    (ring_free_next),
    .ack_table         (ack_table),
    .commit_count_gray (commit_count_gray),
    .epochs_committed  (epochs_committed)
  );

endmodule
