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
  logic range_load;
  logic range_clk;
  logic bypass;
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
      bypass <= CONTROL_RESET.clip_range_bypass;
      range_lo <= 12'd16;
      range_hi <= 12'd4079;
    end else begin
      bypass <= shadow_bypass;
      range_lo <= shadow.lo;
      range_hi <= shadow.hi;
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

  clock_gate u_out_gate (
    .clk(clk),
    .enable(valid_stage[0]),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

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
    logic [CODE_W-1:0] raised;
    logic [CODE_W-1:0] ranged;
    logic [CODE_W-1:0] legal;
    logic [CODE_W-1:0] out_code;

    assign raised = code < range_lo ? range_lo : code;
    assign ranged = bypass ? code : (raised > range_hi ? range_hi : raised);
    assign legal = ranged < 12'd16 ? 12'd16 : (ranged > 12'd4079 ? 12'd4079 : ranged);

    always_ff @(posedge out_clk) begin
      out_code <= legal;
    end

    assign data_out[ch] = out_code;

  end

endmodule
