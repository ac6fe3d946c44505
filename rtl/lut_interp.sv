// Tetrahedral 3D-LUT interpolation over the eight lattice banks of one lane, with the loader port.
module lut_interp
  import cc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      load_now,
  input  logic                      valid_in,
  input  logic                      sof_in,
  input  logic                      eol_in,
  input  logic                      tok_in,
  input  logic                      tok_next_in,
  input  pix_rgb_t                  data_in,
  input  logic                      shadow_lattice_enable,   // CONTROL.lattice_enable
  output logic                      valid_out,
  output logic                      sof_out,
  output logic                      eol_out,
  output logic                      tok_out,
  output logic                      tok_next_out,
  output pix_rgb_t                  data_out,
  input  logic                      lat_write,
  input  logic                      lat_read,
  input  logic [2:0]                lat_class,
  input  logic [7:0]                lat_word,
  input  logic [LATTICE_WORD_W-1:0] lat_wdata,
  output logic                      lat_done,
  output logic                      lat_dropped,
  output logic                      lat_rdata_load,   // lat_rdata holds the word read
  output logic [LATTICE_WORD_W-1:0] lat_rdata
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
  // Register k of the unit (global stage 30 + k) loads on stage_clk[k]. The macro output stands for register 1.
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

  // ACTIVE LATTICE ENABLE
  // The address logic acts on the beat at the unit's input, so the enable loads with the token that arrives there.
  logic enable_load;
  logic enable_clk;
  logic lattice_enable;

  assign enable_load = tok_next_in | load_now;

  clock_gate u_enable_gate (
    .clk(clk),
    .enable(enable_load | rst),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (rst) begin
      lattice_enable <= CONTROL_RESET.lattice_enable;
    end else begin
      lattice_enable <= shadow_lattice_enable;
    end
  end

  // LOADER REQUEST REGISTER
  logic request;
  logic request_write;
  logic [2:0] request_class;
  logic [7:0] request_word;
  logic [LATTICE_WORD_W-1:0] request_data;
  logic request_clk;
  logic request_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= lat_write | lat_read;
    end
  end

  clock_gate u_request_gate (
    .clk(clk),
    .enable((lat_write | lat_read) & ~rst),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= lat_write;
    request_class <= lat_class;
    request_word <= lat_word;
    request_data <= lat_wdata;
  end

  // The access takes the macro port in the next cycle, which is free only if no pixel read can be issued into it.
  assign request_go = request & ~lattice_enable & ~enable_load & ~rst;

  // STAGE 30: BANK ADDRESSES
  logic [2:0][13:0] clamped;
  logic [2:0][3:0] index;
  logic [2:0][9:0] fraction_next;

  for (genvar ch = 0; ch < 3; ch++) begin : g_clamp
    logic signed [15:0] v;

    assign v = data_in[ch];
    assign clamped[ch] = v < 0 ? 14'd0 : (v > 16'sd16383 ? 14'd16383 : v[13:0]);
    assign index[ch] = clamped[ch][13:10];
    assign fraction_next[ch] = clamped[ch][9:0];
  end

  logic pixel_read;
  logic address_clk;

  assign pixel_read = valid_in & lattice_enable;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(pixel_read | request_go),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  logic [BANKS-1:0] chip_enable;
  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0][RAM_ADDR_W-1:0] bank_addr;
  logic [BANKS-1:0][NODE_BITS-1:0] bank_node;
  logic [BANKS-1:0][LATTICE_WORD_W-1:0] bank_word;
  logic [BANKS-1:0][1:0] bank_slot;

  // The node slot depends only on the blue half coordinate, so the classes of one blue parity share it.
  logic [1:0][3:0] half_blue;
  logic [1:0][1:0] slot_next;
  logic [1:0][1:0] slot;

  assign half_blue[1] = 4'(index[0] >> 1);
  assign half_blue[0] = 4'((5'(index[0]) + 5'd1) >> 1);
  assign slot_next[1] = 2'(half_blue[1] % 4'd3);
  assign slot_next[0] = 2'(half_blue[0] % 4'd3);

  for (genvar c = 0; c < BANKS; c++) begin : g_bank

    // Half coordinates of the cube corner in this class
    localparam logic [2:0] CLASS = 3'(c);
    logic [3:0] half_r;
    logic [3:0] half_g;
    logic [3:0] half_b;
    logic [7:0] pixel_addr;

    assign half_r = CLASS[2] ? 4'(index[2] >> 1) : 4'((5'(index[2]) + 5'd1) >> 1);
    assign half_g = CLASS[1] ? 4'(index[1] >> 1) : 4'((5'(index[1]) + 5'd1) >> 1);
    assign half_b = half_blue[CLASS[0]];
    assign pixel_addr = (8'(half_r) * 8'd9 + 8'(half_g)) * 8'd3 + 8'(half_b / 4'd3);

    always_ff @(posedge clk) begin
      if (rst) begin
        chip_enable[c] <= 1'b0;
        write_enable[c] <= 1'b0;
      end else begin
        chip_enable[c] <= pixel_read | (request_go && request_class == CLASS);
        write_enable[c] <= request_go && request_write && request_class == CLASS;
      end
    end

    always_ff @(posedge address_clk) begin
      bank_addr[c] <= request_go ? request_word : pixel_addr;
    end

    // Each bank keeps its own copy of the slot for the select at its macro output.
    always_ff @(posedge stage_clk[1]) begin
      bank_slot[c] <= slot[CLASS[0]];
    end

    lattice_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .addr(bank_addr[c]),
      .chip_enable(chip_enable[c]),
      .write_enable(write_enable[c]),
      .write_data(request_data),
      .slot(bank_slot[c]),
      .node(bank_node[c]),
      .word(bank_word[c])
    );

  end

  // CARRIED BEAT
  // The pass-through pixel and the lattice enable serve the output select, the fractions and index parities the
  // vertex sort. Index k is the copy in register k. The enable is a packed vector with one bit written in each stage,
  // so that each copy has the one name enable_carry[k] in the RTL and in the netlist. Some readers flatten an unpacked
  // array with element 0 as its top bit, while synthesis names the registers by element.
  pix_rgb_t pixel [STAGES-1];
  logic [STAGES-2:0] enable_carry;
  logic [2:0][9:0] fraction [3];
  logic [2:0] parity [3];

  always_ff @(posedge stage_clk[0]) begin
    pixel[0] <= data_in;
    enable_carry[0] <= lattice_enable;
    fraction[0] <= fraction_next;
    parity[0] <= {index[2][0], index[1][0], index[0][0]};
    slot <= slot_next;
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_carry
    pix_rgb_t pixel_held;

    always_ff @(posedge stage_clk[stage]) begin
      pixel_held <= pixel[stage-1];
      enable_carry[stage] <= enable_carry[stage-1];
    end

    assign pixel[stage] = pixel_held;
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_sort_carry
    logic [2:0][9:0] fraction_held;
    logic [2:0] parity_held;

    always_ff @(posedge stage_clk[stage]) begin
      fraction_held <= fraction[stage-1];
      parity_held <= parity[stage-1];
    end

    assign fraction[stage] = fraction_held;
    assign parity[stage] = parity_held;
  end

  // STAGE 31: MACRO READ, STAGE 32: NODE SELECT AND READ REGISTERS (in lattice_bank)

  // STAGE 33: VERTEX SORT AND SELECT
  // Ties keep the order R, G, B. A tie gives the vertex between the two a weight of zero.
  logic [9:0] frac_r;
  logic [9:0] frac_g;
  logic [9:0] frac_b;
  logic r_over_g;
  logic r_over_b;
  logic g_over_b;
  logic [2:0] first_step;
  logic [2:0] second_step;
  logic [9:0] first_frac;
  logic [9:0] second_frac;
  logic [9:0] third_frac;

  assign frac_r = fraction[2][2];
  assign frac_g = fraction[2][1];
  assign frac_b = fraction[2][0];
  assign r_over_g = frac_r >= frac_g;
  assign r_over_b = frac_r >= frac_b;
  assign g_over_b = frac_g >= frac_b;

  always_comb begin
    if (r_over_g && r_over_b) begin
      first_step = 3'b100;
      second_step = g_over_b ? 3'b010 : 3'b001;
      first_frac = frac_r;
      second_frac = g_over_b ? frac_g : frac_b;
      third_frac = g_over_b ? frac_b : frac_g;
    end else if (g_over_b) begin
      first_step = 3'b010;
      second_step = r_over_b ? 3'b100 : 3'b001;
      first_frac = frac_g;
      second_frac = r_over_b ? frac_r : frac_b;
      third_frac = r_over_b ? frac_b : frac_r;
    end else begin
      first_step = 3'b001;
      second_step = r_over_g ? 3'b100 : 3'b010;
      first_frac = frac_b;
      second_frac = r_over_g ? frac_r : frac_g;
      third_frac = r_over_g ? frac_g : frac_r;
    end
  end

  logic [2:0] class0;
  logic [2:0] class1;
  logic [2:0] class2;
  logic [3:0][NODE_BITS-1:0] vertex;
  logic [9:0] frac1_3;
  logic [9:0] frac2_3;
  logic [9:0] frac3_3;

  assign class0 = parity[2];
  assign class1 = class0 ^ first_step;
  assign class2 = class1 ^ second_step;

  always_ff @(posedge stage_clk[3]) begin
    vertex[0] <= bank_node[class0];
    vertex[1] <= bank_node[class1];
    vertex[2] <= bank_node[class2];
    vertex[3] <= bank_node[~class0];
    frac1_3 <= first_frac;
    frac2_3 <= second_frac;
    frac3_3 <= third_frac;
  end

  // STAGES 34 TO 37: DIFFERENCES, PRODUCTS AND OUTPUT SELECT
  // The weighted sum of the four vertices is formed as 1024 N0 + f1 (N1 - N0) + f2 (N2 - N1) + f3 (N3 - N2), which is
  // the same integer. After each step the partial sum is 1024 times a weighted mean of vertices, so it fits 23 bits.
  logic [9:0] frac1_4;
  logic [9:0] frac2_4;
  logic [9:0] frac3_4;
  logic [9:0] frac2_5;
  logic [9:0] frac3_5;
  logic [9:0] frac3_6;

  always_ff @(posedge stage_clk[4]) begin
    frac1_4 <= frac1_3;
    frac2_4 <= frac2_3;
    frac3_4 <= frac3_3;
  end

  always_ff @(posedge stage_clk[5]) begin
    frac2_5 <= frac2_4;
    frac3_5 <= frac3_4;
  end

  always_ff @(posedge stage_clk[6]) begin
    frac3_6 <= frac3_5;
  end

  pix_rgb_t result;

  for (genvar comp = 0; comp < 3; comp++) begin : g_component
    logic [3:0][NODE_W-1:0] level;

    for (genvar vtx = 0; vtx < 4; vtx++) begin : g_level
      assign level[vtx] = vertex[vtx][comp*NODE_W +: NODE_W];
    end

    // Stage 34: vertex differences
    logic [NODE_W-1:0] base_4;
    logic signed [NODE_W:0] step1_4;
    logic signed [NODE_W:0] step2_4;
    logic signed [NODE_W:0] step3_4;

    always_ff @(posedge stage_clk[4]) begin
      base_4 <= level[0];
      step1_4 <= $signed({1'b0, level[1]}) - $signed({1'b0, level[0]});
      step2_4 <= $signed({1'b0, level[2]}) - $signed({1'b0, level[1]});
      step3_4 <= $signed({1'b0, level[3]}) - $signed({1'b0, level[2]});
    end

    // Stage 35: first vertex, first step and rounding
    logic signed [25:0] sum1;
    logic [22:0] partial_5;
    logic signed [NODE_W:0] step2_5;
    logic signed [NODE_W:0] step3_5;

    assign sum1 = 26'($signed({1'b0, base_4, 10'd128})) + step1_4 * $signed({1'b0, frac1_4});

    always_ff @(posedge stage_clk[5]) begin
      partial_5 <= sum1[22:0];
      step2_5 <= step2_4;
      step3_5 <= step3_4;
    end

    // Stage 36: second step
    logic signed [25:0] sum2;
    logic [22:0] partial_6;
    logic signed [NODE_W:0] step3_6;

    assign sum2 = $signed({3'b0, partial_5}) + step2_5 * $signed({1'b0, frac2_5});

    always_ff @(posedge stage_clk[6]) begin
      partial_6 <= sum2[22:0];
      step3_6 <= step3_5;
    end

    // Stage 37: third step and output select
    logic signed [25:0] sum3;

    assign sum3 = $signed({3'b0, partial_6}) + step3_6 * $signed({1'b0, frac3_6});

    always_ff @(posedge stage_clk[7]) begin
      result[comp] <= enable_carry[6] ? $signed({1'b0, sum3[22:8]}) : pixel[6][comp];
    end
  end

  assign data_out = result;

  // LOADER COMPLETION
  // Every request completes five cycles after its strobe. A read word is at the macro output one cycle before that,
  // for the loader's readback register.
  logic [3:0] done_stage;
  logic [3:0] dropped_stage;
  logic [1:0] read_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_stage <= '0;
      dropped_stage <= '0;
      read_stage <= '0;
    end else begin
      done_stage <= {done_stage[2:0], request};
      dropped_stage <= {dropped_stage[2:0], request & ~request_go};
      read_stage <= {read_stage[0], request_go & ~request_write};
    end
  end

  assign lat_rdata_load = read_stage[1];
  assign lat_rdata = bank_word[request_class];

  assign lat_done = done_stage[3];
  assign lat_dropped = dropped_stage[3];

endmodule
