// Segment curve of the three channels, used as the linearizer and as the gamma curve.
module segment_curve
  import cc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       load_now,
  input  logic       valid_in,
  input  logic       sof_in,
  input  logic       eol_in,
  input  logic       tok_in,
  input  logic       tok_next_in,
  input  pix_rgb_t   data_in,
  input  logic       shadow_bypass,   // CONTROL.linearizer_bypass or CONTROL.gamma_bypass
  input  curve_rgb_t curves,          // active tables, outside the lane
  output logic       valid_out,
  output logic       sof_out,
  output logic       eol_out,
  output logic       tok_out,
  output logic       tok_next_out,
  output pix_rgb_t   data_out,
  output logic       load_starts,     // load strobe of the active starts
  output logic       load_fields      // load strobe of the other active fields
);

  // SIDEBANDS
  logic [5:0] valid_stage;
  logic [5:0] sof_stage;
  logic [5:0] eol_stage;
  logic [5:0] tok_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      sof_stage <= '0;
      eol_stage <= '0;
      tok_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:0], valid_in};
      sof_stage <= {sof_stage[4:0], sof_in};
      eol_stage <= {eol_stage[4:0], eol_in};
      tok_stage <= {tok_stage[4:0], tok_in};
    end
  end

  assign valid_out = valid_stage[5];
  assign sof_out = sof_stage[5];
  assign eol_out = eol_stage[5];
  assign tok_out = tok_stage[5];
  assign tok_next_out = tok_stage[4];

  // ACTIVE BYPASS AND TABLE STROBES
  logic bypass_clk;
  logic bypass;

  // The active tables have no reset, so a token or an at-once load that meets the first edge of a core reset must not
  // load them.
  assign load_starts = (tok_next_in | load_now) & ~rst;
  assign load_fields = (tok_in | load_now) & ~rst;

  clock_gate u_bypass_gate (
    .clk(clk),
    .enable(load_starts | rst),
    .test_enable(scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (rst) begin
      bypass <= 1'b1;
    end else begin
      bypass <= shadow_bypass;
    end
  end

  // EVALUATORS
  logic [5:0] valid_entering;

  assign valid_entering = {valid_stage[4:0], valid_in};

  curve_eval u_eval_r (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid_entering),
    .bypass(bypass),
    .x(data_in[2]),
    .segments(curves[2]),
    .y(data_out[2])
  );

  curve_eval u_eval_g (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid_entering),
    .bypass(bypass),
    .x(data_in[1]),
    .segments(curves[1]),
    .y(data_out[1])
  );

  curve_eval u_eval_b (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid_entering),
    .bypass(bypass),
    .x(data_in[0]),
    .segments(curves[0]),
    .y(data_out[0])
  );

endmodule
