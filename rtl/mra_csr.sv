// ----------------------------------------------------------------------------
// mra_csr.sv : register port, configuration transfer and snapshots
// ----------------------------------------------------------------------------

module mra_csr
  import mra_pkg::*;
#(
  parameter int RX_COUNTERS  = 5,
  parameter int RX_STATUS    = 3,
  parameter int FAB_COUNTERS = 6,
  parameter int FAB_STATUS   = 1
) (
  input  logic                                clk,
  input  logic                                reset,

  // Register port
  input  logic                                csr_req,
  input  logic                                csr_write,
  input  logic [11:0]                         csr_addr,
  input  logic [31:0]                         csr_wdata,
  output logic                                csr_ack,
  output logic [31:0]                         csr_rdata,

  // Configuration transfer, domain 0 rx_clk and domain 1 fab_clk
  output logic [CONFIG_BITS-1:0]              config_word,
  output logic [1:0]                          config_req,
  input  logic [1:0]                          config_ack,
  output logic                                config_busy,      // to rx_clk

  // Snapshots
  output logic [1:0]                          snapshot_req,
  input  logic [1:0]                          snapshot_ack,
  input  logic [RX_COUNTERS*16+RX_STATUS:0]   rx_snapshot,
  input  logic [FAB_COUNTERS*16+FAB_STATUS:0] fab_snapshot
);

  localparam logic [31:0] BLOCK_ID = 32'h4D52_4102;

  // Register addresses
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_RX     = 12'h010;
  localparam logic [11:0] ADDR_FAB    = 12'h018;

  // Snapshot fields
  localparam int RX_LINK_UP        = RX_COUNTERS * 16;
  localparam int RX_RESTARTING     = RX_LINK_UP + 1;
  localparam int RX_WINDOW_ERROR   = RX_LINK_UP + 2;
  localparam int RX_LOADED         = RX_COUNTERS * 16 + RX_STATUS;
  localparam int FAB_RESTARTING    = FAB_COUNTERS * 16;
  localparam int FAB_LOADED        = FAB_COUNTERS * 16 + FAB_STATUS;

  logic [1:0] config_ack_sync;
  logic [1:0] snapshot_ack_sync;

  mra_sync #(
    .WIDTH (4)
  ) u_ack_sync (
    .clk      (clk),
    .data_in  ({snapshot_ack, config_ack}),
    .data_out ({snapshot_ack_sync, config_ack_sync})
  );

  // ---------------------------------------------------------------------------
  // Snapshots
  // ---------------------------------------------------------------------------

  // Requested again as soon as the previous handshake ends, so each copy is
  // refreshed every few reg_clk cycles.
  logic [RX_COUNTERS*16+RX_STATUS:0]   rx_copy;
  logic [FAB_COUNTERS*16+FAB_STATUS:0] fab_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_req <= 2'b00;
      rx_copy      <= '0;
      fab_copy     <= '0;
    end
    else begin
      for (int domain = 0; domain < 2; domain++) begin
        if (!snapshot_req[domain] && !snapshot_ack_sync[domain]) begin
          snapshot_req[domain] <= 1'b1;
        end
        else if (snapshot_req[domain] && snapshot_ack_sync[domain]) begin
          snapshot_req[domain] <= 1'b0;
        end
      end
      if (snapshot_req[0] && snapshot_ack_sync[0]) begin
        rx_copy <= rx_snapshot;
      end
      if (snapshot_req[1] && snapshot_ack_sync[1]) begin
        fab_copy <= fab_snapshot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  logic                   write_ctrl;
  logic                   load_word;
  logic [7:0]             credit_limit;
  logic [CONFIG_BITS-1:0] ctrl;
  logic                   clear_request;

  assign write_ctrl = csr_req && !csr_ack && csr_write && csr_addr == ADDR_CTRL;

  // 0 and values above the window are stored as 128
  assign credit_limit = csr_wdata[15:8] == 8'd0 || csr_wdata[15:8] > 8'd128 ? 8'd128 : csr_wdata[15:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl <= CONFIG_DEFAULT;
    end
    else if (write_ctrl) begin
      ctrl <= {credit_limit, 6'd0, csr_wdata[1:0]};
    end
  end

  // The clear request is held until a transfer carries it, so a later write
  // without it never cancels it
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
    end
    else if (write_ctrl && csr_wdata[CONFIG_CLEAR]) begin
      clear_request <= 1'b1;
    end
    else if (load_word) begin
      clear_request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration transfer
  // ---------------------------------------------------------------------------

  // Reset clears the requests but never the held word, so a fast domain that
  // has already seen a request still copies a whole word. Its acknowledge
  // arrives within the minimum reset length, and no new transfer starts until
  // it has dropped again, so the defaults follow as a new transfer.
  logic config_pending;
  logic config_idle;
  logic not_loaded;

  assign config_idle = config_req == 2'b00 && config_ack_sync == 2'b00;
  assign load_word   = config_pending && config_idle;
  assign not_loaded  = (snapshot_req[0] && snapshot_ack_sync[0] && !rx_snapshot[RX_LOADED])
                     | (snapshot_req[1] && snapshot_ack_sync[1] && !fab_snapshot[FAB_LOADED]);

  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending <= 1'b1;
    end
    else if (write_ctrl || not_loaded) begin
      config_pending <= 1'b1;
    end
    else if (config_idle) begin
      config_pending <= 1'b0;
    end
  end

  // A transfer is waiting or under way, from the write or the missing copy
  // that asks for it until both acknowledges have dropped. link_up rises only
  // with this flag low, so a word taken by a domain leaving reset never
  // raises it while a later write is still on its way. The flag rises no
  // later than the request of any transfer and falls one cycle after the
  // last acknowledge.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_busy <= 1'b1;
    end
    else begin
      config_busy <= write_ctrl || not_loaded || config_pending || (|config_req) || (|config_ack_sync);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_req <= 2'b00;
    end
    else begin
      for (int domain = 0; domain < 2; domain++) begin
        if (config_req[domain] && config_ack_sync[domain]) begin
          config_req[domain] <= 1'b0;
        end
        else if (config_pending && config_idle) begin
          config_req[domain] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word && !reset) begin
      config_word               <= ctrl;
      config_word[CONFIG_CLEAR] <= clear_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  // Counter blocks start on multiples of eight
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (csr_addr == ADDR_ID) begin
      read_data = BLOCK_ID;
    end
    else if (csr_addr == ADDR_CTRL) begin
      read_data = {16'd0, ctrl};
    end
    else if (csr_addr == ADDR_STATUS) begin
      read_data[0] = rx_copy[RX_LINK_UP];
      read_data[1] = rx_copy[RX_RESTARTING];
      read_data[2] = fab_copy[FAB_RESTARTING];
      read_data[3] = rx_copy[RX_WINDOW_ERROR];
      read_data[4] = config_pending | (|config_req) | (|config_ack_sync);
    end
    else if (csr_addr >= ADDR_RX && csr_addr < ADDR_RX + 12'(RX_COUNTERS)) begin
      read_data[15:0] = rx_copy[16*csr_addr[2:0] +: 16];
    end
    else if (csr_addr >= ADDR_FAB && csr_addr < ADDR_FAB + 12'(FAB_COUNTERS)) begin
      read_data[15:0] = fab_copy[16*csr_addr[2:0] +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end
    else if (csr_req && !csr_ack) begin
      csr_ack   <= 1'b1;
      csr_rdata <= csr_write ? '0 : read_data;
    end
    else if (!csr_req && csr_ack) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end
  end

endmodule
