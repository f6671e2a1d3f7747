// ----------------------------------------------------------------------------
// mra_fab_restart.sv : fab_clk side of the link restart and drain
// ----------------------------------------------------------------------------

module mra_fab_restart (
  input  logic clk,
  input  logic reset,
  input  logic rx_restart,
  input  logic config_loaded,
  input  logic header_error,
  input  logic tags_idle,
  output logic restarting,
  output logic restarting_next,
  output logic notice,
  output logic flush,
  output logic clear,
  output logic fab_restart_req,
  output logic fab_restart_ack,
  output logic header_error_event
);

  typedef enum logic [2:0] {
    RUN     = 3'd0,
    REQUEST = 3'd1,
    DRAIN   = 3'd2,
    EMPTY   = 3'd3,
    LOAD    = 3'd4,
    ACK     = 3'd5
  } state_t;

  state_t state;
  state_t state_next;

  // Restart notice
  mra_sync #(
    .WIDTH (1)
  ) u_notice_sync (
    .clk      (clk),
    .data_in  (rx_restart),
    .data_out (notice)
  );

  // Handshake sequence
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (notice) begin
          state_next = DRAIN;
        end else if (header_error) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (notice) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (tags_idle) begin
          state_next = EMPTY;
        end
      end
      EMPTY: begin
        state_next = LOAD;
      end
      LOAD: begin
        if (config_loaded) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!notice) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  // Restarting, whose next state the apply unit's read enable also takes
  assign restarting_next = reset || (state_next != RUN);

  always_ff @(posedge clk) begin
    restarting <= restarting_next;
  end

  // The request flop resets to 1, in the same cycle as every count clears.
  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= REQUEST;
      clear              <= 1'b0;
      fab_restart_req    <= 1'b1;
      fab_restart_ack    <= 1'b0;
      header_error_event <= 1'b0;
    end else begin
      state              <= state_next;
      clear              <= (state_next == EMPTY);
      fab_restart_req    <= (state_next == REQUEST);
      fab_restart_ack    <= (state_next == ACK);
      header_error_event <= (state == RUN) && !notice && header_error;
    end
  end

  assign flush = restarting || notice;

endmodule
