// One shadow register of the ring domain, loaded through its own clock gate.
module shadow_field #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             ring_clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic             defaults,    // take the reset value
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  clock_gate u_gate (
    .clk(ring_clk),
    .enable(write | defaults),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (defaults) begin
      value <= RESET;
    end else begin
      value <= wdata;
    end
  end

endmodule
