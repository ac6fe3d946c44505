// One pixel lane: the input register and the correction units in pipeline order.
module pixel_lane
  import cc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      load_now,
  input  logic                      commit_armed,

  // Input beat
  input  logic                      valid_in,
  input  logic                      sof_in,
  input  logic                      eol_in,
  input  logic [35:0]               pixel_in,

  // Shadow parameters and the shared active tables
  input  control_t                  shadow_control,
  input  norm_params_t              shadow_norm,
  input  lift_gain_params_t         shadow_lift_gain,
  input  matrix_params_t            shadow_matrix,
  input  key_params_t               shadow_key,
  input  clip_params_t              shadow_clip,
  input  curve_rgb_t                linearizer,
  input  curve_rgb_t                gamma,

  // Output beat
  output logic                      valid_out,
  output logic                      sof_out,
  output logic                      eol_out,
  output logic [35:0]               pixel_out,
  output logic                      token_out,

  // Load strobes for the shared tables and the lattice enable copy
  output logic                      linearizer_load_starts,
  output logic                      linearizer_load_fields,
  output logic                      gamma_load_starts,
  output logic                      gamma_load_fields,
  output logic                      lattice_enable_load,

  // Lattice loader port
  input  logic                      lat_write,
  input  logic                      lat_read,
  input  logic [2:0]                lat_class,
  input  logic [7:0]                lat_word,
  input  logic [LATTICE_WORD_W-1:0] lat_wdata,
  output logic                      lat_done,
  output logic                      lat_dropped,
  output logic                      lat_rdata_load,
  output logic [LATTICE_WORD_W-1:0] lat_rdata
);

  // INPUT REGISTER
  logic      token_next;
  logic      input_valid;
  logic      input_sof;
  logic      input_eol;
  logic      input_token;
  code_rgb_t input_pixel;
  logic      input_clk;

  assign token_next = commit_armed & valid_in & sof_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_sof <= 1'b0;
      input_eol <= 1'b0;
      input_token <= 1'b0;
    end else begin
      input_valid <= valid_in;
      input_sof <= valid_in & sof_in;
      input_eol <= valid_in & eol_in;
      input_token <= token_next;
    end
  end

  clock_gate u_input_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_pixel <= pixel_in;
  end

  // RANGE NORMALIZATION
  logic     norm_valid;
  logic     norm_sof;
  logic     norm_eol;
  logic     norm_token;
  logic     norm_token_next;
  pix_rgb_t norm_pixel;

  range_norm u_norm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(input_valid),
    .sof_in(input_sof),
    .eol_in(input_eol),
    .tok_in(input_token),
    .tok_next_in(token_next),
    .data_in(input_pixel),
    .shadow(shadow_norm),
    .shadow_bypass(shadow_control.norm_bypass),
    .valid_out(norm_valid),
    .sof_out(norm_sof),
    .eol_out(norm_eol),
    .tok_out(norm_token),
    .tok_next_out(norm_token_next),
    .data_out(norm_pixel)
  );

  // LINEARIZER
  logic     linear_valid;
  logic     linear_sof;
  logic     linear_eol;
  logic     linear_token;
  logic     linear_token_next;
  pix_rgb_t linear_pixel;

  segment_curve u_linearizer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(norm_valid),
    .sof_in(norm_sof),
    .eol_in(norm_eol),
    .tok_in(norm_token),
    .tok_next_in(norm_token_next),
    .data_in(norm_pixel),
    .shadow_bypass(shadow_control.linearizer_bypass),
    .curves(linearizer),
    .valid_out(linear_valid),
    .sof_out(linear_sof),
    .eol_out(linear_eol),
    .tok_out(linear_token),
    .tok_next_out(linear_token_next),
    .data_out(linear_pixel),
    .load_starts(linearizer_load_starts),
    .load_fields(linearizer_load_fields)
  );

  // LIFT AND GAIN
  logic     lift_valid;
  logic     lift_sof;
  logic     lift_eol;
  logic     lift_token;
  logic     lift_token_next;
  pix_rgb_t lift_pixel;

  lift_gain u_lift_gain (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(linear_valid),
    .sof_in(linear_sof),
    .eol_in(linear_eol),
    .tok_in(linear_token),
    .tok_next_in(linear_token_next),
    .data_in(linear_pixel),
    .shadow(shadow_lift_gain),
    .shadow_bypass(shadow_control.lift_gain_bypass),
    .valid_out(lift_valid),
    .sof_out(lift_sof),
    .eol_out(lift_eol),
    .tok_out(lift_token),
    .tok_next_out(lift_token_next),
    .data_out(lift_pixel)
  );

  // BALANCE MATRIX
  logic     matrix_valid;
  logic     matrix_sof;
  logic     matrix_eol;
  logic     matrix_token;
  logic     matrix_token_next;
  pix_rgb_t matrix_pixel;

  balance_matrix u_matrix (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(lift_valid),
    .sof_in(lift_sof),
    .eol_in(lift_eol),
    .tok_in(lift_token),
    .tok_next_in(lift_token_next),
    .data_in(lift_pixel),
    .shadow(shadow_matrix),
    .shadow_bypass(shadow_control.matrix_bypass),
    .valid_out(matrix_valid),
    .sof_out(matrix_sof),
    .eol_out(matrix_eol),
    .tok_out(matrix_token),
    .tok_next_out(matrix_token_next),
    .data_out(matrix_pixel)
  );

  // GAMMA
  logic     gamma_valid;
  logic     gamma_sof;
  logic     gamma_eol;
  logic     gamma_token;
  logic     gamma_token_next;
  pix_rgb_t gamma_pixel;

  segment_curve u_gamma (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(matrix_valid),
    .sof_in(matrix_sof),
    .eol_in(matrix_eol),
    .tok_in(matrix_token),
    .tok_next_in(matrix_token_next),
    .data_in(matrix_pixel),
    .shadow_bypass(shadow_control.gamma_bypass),
    .curves(gamma),
    .valid_out(gamma_valid),
    .sof_out(gamma_sof),
    .eol_out(gamma_eol),
    .tok_out(gamma_token),
    .tok_next_out(gamma_token_next),
    .data_out(gamma_pixel),
    .load_starts(gamma_load_starts),
    .load_fields(gamma_load_fields)
  );

  // KEY AND SECONDARY
  logic     key_valid;
  logic     key_sof;
  logic     key_eol;
  logic     key_token;
  logic     key_token_next;
  pix_rgb_t key_pixel;

  key_secondary u_key (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(gamma_valid),
    .sof_in(gamma_sof),
    .eol_in(gamma_eol),
    .tok_in(gamma_token),
    .tok_next_in(gamma_token_next),
    .data_in(gamma_pixel),
    .shadow(shadow_key),
    .shadow_bypass(shadow_control.key_bypass),
    .valid_out(key_valid),
    .sof_out(key_sof),
    .eol_out(key_eol),
    .tok_out(key_token),
    .tok_next_out(key_token_next),
    .data_out(key_pixel)
  );

  // 3D-LUT INTERPOLATOR
  logic     lut_valid;
  logic     lut_sof;
  logic     lut_eol;
  logic     lut_token;
  logic     lut_token_next;
  pix_rgb_t lut_pixel;

  // The interpolator loads its enable with the token entering its input, and the control copy follows the same strobe.
  assign lattice_enable_load = key_token_next | load_now;

  lut_interp u_lut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(key_valid),
    .sof_in(key_sof),
    .eol_in(key_eol),
    .tok_in(key_token),
    .tok_next_in(key_token_next),
    .data_in(key_pixel),
    .shadow_lattice_enable(shadow_control.lattice_enable),
    .valid_out(lut_valid),
    .sof_out(lut_sof),
    .eol_out(lut_eol),
    .tok_out(lut_token),
    .tok_next_out(lut_token_next),
    .data_out(lut_pixel),
    .lat_write(lat_write),
    .lat_read(lat_read),
    .lat_class(lat_class),
    .lat_word(lat_word),
    .lat_wdata(lat_wdata),
    .lat_done(lat_done),
    .lat_dropped(lat_dropped),
    .lat_rdata_load(lat_rdata_load),
    .lat_rdata(lat_rdata)
  );

  // OUTPUT CLIP
  logic      clip_token_next;
  code_rgb_t clip_pixel;

  output_clip u_clip (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .valid_in(lut_valid),
    .sof_in(lut_sof),
    .eol_in(lut_eol),
    .tok_in(lut_token),
    .tok_next_in(lut_token_next),
    .data_in(lut_pixel),
    .shadow(shadow_clip),
    .shadow_bypass(shadow_control.clip_range_bypass),
    .valid_out(valid_out),
    .sof_out(sof_out),
    .eol_out(eol_out),
    .tok_out(token_out),
    .tok_next_out(clip_token_next),
    .data_out(clip_pixel)
  );

  assign pixel_out = clip_pixel;

endmodule
