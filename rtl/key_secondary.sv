// Secondary correction keyed by luma, saturation and hue windows.
module key_secondary
  import cc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load_now,
  input  logic        valid_in,
  input  logic        sof_in,
  input  logic        eol_in,
  input  logic        tok_in,
  input  logic        tok_next_in,
  input  pix_rgb_t    data_in,
  input  key_params_t shadow,
  input  logic        shadow_bypass,   // CONTROL.key_bypass
  output logic        valid_out,
  output logic        sof_out,
  output logic        eol_out,
  output logic        tok_out,
  output logic        tok_next_out,
  output pix_rgb_t    data_out
);

  localparam int STAGES = 8;

  // SIDEBANDS
  logic [STAGES-1:0] valid_stage;
  logic [STAGES-1:0] sof_stage;
  logic [STAGES-1:0] eol_stage;
  logic [STAGES-1:0] tok_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      sof_stage <= '0;
      eol_stage <= '0;
      tok_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-2:0], valid_in};
      sof_stage <= {sof_stage[STAGES-2:0], sof_in};
      eol_stage <= {eol_stage[STAGES-2:0], eol_in};
      tok_stage <= {tok_stage[STAGES-2:0], tok_in};
    end
  end

  assign valid_out = valid_stage[STAGES-1];
  assign sof_out = sof_stage[STAGES-1];
  assign eol_out = eol_stage[STAGES-1];
  assign tok_out = tok_stage[STAGES-1];
  assign tok_next_out = tok_stage[STAGES-2];

  // STAGE CLOCKS
  // Register k of the unit (global stage 22 + k) loads on stage_clk[k].
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  assign stage_enable = {valid_stage[STAGES-2:0], valid_in};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // ACTIVE PARAMETERS
  // Group k is read by the logic that acts on the beat in register k - 1, so it loads with the token at that
  // register's D input. A bypassed unit loads an enabled luma window of softness 0, whose weight of 0 makes the key 0
  // and passes every pixel unchanged.
  logic [4:1] param_load;
  logic [4:1] param_clk;

  assign param_load[1] = tok_in | load_now;
  assign param_load[2] = tok_stage[0] | load_now;
  assign param_load[3] = tok_stage[1] | load_now;
  assign param_load[4] = tok_stage[2] | load_now;

  for (genvar group = 1; group < 5; group++) begin : g_param_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(param_load[group] | rst),
      .test_enable(scan_en),
      .gated_clk(param_clk[group])
    );
  end

  logic signed [15:0] luma_lo;
  logic signed [15:0] luma_hi;
  logic signed [12:0] hue_cos;
  logic signed [12:0] hue_sin;
  logic [14:0] sat_lo;
  logic [14:0] sat_hi;
  logic [12:0] hue_width;
  logic [11:0] luma_soft;
  logic [11:0] sat_soft;
  logic [11:0] hue_soft;
  logic luma_window_on;
  logic sat_window_on;
  logic hue_window_on;
  logic [2:0][13:0] sec_gain;
  logic [2:0][15:0] sec_lift;

  always_ff @(posedge param_clk[1]) begin
    if (rst) begin
      luma_lo <= '0;
      luma_hi <= '0;
      hue_cos <= '0;
      hue_sin <= '0;
    end else begin
      luma_lo <= shadow.luma_lo;
      luma_hi <= shadow.luma_hi;
      hue_cos <= shadow.hue_cos;
      hue_sin <= shadow.hue_sin;
    end
  end

  always_ff @(posedge param_clk[2]) begin
    if (rst) begin
      sat_lo <= '0;
      sat_hi <= '0;
      hue_width <= '0;
      luma_soft <= '0;
    end else begin
      sat_lo <= shadow.sat_lo;
      sat_hi <= shadow.sat_hi;
      hue_width <= shadow.hue_width;
      luma_soft <= shadow_bypass ? '0 : shadow.luma_soft;
    end
  end

  always_ff @(posedge param_clk[3]) begin
    if (rst) begin
      sat_soft <= '0;
      sat_window_on <= 1'b0;
      luma_window_on <= 1'b1;
      sec_gain <= {3{14'd4096}};
    end else begin
      sat_soft <= shadow.sat_soft;
      sat_window_on <= shadow.window_enable[1];
      luma_window_on <= shadow_bypass | shadow.window_enable[0];
      sec_gain <= shadow.sec_gain;
    end
  end

  always_ff @(posedge param_clk[4]) begin
    if (rst) begin
      hue_soft <= '0;
      hue_window_on <= 1'b0;
      sec_lift <= '0;
    end else begin
      hue_soft <= shadow.hue_soft;
      hue_window_on <= shadow.window_enable[2];
      sec_lift <= shadow.sec_lift;
    end
  end

  // PIXEL ALONG THE BEAT
  // pixel[k] is the copy in register k.
  pix_rgb_t pixel [STAGES-1];

  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : g_pixel_carry
    pix_rgb_t held;

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        held <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        held <= pixel[stage-1];
      end
    end

    assign pixel[stage] = held;
  end

  // STAGE 22: LUMA AND COLOR DIFFERENCES
  // U = B - Y and V = R - Y are formed as their own weighted sums, (4096 B - S + 2047) >>> 12 with S the luma sum
  // before rounding, so they do not wait for Y. The results are exactly those of the subtraction.
  logic signed [15:0] red_in;
  logic signed [15:0] green_in;
  logic signed [15:0] blue_in;
  logic signed [29:0] luma_sum;
  logic signed [29:0] diff_u_sum;
  logic signed [29:0] diff_v_sum;
  logic signed [15:0] luma;
  logic signed [16:0] diff_u;
  logic signed [16:0] diff_v;

  assign red_in = data_in[2];
  assign green_in = data_in[1];
  assign blue_in = data_in[0];
  assign luma_sum = 30'sd1076 * red_in + 30'sd2777 * green_in + 30'sd243 * blue_in + 30'sd2048;
  assign diff_u_sum = 30'sd3853 * blue_in - 30'sd1076 * red_in - 30'sd2777 * green_in + 30'sd2047;
  assign diff_v_sum = 30'sd3020 * red_in - 30'sd2777 * green_in - 30'sd243 * blue_in + 30'sd2047;

  always_ff @(posedge stage_clk[0]) begin
    luma <= luma_sum[27:12];
    diff_u <= diff_u_sum[28:12];
    diff_v <= diff_v_sum[28:12];
  end

  // STAGE 23: HUE AXIS PROJECTION, CHROMA, LUMA EDGE
  logic signed [29:0] along_sum;
  logic signed [29:0] across_sum;
  logic signed [17:0] along;
  logic signed [17:0] across;

  assign along_sum = diff_u * hue_cos + diff_v * hue_sin;
  assign across_sum = diff_v * hue_cos - diff_u * hue_sin;

  always_ff @(posedge stage_clk[1]) begin
    along <= along_sum[29:12];
    across <= across_sum[29:12];
  end

  // Octagonal chroma estimate
  logic [16:0] abs_u;
  logic [16:0] abs_v;
  logic [16:0] chroma_large;
  logic [16:0] chroma_small;
  logic [17:0] chroma_sum;
  logic [14:0] chroma;

  assign abs_u = diff_u[16] ? 17'(-diff_u) : 17'(diff_u);
  assign abs_v = diff_v[16] ? 17'(-diff_v) : 17'(diff_v);
  assign chroma_large = abs_u > abs_v ? abs_u : abs_v;
  assign chroma_small = abs_u > abs_v ? abs_v : abs_u;
  assign chroma_sum = 18'(chroma_large) + 18'(chroma_small >> 1);

  always_ff @(posedge stage_clk[1]) begin
    chroma <= chroma_sum > 18'd32767 ? 15'd32767 : chroma_sum[14:0];
  end

  // Luma edge distance
  logic signed [16:0] luma_above;
  logic signed [16:0] luma_below;
  logic [12:0] luma_excess;

  assign luma_above = luma - luma_lo;
  assign luma_below = luma_hi - luma;

  always_ff @(posedge stage_clk[1]) begin
    luma_excess <= clamp_excess(20'(luma_above < luma_below ? luma_above : luma_below));
  end

  // STAGE 24: HUE WIDTH HALF PRODUCTS, SATURATION EDGE, LUMA WINDOW PRODUCT
  // The low half product's bits below 7 are dropped, because nothing added later reaches them. The luma window's
  // product is clamped in the next stage.
  logic signed [24:0] width_product;
  logic signed [17:0] width_low;
  logic signed [23:0] width_high;
  logic [16:0] abs_across;

  assign width_product = along * $signed({1'b0, hue_width[6:0]});

  always_ff @(posedge stage_clk[2]) begin
    width_low <= width_product[24:7];
    width_high <= along * $signed({1'b0, hue_width[12:7]});
    abs_across <= across[17] ? 17'(-across) : 17'(across);
  end

  logic signed [16:0] sat_above;
  logic signed [16:0] sat_below;
  logic [12:0] sat_excess;
  logic [24:0] luma_product;
  logic [16:0] luma_scaled;

  assign sat_above = $signed({2'b0, chroma}) - $signed({2'b0, sat_lo});
  assign sat_below = $signed({2'b0, sat_hi}) - $signed({2'b0, chroma});
  assign luma_product = luma_excess * luma_soft;

  always_ff @(posedge stage_clk[2]) begin
    sat_excess <= clamp_excess(20'(sat_above < sat_below ? sat_above : sat_below));
    luma_scaled <= luma_product[24:8];
  end

  // STAGE 25: HUE EDGE, SATURATION WINDOW, LUMA WINDOW CLAMP
  logic signed [24:0] width_sum;
  logic signed [20:0] hue_edge;
  logic [12:0] hue_excess;
  logic [12:0] sat_weight;
  logic [12:0] luma_weight;

  assign width_sum = 25'(width_high) + 25'(width_low);
  assign hue_edge = 21'(width_sum >>> 5) - $signed({4'b0, abs_across});

  always_ff @(posedge stage_clk[3]) begin
    hue_excess <= clamp_excess(20'(hue_edge));
    sat_weight <= window_weight(sat_excess, sat_soft, sat_window_on);
    luma_weight <= clamp_weight(luma_scaled, luma_window_on);
  end

  // STAGE 26: HUE WINDOW, LUMA BY SATURATION
  logic [25:0] pair_product;
  logic [12:0] hue_weight;
  logic [12:0] pair_key;

  assign pair_product = luma_weight * sat_weight + 26'd2048;

  always_ff @(posedge stage_clk[4]) begin
    hue_weight <= window_weight(hue_excess, hue_soft, hue_window_on);
    pair_key <= pair_product[24:12];
  end

  // STAGE 27: KEY
  logic [25:0] key_product;
  logic [12:0] key;

  assign key_product = pair_key * hue_weight + 26'd2048;

  always_ff @(posedge stage_clk[5]) begin
    key <= key_product[24:12];
  end

  // SECONDARY AND BLEND, PER CHANNEL
  // The secondary is formed late, in stages 25 to 27, so that its difference to the pixel reaches the blend
  // without being carried.
  pix_rgb_t result;

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel

    // Stage 25: gain half products
    logic signed [15:0] x_gain;
    logic signed [22:0] gain_product;
    logic signed [15:0] gain_low;
    logic signed [22:0] gain_high;

    assign x_gain = pixel[2][ch];
    assign gain_product = x_gain * $signed({1'b0, sec_gain[ch][6:0]});

    always_ff @(posedge stage_clk[3]) begin
      gain_low <= gain_product[22:7];
      gain_high <= x_gain * $signed({1'b0, sec_gain[ch][13:7]});
    end

    // Stage 26: gain sum and lift
    logic signed [23:0] gain_sum;
    logic signed [19:0] lifted;
    logic signed [15:0] secondary;

    assign gain_sum = 24'(gain_high) + 24'(gain_low) + 24'sd16;
    assign lifted = 20'(gain_sum >>> 5) + 20'($signed(sec_lift[ch]));

    always_ff @(posedge stage_clk[4]) begin
      secondary <= sat16(lifted);
    end

    // Stage 27: difference to the pixel
    logic signed [16:0] delta;

    always_ff @(posedge stage_clk[5]) begin
      delta <= 17'(secondary) - 17'(pixel[4][ch]);
    end

    // Stage 28: blend half products
    // The low half product's bits below 9 are dropped, because nothing added later reaches them.
    logic [8:0] delta_low;
    logic signed [7:0] delta_high;
    logic [20:0] blend_product;
    logic [11:0] blend_low;
    logic signed [19:0] blend_high;

    assign delta_low = delta[8:0];
    assign delta_high = delta[16:9];
    assign blend_product = key * delta_low;

    always_ff @(posedge stage_clk[6]) begin
      blend_low <= blend_product[20:9];
      blend_high <= $signed({1'b0, key}) * delta_high;
    end

    // Stage 29: blend sum
    logic signed [15:0] x_blend;
    logic signed [22:0] blend_sum;

    assign x_blend = pixel[6][ch];
    assign blend_sum = (23'(x_blend) <<< 3) + 23'(blend_high) + $signed({11'b0, blend_low}) + 23'sd4;

    always_ff @(posedge stage_clk[7]) begin
      result[ch] <= sat16(20'(blend_sum >>> 3));
    end

  end

  assign data_out = result;

  // HELPERS
  function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // A window edge distance at or below zero gives a weight of zero for every softness, so it clamps to 0 here.
  function automatic logic [12:0] clamp_excess(input logic signed [19:0] edge_distance);
    if (edge_distance <= 20'sd0) begin
      return 13'd0;
    end
    if (edge_distance > 20'sd8191) begin
      return 13'd8191;
    end
    return edge_distance[12:0];
  endfunction

  // Weight from the product of edge distance and softness, shifted right by 8
  function automatic logic [12:0] clamp_weight(input logic [16:0] scaled, input logic enable);
    if (!enable || scaled > 17'd4096) begin
      return 13'd4096;
    end
    return scaled[12:0];
  endfunction

  function automatic logic [12:0] window_weight(input logic [12:0] excess, input logic [11:0] softness, input logic enable);
    logic [24:0] product;
    product = excess * softness;
    return clamp_weight(product[24:8], enable);
  endfunction

endmodule
