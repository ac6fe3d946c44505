// Second-order segment curve evaluator for one channel.
module curve_eval
  import cc_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic [5:0] valid,      // valid bit of the beat entering each stage
  input  logic       bypass,     // active bypass, for the beat at the input
  input  pix_t       x,
  input  curve_t     segments,   // starts read in stage 1, other fields in stage 2
  output pix_t       y
);

  // STAGE CLOCKS
  logic [5:0] stage_clk;

  for (genvar s = 0; s < 6; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(valid[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // STAGE 1: SEGMENT SELECT AND OFFSET
  logic [SEGMENTS-1:0] above;
  logic [SEGMENTS-1:0] hit;
  logic [SEGMENTS-1:0] select;
  logic [SEG_IDX_W-1:0] index_next;
  logic signed [15:0] start_used;
  logic signed [16:0] offset_next;

  // Segment 0 has no compare, because it takes every input below segment 1's start.
  always_comb begin
    above = '0;
    for (int i = 1; i < SEGMENTS; i++) begin
      above[i] = x >= $signed(segments[i].start);
    end
  end

  // Highest segment whose start is at or below the input
  logic higher;

  always_comb begin
    hit = '0;
    higher = 1'b0;
    for (int i = SEGMENTS - 1; i >= 1; i--) begin
      hit[i] = above[i] & ~higher;
      higher = higher | above[i];
    end
    hit[0] = ~higher;
  end

  // A bypassed beat selects no start, so the offset is the input itself.
  assign select = bypass ? '0 : hit;

  always_comb begin
    index_next = '0;
    start_used = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      index_next = index_next | (select[i] ? SEG_IDX_W'(i) : '0);
      start_used = start_used | (select[i] ? $signed(segments[i].start) : 16'sd0);
    end
  end

  assign offset_next = 17'(x) - 17'(start_used);

  logic [SEG_IDX_W-1:0] index_1;
  logic signed [16:0] offset_1;
  logic bypass_1;

  always_ff @(posedge stage_clk[0]) begin
    index_1 <= index_next;
    offset_1 <= offset_next;
    bypass_1 <= bypass;
  end

  // STAGE 2: SEGMENT FIELDS AND SCALED OFFSET
  logic [1:0] shift;
  logic signed [15:0] base;
  logic signed [15:0] slope;
  logic signed [15:0] curvature;
  logic signed [16:0] shifted;
  logic signed [12:0] scaled;

  assign shift = segments[index_1].shift;
  assign base = segments[index_1].base;
  assign slope = segments[index_1].slope;
  assign curvature = segments[index_1].curve;
  assign shifted = offset_1 >>> shift;

  always_comb begin
    if (shifted > 17'sd4095) begin
      scaled = 13'sd4095;
    end else if (shifted < -17'sd4096) begin
      scaled = -13'sd4096;
    end else begin
      scaled = shifted[12:0];
    end
  end

  // A bypassed beat leaves as base = input with zero slope and curvature.
  logic signed [12:0] fraction_2;
  logic signed [15:0] curvature_2;
  logic signed [15:0] slope_2;
  logic signed [15:0] base_2;

  always_ff @(posedge stage_clk[1]) begin
    fraction_2 <= bypass_1 ? 13'sd0 : scaled;
    curvature_2 <= bypass_1 ? 16'sd0 : curvature;
    slope_2 <= bypass_1 ? 16'sd0 : slope;
    base_2 <= bypass_1 ? offset_1[15:0] : base;
  end

  // STAGE 3: CURVATURE HALF PRODUCTS
  logic signed [22:0] curve_low_3;
  logic signed [21:0] curve_high_3;
  logic signed [12:0] fraction_3;
  logic signed [15:0] slope_3;
  logic signed [15:0] base_3;

  always_ff @(posedge stage_clk[2]) begin
    curve_low_3 <= curvature_2 * $signed({1'b0, fraction_2[6:0]});
    curve_high_3 <= curvature_2 * $signed(fraction_2[12:7]);
    fraction_3 <= fraction_2;
    slope_3 <= slope_2;
    base_3 <= base_2;
  end

  // STAGE 4: SLOPE PLUS CURVATURE TERM
  logic signed [29:0] rate_sum;
  logic signed [16:0] rate_4;
  logic signed [12:0] fraction_4;
  logic signed [15:0] base_4;

  assign rate_sum = (30'(curve_high_3) <<< 7) + 30'(curve_low_3) + (30'(slope_3) <<< 12);

  // |r| stays within 65535 for every field value, so 17 bits hold it exactly.
  always_ff @(posedge stage_clk[3]) begin
    rate_4 <= rate_sum[28:12];
    fraction_4 <= fraction_3;
    base_4 <= base_3;
  end

  // STAGE 5: RATE HALF PRODUCTS
  logic signed [23:0] rate_low_5;
  logic signed [22:0] rate_high_5;
  logic signed [15:0] base_5;

  always_ff @(posedge stage_clk[4]) begin
    rate_low_5 <= rate_4 * $signed({1'b0, fraction_4[6:0]});
    rate_high_5 <= rate_4 * $signed(fraction_4[12:7]);
    base_5 <= base_4;
  end

  // STAGE 6: BASE, ROUND AND SATURATE
  logic signed [30:0] value_sum;
  logic signed [18:0] value;
  logic signed [15:0] result;

  assign value_sum = (31'(rate_high_5) <<< 7) + 31'(rate_low_5) + (31'(base_5) <<< 12) + 31'sd2048;
  assign value = value_sum[30:12];

  always_ff @(posedge stage_clk[5]) begin
    if (value > 19'sd32767) begin
      result <= 16'sh7fff;
    end else if (value < -19'sd32768) begin
      result <= 16'sh8000;
    end else begin
      result <= value[15:0];
    end
  end

  assign y = result;

endmodule
