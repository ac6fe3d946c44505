// Ring side of the commit handshake: request, promotion, cancel and the shadow freeze.
module commit_ring (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic core_ready,          // synchronized, held low until the ring has seen each core reset
  input  logic core_reset,          // synchronized

  // From the ring node
  input  logic start,
  input  logic start_at_once,
  input  logic lattice_busy,
  output logic frame_allowed,
  output logic once_allowed,

  // Ring-side state
  output logic pending,
  output logic defaults_pending,
  output logic frozen,
  output logic shadow_defaults,     // shadow registers take their reset values
  output logic aborted_event,

  // Handshake to the core
  output logic request,
  output logic request_at_once,     // held with request
  output logic promote,
  output logic cancel,
  input  logic acknowledge,         // from clk
  input  logic result_aborted       // held with acknowledge
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_sync;

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   handshake_idle;
  logic   promote_now;
  logic   once_accepted;            // an at-once commit was accepted onto this handshake
  logic   result_held;              // the core's result, kept from its acknowledge
  logic   retry;

  // An at-once commit accepted onto a pending commit that a core reset then aborts would be lost, so it is requested
  // again as soon as the aborted handshake has returned. The commit stays pending, and the shadows frozen, meanwhile.
  assign retry = (state == RELEASE) & ~acknowledge_sync & once_accepted & result_held;
  assign handshake_idle = (state == IDLE) | ((state == RELEASE) & ~acknowledge_sync & ~retry);
  assign pending = ~handshake_idle;
  assign frozen = pending | defaults_pending;

  // ACCEPTANCE
  logic can_start;

  assign can_start = handshake_idle & ~acknowledge_sync & core_ready & ~lattice_busy & ~defaults_pending;
  assign frame_allowed = can_start;
  assign once_allowed = can_start | (pending & core_ready & ~defaults_pending);
  assign promote_now = start & start_at_once & (state == REQUEST) & ~request_at_once;

  assign shadow_defaults = handshake_idle & (ring_rst | defaults_pending);

  // An abort that ends while the ring is still in reset is reported once the reset is over, because the reset clears
  // ERRORS in every cycle that it lasts. The report outlasts a short core reset inside the ring reset. Both domains in
  // reset for BOTH_RESET_CYCLES cycles clear it, as at power-up, where the flop starts at any value and no other state
  // can tell a power-up from a long core reset.
  localparam logic [2:0] BOTH_RESET_CYCLES = 3'd5;

  logic       abort_now;
  logic       abort_report;
  logic       both_in_reset;
  logic [2:0] both_reset_count;     // consecutive cycles with both domains in reset, saturating
  logic       both_reset_long;

  assign abort_now = (state == REQUEST) & acknowledge_sync & result_aborted;
  assign aborted_event = (abort_now | abort_report) & ~ring_rst;
  assign both_in_reset = ring_rst & core_reset;
  assign both_reset_long = both_in_reset & (both_reset_count >= BOTH_RESET_CYCLES - 3'd1);

  always_ff @(posedge ring_clk) begin
    if (~both_in_reset) begin
      both_reset_count <= 3'd0;
    end else if (~both_reset_long) begin
      both_reset_count <= both_reset_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (~ring_rst | both_reset_long) begin
      abort_report <= 1'b0;
    end else if (abort_now & ~core_reset) begin
      abort_report <= 1'b1;
    end
  end

  // A ring reset leaves a request standing and cancels it, so the core never sees one vanish. Only while the core is in
  // reset too, which includes power-up, does the request drop at once, because no core logic is then watching it.
  always_ff @(posedge ring_clk) begin
    if (both_in_reset) begin
      state <= RELEASE;
      request <= 1'b0;
      request_at_once <= 1'b0;
      promote <= 1'b0;
      cancel <= 1'b0;
      defaults_pending <= 1'b1;
      once_accepted <= 1'b0;
      result_held <= 1'b0;
    end else begin
      case (state)
        REQUEST: begin
          if (acknowledge_sync) begin
            state <= RELEASE;
            request <= 1'b0;
            result_held <= result_aborted;
          end
        end
        RELEASE: begin
          if (~acknowledge_sync) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (handshake_idle | retry) begin
        once_accepted <= 1'b0;
      end else if (start & start_at_once) begin
        once_accepted <= 1'b1;
      end

      if (retry) begin
        state <= REQUEST;
        request <= 1'b1;
        request_at_once <= 1'b1;
        promote <= 1'b0;
        cancel <= 1'b0;
      end else if (start & can_start & ~ring_rst) begin
        state <= REQUEST;
        request <= 1'b1;
        request_at_once <= start_at_once;
        promote <= 1'b0;
        cancel <= 1'b0;
      end else if (handshake_idle) begin
        promote <= 1'b0;
        cancel <= 1'b0;
      end else begin
        promote <= promote | promote_now;
        cancel <= cancel | ring_rst;
      end

      if (handshake_idle) begin
        defaults_pending <= 1'b0;
      end else if (ring_rst) begin
        defaults_pending <= 1'b1;
      end
    end
  end

endmodule
