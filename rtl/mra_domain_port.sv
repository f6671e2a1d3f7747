// ----------------------------------------------------------------------------
// mra_domain_port.sv : fast-domain configuration copy, counters and snapshot
// ----------------------------------------------------------------------------

module mra_domain_port
  import mra_pkg::*;
#(
  parameter int              COUNTERS       = 1,
  parameter int              INCREMENT_BITS = 1,
  parameter logic [7:0]      WRAPPING       = '0,   // counters that wrap
  parameter int              STATUS_BITS    = 1
) (
  input  logic                               clk,
  input  logic                               reset,

  // Configuration transfer
  input  logic [CONFIG_BITS-1:0]             config_word,      // reg_clk, held
  input  logic                               config_req,       // reg_clk
  output logic                               config_ack,
  output logic [CONFIG_BITS-1:0]             config_copy,
  output logic [CONFIG_BITS-1:0]             config_next,
  output logic                               config_loaded,

  // Counters and status
  input  logic [COUNTERS*INCREMENT_BITS-1:0] increments,
  input  logic [STATUS_BITS-1:0]             status,

  // Snapshot to reg_clk, status then config_loaded above the counters
  input  logic                               snapshot_req,     // reg_clk
  output logic                               snapshot_ack,
  output logic [COUNTERS*16+STATUS_BITS:0]   snapshot
);

  logic config_req_sync;
  logic snapshot_req_sync;

  mra_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .data_in  ({snapshot_req, config_req}),
    .data_out ({snapshot_req_sync, config_req_sync})
  );

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------

  // The word is held by reg_clk from before the request until after the ack
  always_comb begin
    if (reset) begin
      config_next = CONFIG_DEFAULT;
    end
    else if (config_req_sync && !config_ack) begin
      config_next = config_word;
    end
    else begin
      config_next = config_copy;
    end
  end

  always_ff @(posedge clk) begin
    config_copy <= config_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_loaded <= 1'b0;
      config_ack    <= 1'b0;
    end
    else if (config_req_sync && !config_ack) begin
      config_loaded <= 1'b1;
      config_ack    <= 1'b1;
    end
    else if (!config_req_sync && config_ack) begin
      config_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counter clear
  // ---------------------------------------------------------------------------

  // Taken with the word, under the same qualification
  logic counter_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      counter_clear <= 1'b0;
    end
    else begin
      counter_clear <= config_req_sync && !config_ack && config_word[CONFIG_CLEAR];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [15:0] count [COUNTERS];
  logic [16:0] count_sum [COUNTERS];

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_sum[i] = {1'b0, count[i]} + 17'(increments[INCREMENT_BITS*i +: INCREMENT_BITS]);
    end
  end

  // A saturating counter forces every bit high on a carry
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset || counter_clear) begin
        count[i] <= '0;
      end
      else begin
        count[i] <= count_sum[i][15:0] | {16{count_sum[i][16] & ~WRAPPING[i]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  // The handshake runs on in reset, so that the register port reads the
  // cleared counters, the status of a domain in reset and config_loaded 0
  // while the reset lasts.
  always_ff @(posedge clk) begin
    snapshot_ack <= snapshot_req_sync;
  end

  always_ff @(posedge clk) begin
    if (snapshot_req_sync && !snapshot_ack) begin
      for (int i = 0; i < COUNTERS; i++) begin
        snapshot[16*i +: 16] <= count[i];
      end
      snapshot[COUNTERS*16 +: STATUS_BITS] <= status;
      snapshot[COUNTERS*16+STATUS_BITS]    <= config_loaded;
    end
  end

endmodule
