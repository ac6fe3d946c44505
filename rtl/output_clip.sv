// Rounding to 12-bit codes, the programmed output range and the fixed exclusion of the sync codes.
module output_clip
  import cc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         load_now,
  input  logic         valid_in,
  input  logic         sof_in,
  input  logic         eol_in,
  input  logic         tok_in,
  input  logic         tok_next_in,
  input  pix_rgb_t     data_in,
  input  clip_params_t shadow,
  input  logic         shadow_bypass,   // CONTROL.clip_range_bypass
  output logic         valid_out,
  output logic         sof_out,
  output logic         eol_out,
  output logic         tok_out,
  output logic         tok_next_out,
  output code_rgb_t    data_out
);

  // SIDEBANDS
  // Start of frame and end of line leave the block low while valid is low.
  logic [1:0] valid_stage;
  logic [1:0] sof_stage;
  logic [1:0] eol_stage;
  logic [1:0] tok_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      sof_stage <= '0;
      eol_stage <= '0;
      tok_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[0], valid_in};
      sof_stage <= {sof_stage[0] & valid_stage[0], sof_in};
      eol_stage <= {eol_stage[0] & valid_stage[0], eol_in};
      tok_stage <= {tok_stage[0], tok_in};
    end
  end

  assign valid_out = valid_stage[1];
  assign sof_out = sof_stage[1];
  assign eol_out = eol_stage[1];
  assign tok_out = tok_stage[1];
  assign tok_next_out = tok_stage[0];

  // ACTIVE PARAMETERS
  // Bypassing the programmed range loads the range 0 to 4095, which passes every code.
  logic range_load;
  logic range_clk;
  logic [CODE_W-1:0] range_lo;
  logic [CODE_W-1:0] range_hi;

  assign range_load = tok_in | load_now;

  clock_gate u_range_gate (
    .clk(clk),
    .enable(range_load | rst),
    .test_enable(scan_en),
    .gated_clk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (rst) begin
      range_lo <= 12'd16;
      range_hi <= 12'd4079;
    end else begin
      range_lo <= shadow_bypass ? 12'd0 : shadow.lo;
      range_hi <= shadow_bypass ? 12'd4095 : shadow.hi;
    end
  end

  // STAGE CLOCKS
  logic round_clk;
  logic out_clk;

  clock_gate u_round_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(round_clk)
  );

  // The output register holds the last beat through a reset, so it must not load at the edge that clears the valid
  // stages.
  clock_gate u_out_gate (
    .clk(clk),
    .enable(valid_stage[0] & ~rst),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // RANGE LIMITS
  // The code is compared with both limits and the fixed limits at once. Clamping to 16 to 4079 commutes with the
  // choice among code, low limit and high limit, so each of the three is clamped before it is chosen.
  logic range_empty;
  logic [CODE_W-1:0] lo_legal;
  logic [CODE_W-1:0] hi_legal;

  assign range_empty = range_lo > range_hi;
  assign lo_legal = range_lo < 12'd16 ? 12'd16 : (range_lo > 12'd4079 ? 12'd4079 : range_lo);
  assign hi_legal = range_hi < 12'd16 ? 12'd16 : (range_hi > 12'd4079 ? 12'd4079 : range_hi);

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel

    // Stage 38: round to code and saturate
    logic signed [15:0] v;
    logic signed [16:0] rounded;
    logic [CODE_W-1:0] code;

    assign v = data_in[ch];
    assign rounded = (17'(v) + 17'sd2) >>> 2;

    always_ff @(posedge round_clk) begin
      code <= rounded < 0 ? 12'd0 : (rounded > 17'sd4095 ? 12'd4095 : rounded[11:0]);
    end

    // Stage 39: programmed range, sync codes, output register
    logic below_range;
    logic above_range;
    logic [CODE_W-1:0] code_legal;
    logic [CODE_W-1:0] legal;
    logic [CODE_W-1:0] out_code;

    assign below_range = code < range_lo;
    assign above_range = code > range_hi;
    assign code_legal = code < 12'd16 ? 12'd16 : (code > 12'd4079 ? 12'd4079 : code);

    always_comb begin
      if (below_range) begin
        legal = range_empty ? hi_legal : lo_legal;
      end else begin
        legal = above_range ? hi_legal : code_legal;
      end
    end

    always_ff @(posedge out_clk) begin
      out_code <= legal;
    end

    assign data_out[ch] = out_code;

  end

endmodule
