// Active segment table of one curve, loaded in two parts.
module curve_table
  import cc_pkg::*;
(
  input  logic   clk,
  input  logic   scan_en,
  input  logic   load_starts,
  input  logic   load_fields,
  input  curve_t shadow,
  output curve_t active
);

  logic starts_clk;
  logic fields_clk;

  clock_gate u_starts_gate (
    .clk(clk),
    .enable(load_starts),
    .test_enable(scan_en),
    .gated_clk(starts_clk)
  );

  clock_gate u_fields_gate (
    .clk(clk),
    .enable(load_fields),
    .test_enable(scan_en),
    .gated_clk(fields_clk)
  );

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic signed [15:0] start;
    logic [1:0] shift;
    logic signed [15:0] base;
    logic signed [15:0] slope;
    logic signed [15:0] curvature;

    always_ff @(posedge starts_clk) begin
      start <= shadow[s].start;
    end

    always_ff @(posedge fields_clk) begin
      shift <= shadow[s].shift;
      base <= shadow[s].base;
      slope <= shadow[s].slope;
      curvature <= shadow[s].curve;
    end

    assign active[s] = '{start: start, shift: shift, base: base, slope: slope, curve: curvature};
  end

endmodule
