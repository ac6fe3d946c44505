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
  // The offset from every segment's start is formed at once, and its sign is the compare, so the selected offset
  // does not wait for the select.
  logic signed [SEGMENTS-1:0][16:0] start_offset;
  logic [SEGMENTS-1:0] above;
  logic [SEGMENTS-1:0] hit;
  logic [SEG_IDX_W-1:0] index_next;
  logic signed [16:0] offset_hit;
  logic signed [16:0] offset_next;

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      start_offset[i] = 17'(x) - 17'($signed(segments[i].start));
    end
  end

  // Segment 0 has no compare, because it takes every input below segment 1's start.
  always_comb begin
    above = '0;
    for (int i = 1; i < SEGMENTS; i++) begin
      above[i] = ~start_offset[i][16];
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

  always_comb begin
    index_next = '0;
    offset_hit = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      index_next = index_next | (hit[i] ? SEG_IDX_W'(i) : '0);
      offset_hit = offset_hit | (hit[i] ? start_offset[i] : 17'sd0);
    end
  end

  // A bypassed beat keeps the input as its offset.
  assign offset_next = bypass ? 17'(x) : offset_hit;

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

  // A bypassed beat leaves as base = input with zero slope and curvature. The fraction is held twice here and in
  // stage 4, and each copy drives the rows of one half of the multiplicand to halve its fanout.
  logic signed [1:0][12:0] fraction_2;
  logic signed [15:0] curvature_2;
  logic signed [15:0] slope_2;
  logic signed [15:0] base_2;

  always_ff @(posedge stage_clk[1]) begin
    fraction_2 <= bypass_1 ? '0 : {2{scaled}};
    curvature_2 <= bypass_1 ? 16'sd0 : curvature;
    slope_2 <= bypass_1 ? 16'sd0 : slope;
    base_2 <= bypass_1 ? offset_1[15:0] : base;
  end

  // STAGE 3: CURVATURE HALF PRODUCTS
  // The low half product's bits below 7 are dropped here and in stage 5, because nothing added later reaches them.
  logic signed [22:0] curve_low;
  logic signed [15:0] curve_low_3;
  logic signed [21:0] curve_high_3;
  logic signed [12:0] fraction_3;
  logic signed [15:0] slope_3;
  logic signed [15:0] base_3;

  assign curve_low = 23'(rows_unsigned(curvature_2, fraction_2[0][6:0], fraction_2[1][6:0]));

  always_ff @(posedge stage_clk[2]) begin
    curve_low_3 <= curve_low[22:7];
    curve_high_3 <= 22'(rows_signed(curvature_2, fraction_2[0][12:7], fraction_2[1][12:7]));
    fraction_3 <= fraction_2[0];
    slope_3 <= slope_2;
    base_3 <= base_2;
  end

  // STAGE 4: SLOPE PLUS CURVATURE TERM
  logic signed [22:0] rate_sum;
  logic signed [16:0] rate_4;
  logic signed [1:0][12:0] fraction_4;
  logic signed [15:0] base_4;

  assign rate_sum = 23'(curve_high_3) + 23'(curve_low_3) + (23'(slope_3) <<< 5);

  // |r| stays within 65535 for every field value, so 17 bits hold it exactly.
  always_ff @(posedge stage_clk[3]) begin
    rate_4 <= rate_sum[21:5];
    fraction_4 <= {2{fraction_3}};
    base_4 <= base_3;
  end

  // STAGE 5: RATE HALF PRODUCTS
  logic signed [23:0] rate_low;
  logic signed [16:0] rate_low_5;
  logic signed [22:0] rate_high_5;
  logic signed [15:0] base_5;

  assign rate_low = 24'(rows_unsigned(rate_4, fraction_4[0][6:0], fraction_4[1][6:0]));

  always_ff @(posedge stage_clk[4]) begin
    rate_low_5 <= rate_low[23:7];
    rate_high_5 <= 23'(rows_signed(rate_4, fraction_4[0][12:7], fraction_4[1][12:7]));
    base_5 <= base_4;
  end

  // STAGE 6: BASE, ROUND AND SATURATE
  logic signed [23:0] value_sum;
  logic signed [18:0] value;
  logic signed [15:0] result;

  assign value_sum = 24'(rate_high_5) + 24'(rate_low_5) + (24'(base_5) <<< 5) + 24'sd16;
  assign value = value_sum[23:5];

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

  // PRODUCTS AS AND ROWS
  // One row per multiplier bit. The rows of the multiplicand's low 9 bits take the first copy of the multiplier, the
  // rows of its high 8 bits the second.
  function automatic logic signed [24:0] rows_unsigned(input logic signed [16:0] multiplicand,
                                                       input logic [6:0] first, input logic [6:0] second);
    logic signed [24:0] low_part;
    logic signed [24:0] high_part;
    logic signed [24:0] sum;
    low_part = 25'($signed({1'b0, multiplicand[8:0]}));
    high_part = 25'($signed(multiplicand[16:9])) <<< 9;
    sum = '0;
    for (int i = 0; i < 7; i++) begin
      sum = sum + (first[i] ? low_part <<< i : 25'sd0) + (second[i] ? high_part <<< i : 25'sd0);
    end
    return sum;
  endfunction

  // The same for a signed 6-bit multiplier, whose bit 5 weighs -32
  function automatic logic signed [24:0] rows_signed(input logic signed [16:0] multiplicand,
                                                     input logic [5:0] first, input logic [5:0] second);
    logic signed [24:0] low_part;
    logic signed [24:0] high_part;
    logic signed [24:0] sum;
    low_part = 25'($signed({1'b0, multiplicand[8:0]}));
    high_part = 25'($signed(multiplicand[16:9])) <<< 9;
    sum = '0;
    for (int i = 0; i < 5; i++) begin
      sum = sum + (first[i] ? low_part <<< i : 25'sd0) + (second[i] ? high_part <<< i : 25'sd0);
    end
    sum = sum - (first[5] ? low_part <<< 5 : 25'sd0) - (second[5] ? high_part <<< 5 : 25'sd0);
    return sum;
  endfunction

endmodule
