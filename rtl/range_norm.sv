// Range normalization of the 12-bit input codes to signed fixed point.
module range_norm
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
  input  code_rgb_t    data_in,
  input  norm_params_t shadow,
  input  logic         shadow_bypass,   // CONTROL.norm_bypass
  output logic         valid_out,
  output logic         sof_out,
  output logic         eol_out,
  output logic         tok_out,
  output logic         tok_next_out,
  output pix_rgb_t     data_out
);

  // SIDEBANDS
  logic [2:0] valid_stage;
  logic [2:0] sof_stage;
  logic [2:0] eol_stage;
  logic [2:0] tok_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      sof_stage <= '0;
      eol_stage <= '0;
      tok_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid_in};
      sof_stage <= {sof_stage[1:0], sof_in};
      eol_stage <= {eol_stage[1:0], eol_in};
      tok_stage <= {tok_stage[1:0], tok_in};
    end
  end

  assign valid_out = valid_stage[2];
  assign sof_out = sof_stage[2];
  assign eol_out = eol_stage[2];
  assign tok_out = tok_stage[2];
  assign tok_next_out = tok_stage[1];

  // ACTIVE PARAMETERS
  // A bypassed unit loads a black level of 0 and a gain of 4096, which give 4 * c.
  logic input_load;         // logic on the beat at the unit's input
  logic first_load;         // logic on the beat in the first register
  logic input_load_clk;
  logic first_load_clk;
  logic [2:0][11:0] black;
  logic [2:0][12:0] gain;

  assign input_load = tok_next_in | load_now;
  assign first_load = tok_in | load_now;

  clock_gate u_input_load_gate (
    .clk(clk),
    .enable(input_load | rst),
    .test_enable(scan_en),
    .gated_clk(input_load_clk)
  );

  clock_gate u_first_load_gate (
    .clk(clk),
    .enable(first_load | rst),
    .test_enable(scan_en),
    .gated_clk(first_load_clk)
  );

  always_ff @(posedge input_load_clk) begin
    if (rst) begin
      black <= '0;
    end else begin
      black <= shadow_bypass ? '0 : shadow.black;
    end
  end

  always_ff @(posedge first_load_clk) begin
    if (rst) begin
      gain <= {3{13'd4096}};
    end else begin
      gain <= shadow_bypass ? {3{13'd4096}} : shadow.gain;
    end
  end

  // STAGE CLOCKS
  logic [2:0] stage_clk;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(stage_clk[0])
  );

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(valid_stage[0]),
    .test_enable(scan_en),
    .gated_clk(stage_clk[1])
  );

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(valid_stage[1]),
    .test_enable(scan_en),
    .gated_clk(stage_clk[2])
  );

  // CHANNELS
  for (genvar ch = 0; ch < 3; ch++) begin : g_channel

    // Offset from black level
    logic signed [12:0] offset;

    always_ff @(posedge stage_clk[0]) begin
      offset <= $signed({1'b0, data_in[ch]}) - $signed({1'b0, black[ch]});
    end

    // Half products
    // The low half product's bits below 7 are dropped, because nothing added later reaches them.
    logic signed [19:0] low_product;
    logic signed [12:0] low;
    logic signed [18:0] high;

    assign low_product = offset * $signed({1'b0, gain[ch][6:0]});

    always_ff @(posedge stage_clk[1]) begin
      low <= low_product[19:7];
      high <= offset * $signed({1'b0, gain[ch][12:7]});
    end

    // Sum and round
    logic signed [19:0] sum;
    logic signed [15:0] result;

    assign sum = 20'(high) + 20'(low) + 20'sd4;

    // The sum stays within 2^18 for every code, black level and gain, so sat16 never clips and is left out.
    always_ff @(posedge stage_clk[2]) begin
      result <= sum[18:3];
    end

    assign data_out[ch] = result;

  end

endmodule
