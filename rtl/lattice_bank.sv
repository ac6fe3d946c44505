// One lattice bank: the memory macro, its read register and the node slot select.
module lattice_bank
  import cc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [RAM_ADDR_W-1:0]     addr,           // registered, straight to the macro
  input  logic                      chip_enable,
  input  logic                      write_enable,
  input  logic [LATTICE_WORD_W-1:0] write_data,
  input  logic [1:0]                slot,           // slot of the word in the read register
  output logic [NODE_BITS-1:0]      node,
  output logic [LATTICE_WORD_W-1:0] word
);

  // MACRO
  logic [RAM_WORD_W-1:0] read_data;

  fakeram_256x128 u_ram (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(write_enable),
    .wd_in({{(RAM_WORD_W - LATTICE_WORD_W){1'b0}}, write_data}),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // READ REGISTER
  // The macro output is undefined after a cycle without a read, so the register only loads after one.
  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= chip_enable & ~write_enable;
    end
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    word <= read_data[LATTICE_WORD_W-1:0];
  end

  // SLOT SELECT
  always_comb begin
    case (slot)
      2'd0: node = word[NODE_BITS-1:0];
      2'd1: node = word[2*NODE_BITS-1:NODE_BITS];
      default: node = word[3*NODE_BITS-1:2*NODE_BITS];
    endcase
  end

endmodule
