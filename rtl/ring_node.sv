// Register ring node: hop count, packet take, response in place and status word.
module ring_node
  import cc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,

  // Ring
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_sop,
  output logic [31:0] out_data,

  // Register map
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_exists,
  input  logic        reg_writable,
  input  logic        shadow_frozen,

  // Lattice loader
  output logic        lattice_payload,    // payload word of a lattice write
  output logic [1:0]  lattice_index,
  output logic        lattice_start,
  output logic        lattice_read,       // with lattice_start
  output logic [15:0] lattice_address,
  input  logic        lattice_allowed,

  // Commit
  output logic        commit_start,
  output logic        commit_at_once,     // with commit_start
  input  logic        commit_frame_allowed,
  input  logic        commit_once_allowed,

  // Error events
  output logic        write_refused_event,
  output logic        lattice_refused_event,
  output logic        commit_refused_event,
  output logic        bad_address_event,
  output logic        bad_packet_event
);

  // HEADER FIELDS
  logic       in_rsp;
  logic [2:0] in_op;
  logic [3:0] in_hop;
  logic [7:0] in_len;

  assign in_rsp = in_data[31];
  assign in_op = in_data[30:28];
  assign in_hop = in_data[27:24];
  assign in_len = in_data[23:16];

  // PACKET STATE
  logic        taken;              // inside a packet addressed to this corrector
  logic [2:0]  op;
  logic [7:0]  length;
  logic [7:0]  count;              // payload words seen so far
  logic [15:0] header_address;
  logic [15:0] address;            // register of the next payload word
  logic        packet_fault;
  logic        address_fault;
  logic        write_refused;

  // WORD CLASSES
  logic header;
  logic take;
  logic payload;
  logic status;

  // A word that arrives while the ring is in reset is dropped, so none of its classes may act on the register map, the
  // loader, the commit or the error flags.
  logic word_valid;

  assign word_valid = in_valid & ~ring_rst;
  assign header = word_valid & in_sop;
  assign take = header & ~in_rsp & (in_hop == 4'd0);
  assign payload = word_valid & ~in_sop & taken & (count != length);
  assign status = word_valid & ~in_sop & taken & (count == length);

  // Operation and length check of a header
  logic header_fault;

  always_comb begin
    case (in_op)
      OP_REG_WRITE: header_fault = 1'b0;
      OP_REG_READ: header_fault = 1'b0;
      OP_LATTICE_WRITE: header_fault = (in_len != 8'd4);
      OP_LATTICE_READ: header_fault = (in_len != 8'd0);
      OP_COMMIT_AT_FRAME: header_fault = (in_len != 8'd0);
      OP_COMMIT_AT_ONCE: header_fault = (in_len != 8'd0);
      default: header_fault = 1'b1;
    endcase
  end

  // PAYLOAD ACTIONS
  logic write_word;
  logic read_word;
  logic word_address_fault;
  logic word_write_refused;

  assign write_word = payload & ~packet_fault & (op == OP_REG_WRITE);
  assign read_word = payload & ~packet_fault & (op == OP_REG_READ);
  assign word_address_fault = (write_word & ~reg_writable) | (read_word & ~reg_exists);
  // ERRORS holds no shadow value, so its clear is taken while the shadow registers are frozen.
  logic write_frozen;

  assign write_frozen = shadow_frozen & (address != ADDR_ERRORS);
  assign word_write_refused = write_word & reg_writable & write_frozen;

  assign reg_address = address;
  assign reg_wdata = in_data;
  assign reg_write = write_word & reg_writable & ~write_frozen;

  assign lattice_payload = payload & ~packet_fault & (op == OP_LATTICE_WRITE);
  assign lattice_index = count[1:0];
  assign lattice_address = header_address;

  // STATUS WORD ACTIONS
  logic lattice_op;
  logic commit_op;
  logic once_op;
  logic refused;

  assign lattice_op = status & ~packet_fault & ((op == OP_LATTICE_WRITE) | (op == OP_LATTICE_READ));
  assign commit_op = status & ~packet_fault & ((op == OP_COMMIT_AT_FRAME) | (op == OP_COMMIT_AT_ONCE));
  assign once_op = (op == OP_COMMIT_AT_ONCE);
  assign refused = (lattice_op & ~lattice_allowed) | (commit_op & ~(once_op ? commit_once_allowed : commit_frame_allowed));

  assign lattice_start = lattice_op & lattice_allowed;
  assign lattice_read = (op == OP_LATTICE_READ);
  assign commit_start = commit_op & (once_op ? commit_once_allowed : commit_frame_allowed);
  assign commit_at_once = once_op;

  // ERROR EVENTS
  assign write_refused_event = word_write_refused;
  assign lattice_refused_event = lattice_op & ~lattice_allowed;
  assign commit_refused_event = commit_op & ~(once_op ? commit_once_allowed : commit_frame_allowed);
  assign bad_address_event = word_address_fault;
  assign bad_packet_event = (take & header_fault) | (header & taken);

  // PACKET STATE UPDATE
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      taken <= 1'b0;
      op <= '0;
      length <= '0;
      count <= '0;
      header_address <= '0;
      address <= '0;
      packet_fault <= 1'b0;
      address_fault <= 1'b0;
      write_refused <= 1'b0;
    end else if (header) begin
      taken <= take;
      op <= in_op;
      length <= in_len;
      count <= '0;
      header_address <= in_data[15:0];
      address <= in_data[15:0];
      packet_fault <= header_fault;
      address_fault <= 1'b0;
      write_refused <= 1'b0;
    end else if (payload) begin
      count <= count + 8'd1;
      address <= address + 16'd1;
      address_fault <= address_fault | word_address_fault;
      write_refused <= write_refused | word_write_refused;
    end else if (status) begin
      taken <= 1'b0;
    end
  end

  // RESPONSE WORD
  logic [31:0] response;

  always_comb begin
    response = in_data;
    if (take) begin
      response[31] = 1'b1;
      response[27:24] = 4'd0;
    end else if (header & ~in_rsp) begin
      response[27:24] = in_hop - 4'd1;
    end else if (read_word) begin
      response = reg_exists ? reg_rdata : 32'd0;
    end else if (status) begin
      response = {28'd0, packet_fault, refused, write_refused, address_fault};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_sop <= header;
      out_data <= in_valid ? response : 32'd0;
    end
  end

endmodule
