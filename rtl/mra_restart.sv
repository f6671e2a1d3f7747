// ----------------------------------------------------------------------------
// mra_restart.sv : link restart sequencing and link_up
// ----------------------------------------------------------------------------

module mra_restart
  import mra_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic link_enable,       // rx copy of CTRL.link_enable
  input  logic config_loaded,     // rx copy of the configuration is loaded
  input  logic config_busy,       // reg_clk register, a transfer is pending
  input  logic fab_restart_req,   // fab_clk register
  input  logic fab_restart_ack,   // fab_clk register
  output logic link_up,           // port register
  output logic link_up_next,
  output logic rx_restart,        // to fab_clk
  output logic clear,             // receive state held empty
  output logic restarting,
  output logic restart_event
);

  typedef enum logic [1:0] {
    UP      = 2'd0,
    NOTICE  = 2'd1,
    RELEASE = 2'd2
  } state_t;

  localparam int STOP_BITS = $clog2(STOP_CYCLES + 1);

  logic                 request_sync;
  logic                 ack_sync;
  state_t               state;
  state_t               state_next;
  logic [STOP_BITS-1:0] stop_count;
  logic                 stop_done;

  mra_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk      (clk),
    .data_in  ({fab_restart_ack, fab_restart_req}),
    .data_out ({ack_sync, request_sync})
  );

  logic busy_sync;

  mra_sync #(
    .WIDTH (1)
  ) u_busy_sync (
    .clk      (clk),
    .data_in  (config_busy),
    .data_out (busy_sync)
  );

  assign stop_done = stop_count == STOP_BITS'(STOP_CYCLES);

  // Handshake steps, RELEASE as the default
  // A request seen with a stale acknowledge waits, so an acknowledge left
  // over from before a fab_clk reset is never taken.
  always_comb begin
    state_next = state;
    case (state)
      UP: begin
        if (request_sync || !link_enable) begin
          state_next = NOTICE;
        end
      end
      NOTICE: begin
        if (ack_sync && !request_sync) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (request_sync) begin
          state_next = NOTICE;
        end
        else if (!ack_sync && stop_done && config_loaded && !busy_sync && link_enable) begin
          state_next = UP;
        end
      end
    endcase
  end

  assign link_up_next = state_next == UP;

  // The reset value of rx_restart is 1, in the cycle that clears the counts
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= NOTICE;
      link_up       <= 1'b0;
      rx_restart    <= 1'b1;
      restart_event <= 1'b0;
    end
    else begin
      state         <= state_next;
      link_up       <= link_up_next;
      rx_restart    <= state_next == NOTICE;
      restart_event <= state_next == NOTICE && state != NOTICE;
    end
  end

  // Cycles since link_up fell
  always_ff @(posedge clk) begin
    if (reset || state == UP) begin
      stop_count <= '0;
    end
    else if (!stop_done) begin
      stop_count <= stop_count + STOP_BITS'(1);
    end
  end

  // The request clears the receive state before the restart notice is sent
  assign clear      = state != UP || request_sync;
  assign restarting = state != UP;

endmodule
