// ----------------------------------------------------------------------------
// mra_apply_frame.sv : apply unit with neighbour registers and commit unit
// ----------------------------------------------------------------------------

// The apply unit computes its read enable a cycle early from next-state terms
// of other units. This frame holds the flops that those terms load in the
// block, or the unit that owns them, so that both forms of the unit see the
// same relation:
//   apply_enable is a flop loaded from apply_enable_next (the fab_clk
//   configuration copy and its next state),
//   restarting is a flop loaded from restarting_next, and flush is
//   restarting or the restart notice (the fab_clk restart unit),
//   ring_free, ring_free_next, epoch_open and epoch_open_next come from the
//   commit unit itself, connected to the apply unit as in the block.
// Every other input is free in every cycle. The proof script makes the
// reference frame from this file: it renames the module, instantiates the
// reference form and sets REFERENCE, which fans its one read enable out to
// the macro groups.

module mra_apply_frame
  import mra_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  apply_enable_next,
  input  logic [TABLE_DEPTH*POINTER_BITS-1:0]   ready_table,
  input  logic [COUNT_BITS-1:0]                 ready_count_gray,
  input  logic                                  restarting_next,
  input  logic                                  restart_notice,
  input  logic                                  clear,
  output logic [READ_GROUPS-1:0]                read_enable_macro,
  output logic [SLOT_BITS-1:0]                  read_slot,
  input  logic [CODEWORD_BITS-1:0]              read_codeword,
  input  logic [WORD_BITS-1:0]                  read_header,
  output logic [POINTER_BITS-1:0]               read_pointer_gray,
  input  logic                                  hazard,
  input  logic                                  hazard_next,
  input  logic                                  credit_ok,
  input  logic                                  credit_ok_next,
  input  logic                                  tag_ok,
  input  logic                                  tag_ok_next,
  input  logic                                  complete_valid,
  input  logic [TAG_BITS-1:0]                   complete_index,
  input  logic [TAG_BITS-1:0]                   next_tag,
  output logic                                  hold,
  output logic                                  issue,
  output logic [ADDR_BITS-1:0]                  candidate_addr,
  output logic                                  header_clean,
  output logic                                  ahead_valid,
  output logic [ADDR_BITS-1:0]                  ahead_addr,
  output logic                                  ahead_barrier,
  output logic [EPOCH_BITS-1:0]                 ahead_epoch,
  output logic                                  header_error,
  output logic                                  line_valid,
  output logic [ADDR_BITS-1:0]                  line_addr,
  output logic [DATA_BITS-1:0]                  line_data,
  output logic [CHECK_BITS-1:0]                 line_check,
  output logic [TAG_BITS-1:0]                   line_tag,
  output logic                                  ecc_corrected_event,
  output logic                                  ecc_uncorrectable_event,
  output logic                                  line_issued_event
);

  localparam bit REFERENCE = 1'b0;

  // The design form reads apply_enable and ring_free in assertions alone, so
  // the frame keeps both registers (ring_free the commit unit's) for the
  // pairing by name.
  (* keep *) logic apply_enable;
  (* keep *) logic ring_free;
  logic            ring_free_next;
  logic            epoch_open;
  logic            epoch_open_next;
  logic            restarting;
  logic            flush;
  logic            read_enable;

  // Next-state registers
  always_ff @(posedge clk) begin
    apply_enable <= apply_enable_next;
    restarting   <= restarting_next;
  end

  assign flush = restarting || restart_notice;

  // Unit
  mra_apply u_unit (.*);

  // Commit unit
  mra_commit u_commit (
    .clk               (clk),
    .reset             (reset),
    .clear             (clear),
    .issue             (issue),
    .issue_barrier     (ahead_barrier),
    .issue_epoch       (ahead_epoch),
    .complete_valid    (complete_valid),
    .complete_index    (complete_index),
    .issue_index       (),
    .epoch_open        (epoch_open),
    .epoch_open_next   (epoch_open_next),
    .ring_free         (ring_free),
    .ring_free_next    (ring_free_next),
    .ack_table         (),
    .commit_count_gray (),
    .epochs_committed  ()
  );

  // Read enables
  if (REFERENCE) begin : g_reference
    assign read_enable_macro = {READ_GROUPS{read_enable}};
  end
  else begin : g_design
    assign read_enable = read_enable_macro[0];
  end

endmodule
