// ----------------------------------------------------------------------------
// ready_count.sv : ready pointer against its always-loaded count mutant
// ----------------------------------------------------------------------------

// The ready count logic of mra_apply is written out twice, as in the RTL and with
// ready_count_taken loaded in every cycle out of reset and clear, and both are driven by
// one mra_fab_restart of the patched RTL. FLUSH_REMOVED also drops the flush term from the
// mutant's pointer enable, which must fail.
module miter (
  input logic        clk,
  input logic        reset,
  input logic        rx_restart,
  input logic        config_loaded,
  input logic        header_error,
  input logic        tags_idle,
  input logic [3:0]  ready_count_sync,
  input logic [63:0] ready_table
);
  logic       restarting, flush, clear, req, ack, event_out;
  logic [2:0] state;

  mra_fab_restart u_restart (
    .clk (clk), .reset (reset), .rx_restart (rx_restart), .config_loaded (config_loaded),
    .header_error (header_error), .tags_idle (tags_idle), .restarting (restarting), .flush (flush),
    .clear (clear), .fab_restart_req (req), .fab_restart_ack (ack), .header_error_event (event_out),
    .state_out (state)
  );

  logic [3:0] delay;
  logic [2:0] newest;
  logic [3:0] taken, taken_mutant;
  logic [7:0] pointer, pointer_mutant;

  always_ff @(posedge clk) begin
    if (reset || flush) delay <= '0;
    else delay <= ready_count_sync;
  end
  assign newest = 3'(delay - 1'b1);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      taken   <= '0;
      pointer <= '0;
    end else if (!flush && delay != taken) begin
      taken   <= delay;
      pointer <= ready_table[newest*8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      taken_mutant   <= '0;
      pointer_mutant <= '0;
    end else begin
      taken_mutant <= delay;
`ifdef FLUSH_REMOVED
      if (delay != taken_mutant)
`else
      if (!flush && delay != taken_mutant)
`endif
        pointer_mutant <= ready_table[newest*8 +: 8];
    end
  end

  // Start from a reset, as every flop of the block does
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (reset);

  always_comb if (started) begin
    assert (pointer == pointer_mutant);
    // Invariants for the induction
    assert (restarting == (state != 3'd0));
    assert (clear == (state == 3'd3));
    assert (state <= 3'd5);
    assert (taken == taken_mutant || state == 3'd1 || state == 3'd2 || state == 3'd3);
  end
endmodule
