// One lattice bank: the memory macro, the node slot select and the read register.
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
  input  logic [1:0]                slot,           // slot of the node in the word being read
  output logic [NODE_BITS-1:0]      node,           // read register
  output logic [LATTICE_WORD_W-1:0] word            // macro output, for the loader's readback
);

  // MACRO
  // A scan shift loads arbitrary values into the enable registers, so the macro is held off
  // (neither read nor written) while scan_en is high, and the lattice keeps its contents. A write
  // that meets the first edge of a core reset is not made.
  logic [RAM_WORD_W-1:0] read_data;
  logic                  macro_enable;
  logic                  macro_write;

  assign macro_enable = chip_enable & ~scan_en;
  assign macro_write = write_enable & ~scan_en & ~rst;

  fakeram_256x128 u_ram (
    .rd_out(read_data),
    .addr_in(addr),
    .we_in(macro_write),
    .wd_in({{(RAM_WORD_W - LATTICE_WORD_W){1'b0}}, write_data}),
    .clk(clk),
    .ce_in(macro_enable)
  );

  assign word = read_data[LATTICE_WORD_W-1:0];

  // SLOT SELECT
  logic [NODE_BITS-1:0] slot_node;

  always_comb begin
    case (slot)
      2'd0: slot_node = word[NODE_BITS-1:0];
      2'd1: slot_node = word[2*NODE_BITS-1:NODE_BITS];
      default: slot_node = word[3*NODE_BITS-1:2*NODE_BITS];
    endcase
  end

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
    node <= slot_node;
  end

endmodule
