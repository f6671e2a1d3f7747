// ----------------------------------------------------------------------------
// mra.sv : mirror receive and apply engine top level
// ----------------------------------------------------------------------------

module mra
  import mra_pkg::*;
(
  // Clocks, resets and test
  input  logic                     fab_clk,
  input  logic                     rx_clk,
  input  logic                     reg_clk,
  input  logic                     scan_clk,
  input  logic                     fab_rst_n,
  input  logic                     rx_rst_n,
  input  logic                     reg_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // Link interface
  input  logic [FLIT_BITS-1:0]     link_flit,
  input  logic                     link_flit_valid,
  input  logic                     link_flit_head,
  output logic                     link_up,
  output logic [1:0]               link_credit,
  output logic                     link_ack_valid,
  output logic [SEQ_BITS-1:0]      link_ack_seq,
  output logic [EPOCH_BITS-1:0]    link_ack_epoch,

  // Line write interface
  output logic                     line_valid,
  output logic [ADDR_BITS-1:0]     line_addr,
  output logic [DATA_BITS-1:0]     line_data,
  output logic [CHECK_BITS-1:0]    line_check,
  output logic [TAG_BITS-1:0]      line_tag,
  input  logic                     line_credit,
  input  logic                     line_cpl_valid,
  input  logic [TAG_BITS-1:0]      line_cpl_tag,

  // Register port
  input  logic                     csr_req,
  input  logic                     csr_write,
  input  logic [11:0]              csr_addr,
  input  logic [31:0]              csr_wdata,
  output logic                     csr_ack,
  output logic [31:0]              csr_rdata
);

  localparam int RX_COUNTERS  = 5;
  localparam int RX_STATUS    = 3;
  localparam int FAB_COUNTERS = 6;
  localparam int FAB_STATUS   = 1;
  localparam int FAB_STEP     = SLOT_BITS + 1;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic fab_clock;
  logic rx_clock;
  logic reg_clock;
  logic fab_reset;
  logic rx_reset;
  logic reg_reset;

  mra_occ u_fab_occ (
    .fast_clk  (fab_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (fab_clock)
  );

  mra_occ u_rx_occ (
    .fast_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (rx_clock)
  );

  mra_clock_mux u_reg_clock_mux (
    .clk0    (reg_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (reg_clock)
  );

  mra_reset_sync u_fab_reset_sync (
    .clk       (fab_clock),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .reset     (fab_reset)
  );

  mra_reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .rst_n     (rx_rst_n),
    .test_mode (test_mode),
    .reset     (rx_reset)
  );

  mra_reset_sync u_reg_reset_sync (
    .clk       (reg_clock),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .reset     (reg_reset)
  );

  // ---------------------------------------------------------------------------
  // Receive side (rx_clk)
  // ---------------------------------------------------------------------------

  logic [FLIT_BITS-1:0]                flit;
  logic                                header_take;
  logic [2*SEQ_BITS-1:0]               header_seq;
  logic [2*ADDR_BITS-1:0]              header_addr;
  logic [2*EPOCH_BITS-1:0]             header_epoch;
  logic [1:0]                          header_barrier;
  logic [2*32-1:0]                     header_crc;
  logic                                header_second;
  logic [1:0]                          truncate;
  logic                                data_take;
  logic                                data_line;
  logic                                data_half;
  logic [1:0]                          framing_errors;
  logic                                check_valid;
  logic                                check_pass;

  logic                                write_data_enable;
  logic                                write_half;
  logic [SLOT_BITS-1:0]                write_slot;
  logic [CODEWORD_BITS/2-1:0]          write_codeword;
  logic                                write_header_enable;
  logic [WORD_BITS-1:0]                write_header;

  logic [TABLE_DEPTH*POINTER_BITS-1:0] ready_table;
  logic [COUNT_BITS-1:0]               ready_count_gray;
  logic [POINTER_BITS-1:0]             read_pointer_gray;
  logic [TABLE_DEPTH*48-1:0]           ack_table;
  logic [COUNT_BITS-1:0]               commit_count_gray;
  logic [POINTER_BITS:0]               read_sequence;
  logic                                rx_restart;
  logic                                fab_restart_req;
  logic                                fab_restart_ack;

  logic                                link_up_next;
  logic                                receive_clear;
  logic                                rx_restarting;
  logic                                restart_event;
  logic [1:0]                          crc_errors;
  logic [1:0]                          dropped_lines;
  logic                                window_error_event;
  logic                                window_error;

  logic [CONFIG_BITS-1:0]              rx_config;
  logic                                rx_config_loaded;
  logic                                config_busy;          // reg_clk
  logic [POINTER_BITS:0]               credit_sequence;

  mra_link_rx u_link_rx (
    .clk             (rx_clock),
    .reset           (rx_reset),
    .link_up         (link_up),
    .link_flit       (link_flit),
    .link_flit_valid (link_flit_valid),
    .link_flit_head  (link_flit_head),
    .flit            (flit),
    .header_take     (header_take),
    .header_seq      (header_seq),
    .header_addr     (header_addr),
    .header_epoch    (header_epoch),
    .header_barrier  (header_barrier),
    .header_crc      (header_crc),
    .header_second   (header_second),
    .truncate        (truncate),
    .data_take       (data_take),
    .data_line       (data_line),
    .data_half       (data_half),
    .framing_errors  (framing_errors)
  );

  mra_crc32 u_crc (
    .clk         (rx_clock),
    .reset       (rx_reset),
    .flit        (flit),
    .header_take (header_take),
    .header_crc  (header_crc),
    .data_take   (data_take),
    .data_line   (data_line),
    .data_half   (data_half),
    .check_valid (check_valid),
    .check_pass  (check_pass)
  );

  mra_insert u_insert (
    .clk                 (rx_clock),
    .reset               (rx_reset),
    .clear               (receive_clear),
    .flit                (flit),
    .header_take         (header_take),
    .header_seq          (header_seq),
    .header_addr         (header_addr),
    .header_epoch        (header_epoch),
    .header_barrier      (header_barrier),
    .header_second       (header_second),
    .truncate            (truncate),
    .data_take           (data_take),
    .data_line           (data_line),
    .data_half           (data_half),
    .check_valid         (check_valid),
    .check_pass          (check_pass),
    .write_data_enable   (write_data_enable),
    .write_half          (write_half),
    .write_slot          (write_slot),
    .write_codeword      (write_codeword),
    .write_header_enable (write_header_enable),
    .write_header        (write_header),
    .read_pointer_gray   (read_pointer_gray),
    .ready_table         (ready_table),
    .ready_count_gray    (ready_count_gray),
    .read_sequence       (read_sequence),
    .credit_sequence     (credit_sequence),
    .credit_limit        (rx_config[15:8]),
    .crc_errors          (crc_errors),
    .dropped_lines       (dropped_lines),
    .window_error_event  (window_error_event),
    .window_error        (window_error)
  );

  mra_restart u_restart (
    .clk             (rx_clock),
    .reset           (rx_reset),
    .link_enable     (rx_config[0]),
    .config_loaded   (rx_config_loaded),
    .config_busy     (config_busy),
    .fab_restart_req (fab_restart_req),
    .fab_restart_ack (fab_restart_ack),
    .link_up         (link_up),
    .link_up_next    (link_up_next),
    .rx_restart      (rx_restart),
    .clear           (receive_clear),
    .restarting      (rx_restarting),
    .restart_event   (restart_event)
  );

  mra_ack u_ack (
    .clk               (rx_clock),
    .reset             (rx_reset),
    .clear             (receive_clear),
    .link_up           (link_up),
    .link_up_next      (link_up_next),
    .ack_table         (ack_table),
    .commit_count_gray (commit_count_gray),
    .read_sequence     (read_sequence),
    .credit_limit      (rx_config[15:8]),
    .link_ack_valid    (link_ack_valid),
    .link_ack_seq      (link_ack_seq),
    .link_ack_epoch    (link_ack_epoch),
    .link_credit       (link_credit),
    .credit_sequence   (credit_sequence)
  );

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------

  logic [READ_GROUPS-1:0]   read_enable;
  logic [SLOT_BITS-1:0]     read_slot;
  logic [CODEWORD_BITS-1:0] read_codeword;
  logic [WORD_BITS-1:0]     read_header;

  mra_line_buffer u_line_buffer (
    .write_clk           (rx_clock),
    .write_data_enable   (write_data_enable),
    .write_half          (write_half),
    .write_slot          (write_slot),
    .write_codeword      (write_codeword),
    .write_header_enable (write_header_enable),
    .write_header        (write_header),
    .read_clk            (fab_clock),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .read_codeword       (read_codeword),
    .read_header         (read_header),
    .test_enable         (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Apply side (fab_clk)
  // ---------------------------------------------------------------------------

  logic                   fab_restarting;
  logic                   ecc_corrected_event;
  logic                   ecc_uncorrectable_event;
  logic                   header_error_event;
  logic                   completion_error_event;
  logic                   line_issued_event;
  logic [SLOT_BITS:0]     epochs_committed;
  logic [CONFIG_BITS-1:0] fab_config;
  logic [CONFIG_BITS-1:0] fab_config_next;
  logic                   fab_config_loaded;

  mra_fab_domain u_fab_domain (
    .clk                     (fab_clock),
    .reset                   (fab_reset),
    .apply_enable            (fab_config[1]),
    .apply_enable_next       (fab_config_next[1]),
    .config_loaded           (fab_config_loaded),
    .ready_table             (ready_table),
    .ready_count_gray        (ready_count_gray),
    .rx_restart              (rx_restart),
    .read_enable             (read_enable),
    .read_slot               (read_slot),
    .read_codeword           (read_codeword),
    .read_header             (read_header),
    .read_pointer_gray       (read_pointer_gray),
    .ack_table               (ack_table),
    .commit_count_gray       (commit_count_gray),
    .fab_restart_req         (fab_restart_req),
    .fab_restart_ack         (fab_restart_ack),
    .restarting              (fab_restarting),
    .line_valid              (line_valid),
    .line_addr               (line_addr),
    .line_data               (line_data),
    .line_check              (line_check),
    .line_tag                (line_tag),
    .line_credit             (line_credit),
    .line_cpl_valid          (line_cpl_valid),
    .line_cpl_tag            (line_cpl_tag),
    .ecc_corrected_event     (ecc_corrected_event),
    .ecc_uncorrectable_event (ecc_uncorrectable_event),
    .header_error_event      (header_error_event),
    .completion_error_event  (completion_error_event),
    .line_issued_event       (line_issued_event),
    .epochs_committed        (epochs_committed)
  );

  // ---------------------------------------------------------------------------
  // Registers, configuration and counters
  // ---------------------------------------------------------------------------

  logic [CONFIG_BITS-1:0]                config_word;
  logic [1:0]                            config_req;
  logic [1:0]                            config_ack;
  logic [1:0]                            snapshot_req;
  logic [1:0]                            snapshot_ack;
  logic [RX_COUNTERS*16+RX_STATUS:0]     rx_snapshot;
  logic [FAB_COUNTERS*16+FAB_STATUS:0]   fab_snapshot;

  // CRC_ERRORS, FRAMING_ERRORS, DROPPED_LINES, WINDOW_ERRORS, RESTARTS
  mra_domain_port #(
    .COUNTERS       (RX_COUNTERS),
    .INCREMENT_BITS (2),
    .WRAPPING       (8'b0000_0000),
    .STATUS_BITS    (RX_STATUS)
  ) u_rx_port (
    .clk           (rx_clock),
    .reset         (rx_reset),
    .config_word   (config_word),
    .config_req    (config_req[0]),
    .config_ack    (config_ack[0]),
    .config_copy   (rx_config),
    .config_next   (),
    .config_loaded (rx_config_loaded),
    .increments    ({1'b0, restart_event,
                     1'b0, window_error_event,
                     dropped_lines,
                     framing_errors,
                     crc_errors}),
    .status        ({window_error, rx_restarting, link_up}),
    .snapshot_req  (snapshot_req[0]),
    .snapshot_ack  (snapshot_ack[0]),
    .snapshot      (rx_snapshot)
  );

  // ECC_CORRECTED, ECC_UNCORRECTABLE, HEADER_ERRORS, COMPLETION_ERRORS,
  // LINES_APPLIED and EPOCHS_COMMITTED, the last two wrapping
  mra_domain_port #(
    .COUNTERS       (FAB_COUNTERS),
    .INCREMENT_BITS (FAB_STEP),
    .WRAPPING       (8'b0011_0000),
    .STATUS_BITS    (FAB_STATUS)
  ) u_fab_port (
    .clk           (fab_clock),
    .reset         (fab_reset),
    .config_word   (config_word),
    .config_req    (config_req[1]),
    .config_ack    (config_ack[1]),
    .config_copy   (fab_config),
    .config_next   (fab_config_next),
    .config_loaded (fab_config_loaded),
    .increments    ({epochs_committed,
                     FAB_STEP'(line_issued_event),
                     FAB_STEP'(completion_error_event),
                     FAB_STEP'(header_error_event),
                     FAB_STEP'(ecc_uncorrectable_event),
                     FAB_STEP'(ecc_corrected_event)}),
    .status        (fab_restarting),
    .snapshot_req  (snapshot_req[1]),
    .snapshot_ack  (snapshot_ack[1]),
    .snapshot      (fab_snapshot)
  );

  mra_csr #(
    .RX_COUNTERS  (RX_COUNTERS),
    .RX_STATUS    (RX_STATUS),
    .FAB_COUNTERS (FAB_COUNTERS),
    .FAB_STATUS   (FAB_STATUS)
  ) u_csr (
    .clk          (reg_clock),
    .reset        (reg_reset),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .config_word  (config_word),
    .config_req   (config_req),
    .config_ack   (config_ack),
    .config_busy  (config_busy),
    .snapshot_req (snapshot_req),
    .snapshot_ack (snapshot_ack),
    .rx_snapshot  (rx_snapshot),
    .fab_snapshot (fab_snapshot)
  );

endmodule
