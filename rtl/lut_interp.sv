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
    .enable(lat_write | lat_read),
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
  logic [BANKS-1:0][1:0] slot_next;
  logic [BANKS-1:0][NODE_BITS-1:0] bank_node;
  logic [BANKS-1:0][LATTICE_WORD_W-1:0] bank_word;
  logic [BANKS-1:0][1:0] slot [3];

  for (genvar c = 0; c < BANKS; c++) begin : g_bank

    // Half coordinates of the cube corner in this class
    localparam logic [2:0] CLASS = 3'(c);
    logic [3:0] half_r;
    logic [3:0] half_g;
    logic [3:0] half_b;
    logic [7:0] pixel_addr;

    assign half_r = CLASS[2] ? 4'(index[2] >> 1) : 4'((5'(index[2]) + 5'd1) >> 1);
    assign half_g = CLASS[1] ? 4'(index[1] >> 1) : 4'((5'(index[1]) + 5'd1) >> 1);
    assign half_b = CLASS[0] ? 4'(index[0] >> 1) : 4'((5'(index[0]) + 5'd1) >> 1);
    assign pixel_addr = (8'(half_r) * 8'd9 + 8'(half_g)) * 8'd3 + 8'(half_b / 4'd3);
    assign slot_next[c] = 2'(half_b % 4'd3);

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

    lattice_bank u_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .addr(bank_addr[c]),
      .chip_enable(chip_enable[c]),
      .write_enable(write_enable[c]),
      .write_data(request_data),
      .slot(slot[2][c]),
      .node(bank_node[c]),
      .word(bank_word[c])
    );

  end

  // CARRIED BEAT
  // The pass-through pixel and the lattice enable serve the output select, the fractions and index parities the
  // vertex sort, the slots the node select. Index k is the copy in register k.
  pix_rgb_t pixel [STAGES-1];
  logic enable_carry [STAGES-1];
  logic [2:0][9:0] fraction [4];
  logic [2:0] parity [4];

  always_ff @(posedge stage_clk[0]) begin
    pixel[0] <= data_in;
    enable_carry[0] <= lattice_enable;
    fraction[0] <= fraction_next;
    parity[0] <= {index[2][0], index[1][0], index[0][0]};
    slot[0] <= slot_next;
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_carry
    pix_rgb_t pixel_held;
    logic enable_held;

    always_ff @(posedge stage_clk[stage]) begin
      pixel_held <= pixel[stage-1];
      enable_held <= enable_carry[stage-1];
    end

    assign pixel[stage] = pixel_held;
    assign enable_carry[stage] = enable_held;
  end

  for (genvar stage = 1; stage < 4; stage++) begin : g_sort_carry
    logic [2:0][9:0] fraction_held;
    logic [2:0] parity_held;

    always_ff @(posedge stage_clk[stage]) begin
      fraction_held <= fraction[stage-1];
      parity_held <= parity[stage-1];
    end

    assign fraction[stage] = fraction_held;
    assign parity[stage] = parity_held;
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_slot_carry
    logic [BANKS-1:0][1:0] slot_held;

    always_ff @(posedge stage_clk[stage]) begin
      slot_held <= slot[stage-1];
    end

    assign slot[stage] = slot_held;
  end

  // STAGE 31: MACRO READ, STAGE 32: READ REGISTERS (in lattice_bank)

  // STAGE 33: NODE SELECT
  logic [BANKS-1:0][NODE_BITS-1:0] node;

  always_ff @(posedge stage_clk[3]) begin
    node <= bank_node;
  end

  // STAGE 34: VERTEX SORT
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

  assign frac_r = fraction[3][2];
  assign frac_g = fraction[3][1];
  assign frac_b = fraction[3][0];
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
  logic [9:0] frac1;
  logic [9:0] frac2;
  logic [9:0] frac3;

  assign class0 = parity[3];
  assign class1 = class0 ^ first_step;
  assign class2 = class1 ^ second_step;

  always_ff @(posedge stage_clk[4]) begin
    vertex[0] <= node[class0];
    vertex[1] <= node[class1];
    vertex[2] <= node[class2];
    vertex[3] <= node[~class0];
    frac1 <= first_frac;
    frac2 <= second_frac;
    frac3 <= third_frac;
  end

  // STAGE 35: WEIGHTS
  logic [3:0][10:0] weight;
  logic [3:0][NODE_BITS-1:0] vertex_carry;

  always_ff @(posedge stage_clk[5]) begin
    weight[0] <= 11'd1024 - 11'(frac1);
    weight[1] <= 11'(frac1 - frac2);
    weight[2] <= 11'(frac2 - frac3);
    weight[3] <= 11'(frac3);
    vertex_carry <= vertex;
  end

  // STAGE 36 AND 37: PRODUCTS IN TWO HALVES, SUM
  pix_rgb_t result;

  for (genvar comp = 0; comp < 3; comp++) begin : g_component
    logic [3:0][NODE_W-1:0] level;
    logic [20:0] low_next;
    logic [19:0] high_next;
    logic [20:0] low;
    logic [19:0] high;
    logic [27:0] sum;

    for (genvar vtx = 0; vtx < 4; vtx++) begin : g_level
      assign level[vtx] = vertex_carry[vtx][comp*NODE_W +: NODE_W];
    end

    assign low_next = weight[0] * level[0][6:0] + weight[1] * level[1][6:0]
        + weight[2] * level[2][6:0] + weight[3] * level[3][6:0];
    assign high_next = weight[0] * level[0][12:7] + weight[1] * level[1][12:7]
        + weight[2] * level[2][12:7] + weight[3] * level[3][12:7];

    always_ff @(posedge stage_clk[6]) begin
      low <= low_next;
      high <= high_next;
    end

    assign sum = (28'(high) << 7) + 28'(low) + 28'd128;

    always_ff @(posedge stage_clk[7]) begin
      result[comp] <= enable_carry[6] ? $signed({1'b0, sum[22:8]}) : pixel[6][comp];
    end
  end

  assign data_out = result;

  // LOADER COMPLETION
  // Every request completes five cycles after its strobe, once a read word has reached the readback register.
  logic [3:0] done_stage;
  logic [3:0] dropped_stage;
  logic [2:0] read_stage;
  logic readback_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_stage <= '0;
      dropped_stage <= '0;
      read_stage <= '0;
    end else begin
      done_stage <= {done_stage[2:0], request};
      dropped_stage <= {dropped_stage[2:0], request & ~request_go};
      read_stage <= {read_stage[1:0], request_go & ~request_write};
    end
  end

  clock_gate u_readback_gate (
    .clk(clk),
    .enable(read_stage[2]),
    .test_enable(scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    lat_rdata <= bank_word[request_class];
  end

  assign lat_done = done_stage[3];
  assign lat_dropped = dropped_stage[3];

endmodule
