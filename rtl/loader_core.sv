// Core side of the lattice loader: drives both lanes' loader ports and returns the result.
module loader_core
  import cc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Handshake from the ring, the access fields held with request
  input  logic                      request,
  input  logic                      access_read,
  input  logic                      access_lane,
  input  logic [2:0]                access_class,
  input  logic [7:0]                access_word,
  input  logic [LATTICE_WORD_W-1:0] access_wdata,
  output logic                      acknowledge,
  output logic                      result_dropped,    // held with acknowledge
  output logic [LATTICE_WORD_W-1:0] result_rdata,      // held with acknowledge

  // Active lattice enable, a copy of the one at the interpolator's address stage
  input  logic                      enable_load,
  input  logic                      shadow_enable,
  output logic                      lattice_enabled,

  // Loader ports of the lanes
  output logic [1:0]                lat_write,
  output logic [1:0]                lat_read,
  output logic [2:0]                lat_class,
  output logic [7:0]                lat_word,
  output logic [LATTICE_WORD_W-1:0] lat_wdata,
  input  logic [1:0]                lat_done,
  input  logic [1:0]                lat_dropped,
  input  logic [1:0]                lat_rdata_load,
  input  logic [1:0][LATTICE_WORD_W-1:0] lat_rdata
);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // ACCESS FIELDS
  assign lat_class = access_class;
  assign lat_word = access_word;
  assign lat_wdata = access_wdata;

  // READBACK REGISTER
  // A read goes to one lane only, so both lanes share the register that takes its word from the macro output.
  logic readback_clk;

  clock_gate u_readback_gate (
    .clk(clk),
    .enable(|lat_rdata_load & ~rst),
    .test_enable(scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    result_rdata <= lat_rdata_load[1] ? lat_rdata[1] : lat_rdata[0];
  end

  // STATE
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t     state;
  logic       stale;                // set by a core reset: a standing request is answered as dropped
  logic [1:0] lanes;                // lanes that still owe a done
  logic [1:0] lanes_left;
  logic       issue;

  assign issue = ~rst & (state == IDLE) & request_sync & ~stale;
  assign lanes_left = lanes & ~lat_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      lat_write <= 2'b00;
      lat_read <= 2'b00;
    end else begin
      lat_write <= {2{issue & ~access_read}};
      lat_read <= {issue & access_read & access_lane, issue & access_read & ~access_lane};
    end
  end

  // The acknowledge falls only once the request has fallen, also in reset. It is a register of its own, set with DONE
  // and cleared with IDLE, because it feeds the ring's synchronizer.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
      lanes <= 2'b00;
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
              result_dropped <= 1'b1;
            end else begin
              state <= WAIT;
              result_dropped <= 1'b0;
              lanes <= access_read ? {access_lane, ~access_lane} : 2'b11;
            end
          end else begin
            stale <= 1'b0;
          end
        end
        WAIT: begin
          lanes <= lanes_left;
          result_dropped <= result_dropped | (|(lanes & lat_done & lat_dropped));
          if ((lanes != 2'b00) & (lanes_left == 2'b00)) begin
            state <= DONE;
            acknowledge <= 1'b1;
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

  // ACTIVE LATTICE ENABLE COPY
  logic enable_clk;

  clock_gate u_enable_gate (
    .clk(clk),
    .enable(enable_load | rst),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      lattice_enabled <= 1'b0;
    end else begin
      lattice_enabled <= shadow_enable;
    end
  end

endmodule
