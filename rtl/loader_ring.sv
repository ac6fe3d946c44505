// Ring side of the lattice loader: payload staging, access request and read data.
module loader_ring
  import cc_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst,
  input  logic                      scan_en,
  input  logic                      core_ready,        // synchronized, held low until the ring has seen each core reset
  input  logic                      core_reset,        // synchronized
  input  logic                      lattice_enabled,   // synchronized
  input  logic                      commit_pending,

  // From the ring node
  input  logic                      payload,
  input  logic [1:0]                payload_index,
  input  logic [31:0]               payload_data,
  input  logic                      start,
  input  logic                      start_read,
  input  logic [15:0]               start_address,
  output logic                      allowed,

  // Ring-side state
  output logic                      busy,
  output logic                      read_valid,
  output logic [LATTICE_WORD_W-1:0] read_data,
  output logic                      dropped_event,

  // Handshake to the core, the access fields held with request
  output logic                      request,
  output logic                      access_read,
  output logic                      access_lane,
  output logic [2:0]                access_class,
  output logic [7:0]                access_word,
  output logic [LATTICE_WORD_W-1:0] access_wdata,
  input  logic                      acknowledge,       // from clk
  input  logic                      result_dropped,    // held with acknowledge
  input  logic [LATTICE_WORD_W-1:0] result_rdata       // held with acknowledge
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_sync;

  synchronizer #(.WIDTH(1)) u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // PAYLOAD STAGING
  // A second copy holds the word of the access in flight while a later packet's payload passes.
  logic [3:0][31:0] staging;

  for (genvar k = 0; k < 4; k++) begin : g_staging
    logic staging_clk;

    clock_gate u_gate (
      .clk(ring_clk),
      .enable(payload & (payload_index == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(staging_clk)
    );

    logic [31:0] word;

    always_ff @(posedge staging_clk) begin
      word <= payload_data;
    end

    assign staging[k] = word;
  end

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   handshake_idle;
  logic   accept;
  logic   complete;
  logic   discard;                  // a ring reset came during the access: drop its read data

  assign handshake_idle = (state == IDLE) | ((state == RELEASE) & ~acknowledge_sync);
  assign busy = ~handshake_idle;
  assign allowed = handshake_idle & ~acknowledge_sync & core_ready & ~lattice_enabled & ~commit_pending;
  assign accept = start & allowed & ~ring_rst;
  assign complete = (state == REQUEST) & acknowledge_sync;
  assign dropped_event = complete & result_dropped;

  // Held access fields
  logic access_clk;

  clock_gate u_access_gate (
    .clk(ring_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_read <= start_read;
    access_lane <= start_address[12];
    access_class <= start_address[10:8];
    access_word <= start_address[7:0];
    access_wdata <= {staging[3][20:0], staging[2], staging[1], staging[0]};
  end

  // As in the commit handshake, a ring reset alone leaves the request to complete.
  always_ff @(posedge ring_clk) begin
    if (ring_rst & core_reset) begin
      state <= RELEASE;
      request <= 1'b0;
    end else if (accept) begin
      state <= REQUEST;
      request <= 1'b1;
    end else if (complete) begin
      state <= RELEASE;
      request <= 1'b0;
    end else if (handshake_idle) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      discard <= 1'b0;
    end else if (ring_rst) begin
      discard <= 1'b1;
    end
  end

  // READ DATA
  logic store;
  logic read_data_clk;

  assign store = complete & access_read & ~result_dropped & ~discard & ~ring_rst;

  clock_gate u_read_data_gate (
    .clk(ring_clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= result_rdata;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_valid <= 1'b0;
    end else if (accept & start_read) begin
      read_valid <= 1'b0;
    end else if (store) begin
      read_valid <= 1'b1;
    end
  end

endmodule
