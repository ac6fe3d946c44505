// Primary lift and gain of the three channels.
module lift_gain
  import cc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              load_now,
  input  logic              valid_in,
  input  logic              sof_in,
  input  logic              eol_in,
  input  logic              tok_in,
  input  logic              tok_next_in,
  input  pix_rgb_t          data_in,
  input  lift_gain_params_t shadow,
  input  logic              shadow_bypass,   // CONTROL.lift_gain_bypass
  output logic              valid_out,
  output logic              sof_out,
  output logic              eol_out,
  output logic              tok_out,
  output logic              tok_next_out,
  output pix_rgb_t          data_out
);

  // SIDEBANDS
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
      sof_stage <= {sof_stage[0], sof_in};
      eol_stage <= {eol_stage[0], eol_in};
      tok_stage <= {tok_stage[0], tok_in};
    end
  end

  assign valid_out = valid_stage[1];
  assign sof_out = sof_stage[1];
  assign eol_out = eol_stage[1];
  assign tok_out = tok_stage[1];
  assign tok_next_out = tok_stage[0];

  // ACTIVE PARAMETERS
  // A bypassed unit loads unity gain and zero lift, which pass every pixel unchanged. Both stages multiply by the
  // gain, so each has its own copy, loaded with the token at its input.
  logic input_load;         // logic on the beat at the unit's input
  logic first_load;         // logic on the beat in the first register
  logic input_load_clk;
  logic first_load_clk;
  logic [2:0][13:0] gain_input;
  logic [2:0][13:0] gain_first;
  logic [2:0][15:0] lift;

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
      gain_input <= {3{14'd4096}};
    end else begin
      gain_input <= shadow_bypass ? {3{14'd4096}} : shadow.gain;
    end
  end

  always_ff @(posedge first_load_clk) begin
    if (rst) begin
      gain_first <= {3{14'd4096}};
      lift <= '0;
    end else begin
      gain_first <= shadow_bypass ? {3{14'd4096}} : shadow.gain;
      lift <= shadow_bypass ? '0 : shadow.lift;
    end
  end

  // STAGE CLOCKS
  logic [1:0] stage_clk;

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

  // CHANNELS
  // x * a is split at bit 8 of x. The low byte's product is formed first and its bits below 8 are dropped, because
  // nothing added later reaches them.
  for (genvar ch = 0; ch < 3; ch++) begin : g_channel

    // Stage 11: low byte product
    logic [7:0] x_low;
    logic [21:0] low_product;
    logic [13:0] low;
    logic signed [7:0] x_high;

    assign x_low = data_in[ch][7:0];
    assign low_product = x_low * gain_input[ch];

    always_ff @(posedge stage_clk[0]) begin
      low <= low_product[21:8];
      x_high <= data_in[ch][15:8];
    end

    // Stage 12: high byte product, lift, round and saturate
    logic signed [24:0] sum;
    logic signed [20:0] value;
    logic signed [15:0] result;

    assign sum = 25'(x_high * $signed({1'b0, gain_first[ch]})) + 25'(low) + 25'($signed({lift[ch], 4'd8}));
    assign value = 21'(sum >>> 4);

    always_ff @(posedge stage_clk[1]) begin
      if (value > 21'sd32767) begin
        result <= 16'sh7fff;
      end else if (value < -21'sd32768) begin
        result <= 16'sh8000;
      end else begin
        result <= value[15:0];
      end
    end

    assign data_out[ch] = result;

  end

endmodule
