// Active segment tables of the six curves, shared by both lanes.
module curve_tables
  import cc_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,

  // Load strobes of lane 0's evaluators
  input  logic       linearizer_load_starts,
  input  logic       linearizer_load_fields,
  input  logic       gamma_load_starts,
  input  logic       gamma_load_fields,

  input  curve_rgb_t shadow_linearizer,
  input  curve_rgb_t shadow_gamma,
  output curve_rgb_t linearizer,
  output curve_rgb_t gamma
);

  // The starts are read one stage ahead of the other fields, so each table loads in two parts. The tables have no reset.
  for (genvar ch = 0; ch < 3; ch++) begin : g_channel

    curve_table u_linearizer (
      .clk(clk),
      .scan_en(scan_en),
      .load_starts(linearizer_load_starts),
      .load_fields(linearizer_load_fields),
      .shadow(shadow_linearizer[ch]),
      .active(linearizer[ch])
    );

    curve_table u_gamma (
      .clk(clk),
      .scan_en(scan_en),
      .load_starts(gamma_load_starts),
      .load_fields(gamma_load_fields),
      .shadow(shadow_gamma[ch]),
      .active(gamma[ch])
    );

  end

endmodule
