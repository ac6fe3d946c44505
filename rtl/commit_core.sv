// Core side of the commit handshake: arm, token, at-once load and acknowledge.
module commit_core (
  input  logic clk,
  input  logic rst,

  // Handshake from the ring
  input  logic request,
  input  logic request_at_once,     // held with request
  input  logic promote,
  input  logic cancel,
  output logic acknowledge,
  output logic result_aborted,      // held with acknowledge

  // Pipeline
  input  logic frame_start,         // vid_in_tvalid and vid_in_tuser
  input  logic token_last,          // commit token in the last stage of lane 0
  output logic armed,               // the next start-of-frame beat takes a token
  output logic load_now
);

  // SYNCHRONIZERS
  logic request_sync;
  logic promote_sync;
  logic cancel_sync;

  synchronizer #(.WIDTH(3)) u_request_sync (
    .clk(clk),
    .async_in({request, promote, cancel}),
    .sync_out({request_sync, promote_sync, cancel_sync})
  );

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    LOADING,
    DONE
  } state_t;

  state_t state;
  logic   stale;                    // set by a core reset: a standing request is answered as aborted
  logic   load_at_once;

  assign armed = (state == ARMED) & ~rst;

  // A start-of-frame beat in the same cycle as a promotion takes the token, so the commit then completes at frame.
  always_comb begin
    load_at_once = 1'b0;
    if (~rst & (state == IDLE) & request_sync & ~stale & request_at_once) begin
      load_at_once = 1'b1;
    end
    if (~rst & (state == ARMED) & ~frame_start & promote_sync) begin
      load_at_once = 1'b1;
    end
  end

  // The at-once load is registered, because it reaches every active register of both lanes and would otherwise follow
  // vid_in_tuser within the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_now <= 1'b0;
    end else begin
      load_now <= load_at_once;
    end
  end

  // The acknowledge falls only once the request has fallen, also in reset, so the ring never sees it vanish. It is a
  // register of its own, set with DONE and cleared with IDLE, because it feeds the ring's synchronizer.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
      if ((state == DONE) & request_sync) begin
        state <= DONE;
        acknowledge <= 1'b1;
      end else begin
        state <= IDLE;
        acknowledge <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            stale <= 1'b0;
            if (stale) begin
              state <= DONE;
              acknowledge <= 1'b1;
              result_aborted <= 1'b1;
            end else if (request_at_once) begin
              state <= DONE;
              acknowledge <= 1'b1;
              result_aborted <= 1'b0;
            end else begin
              state <= ARMED;
            end
          end else begin
            stale <= 1'b0;
          end
        end
        ARMED: begin
          if (frame_start) begin
            state <= LOADING;
          end else if (promote_sync) begin
            state <= DONE;
            acknowledge <= 1'b1;
            result_aborted <= 1'b0;
          end else if (cancel_sync) begin
            state <= DONE;
            acknowledge <= 1'b1;
            result_aborted <= 1'b1;
          end else if (~request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        LOADING: begin
          if (token_last) begin
            state <= DONE;
            acknowledge <= 1'b1;
            result_aborted <= 1'b0;
          end
        end
        default: begin
          if (~request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
