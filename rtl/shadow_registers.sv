// Ring-domain register map: shadow parameters, segment tables, error flags and the read mux.
module shadow_registers
  import cc_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst,
  input  logic                      scan_en,

  // Access from the ring node
  input  logic                      write,
  input  logic [15:0]               address,
  input  logic [31:0]               wdata,
  output logic [31:0]               rdata,
  output logic                      exists,
  output logic                      writable,

  // Defaults after a ring reset
  input  logic                      defaults,

  // Read-only state
  input  logic [5:0]                status,
  input  logic [6:0]                error_events,
  input  logic [LATTICE_WORD_W-1:0] lattice_read_data,

  // Shadow values
  output control_t                  control,
  output norm_params_t              norm,
  output lift_gain_params_t         lift_gain,
  output matrix_params_t            matrix,
  output key_params_t               key,
  output clip_params_t              clip,
  output curve_rgb_t                linearizer,
  output curve_rgb_t                gamma
);

  // WRITE DECODE
  function automatic logic hit(input logic strobe, input logic [15:0] at, input logic [15:0] target);
    return strobe & (at == target);
  endfunction

  // CONTROL
  shadow_field #(.WIDTH(8), .RESET(CONTROL_RESET)) u_control (
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .write(hit(write, address, ADDR_CONTROL)),
    .defaults(defaults),
    .wdata(wdata[7:0]),
    .value(control)
  );

  // PER-CHANNEL PARAMETERS
  // Address offset k is R, G, B for k = 0, 1, 2, which is channel index 2 - k.
  for (genvar k = 0; k < 3; k++) begin : g_channel

    shadow_field #(.WIDTH(12), .RESET(12'd0)) u_norm_black (
      .ring_clk(ring_clk),
      .scan_en(scan_en),
      .write(hit(write, address, ADDR_NORM_BLACK + 16'(k))),
      .defaults(defaults),
      .wdata(wdata[11:0]),
      .value(norm.black[2 - k])
    );

    shadow_field #(.WIDTH(13), .RESET(13'd4096)) u_norm_gain (
      .ring_clk(ring_clk),
      .scan_en(scan_en),
      .write(hit(write, address, ADDR_NORM_GAIN + 16'(k))),
      .defaults(defaults),
      .wdata(wdata[12:0]),
      .value(norm.gain[2 - k])
    );

    shadow_field #(.WIDTH(16), .RESET(16'd0)) u_lift (
      .ring_clk(ring_clk),
      .scan_en(scan_en),
      .write(hit(write, address, ADDR_LIFT + 16'(k))),
      .defaults(defaults),
      .wdata(wdata[15:0]),
      .value(lift_gain.lift[2 - k])
    );

    shadow_field #(.WIDTH(14), .RESET(14'd4096)) u_gain (
      .ring_clk(ring_clk),
      .scan_en(scan_en),
      .write(hit(write, address, ADDR_GAIN + 16'(k))),
      .defaults(defaults),
      .wdata(wdata[13:0]),
      .value(lift_gain.gain[2 - k])
    );

    shadow_field #(.WIDTH(16), .RESET(16'd0)) u_sec_lift (
      .ring_clk(ring_clk),
      .scan_en(scan_en),
      .write(hit(write, address, ADDR_SEC_LIFT + 16'(k))),
      .defaults(defaults),
      .wdata(wdata[15:0]),
      .value(key.sec_lift[2 - k])
    );

    shadow_field #(.WIDTH(14), .RESET(14'd4096)) u_sec_gain (
      .ring_clk(ring_clk),
      .scan_en(scan_en),
      .write(hit(write, address, ADDR_SEC_GAIN + 16'(k))),
      .defaults(defaults),
      .wdata(wdata[13:0]),
      .value(key.sec_gain[2 - k])
    );

    // Matrix row k (output channel), column j (input channel)
    for (genvar j = 0; j < 3; j++) begin : g_column
      shadow_field #(.WIDTH(14), .RESET((k == j) ? 14'd4096 : 14'd0)) u_coef (
        .ring_clk(ring_clk),
        .scan_en(scan_en),
        .write(hit(write, address, ADDR_MATRIX + 16'(3 * k + j))),
        .defaults(defaults),
        .wdata(wdata[13:0]),
        .value(matrix.coef[2 - k][2 - j])
      );
    end

  end

  // KEY WINDOWS
  shadow_field #(.WIDTH(16), .RESET(16'd0)) u_luma_lo (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_LUMA_LO)), .defaults(defaults),
    .wdata(wdata[15:0]), .value(key.luma_lo)
  );

  shadow_field #(.WIDTH(16), .RESET(16'd0)) u_luma_hi (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_LUMA_HI)), .defaults(defaults),
    .wdata(wdata[15:0]), .value(key.luma_hi)
  );

  shadow_field #(.WIDTH(12), .RESET(12'd0)) u_luma_soft (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_LUMA_SOFT)), .defaults(defaults),
    .wdata(wdata[11:0]), .value(key.luma_soft)
  );

  shadow_field #(.WIDTH(15), .RESET(15'd0)) u_sat_lo (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_SAT_LO)), .defaults(defaults),
    .wdata(wdata[14:0]), .value(key.sat_lo)
  );

  shadow_field #(.WIDTH(15), .RESET(15'd0)) u_sat_hi (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_SAT_HI)), .defaults(defaults),
    .wdata(wdata[14:0]), .value(key.sat_hi)
  );

  shadow_field #(.WIDTH(12), .RESET(12'd0)) u_sat_soft (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_SAT_SOFT)), .defaults(defaults),
    .wdata(wdata[11:0]), .value(key.sat_soft)
  );

  shadow_field #(.WIDTH(13), .RESET(13'd0)) u_hue_cos (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_HUE_COS)), .defaults(defaults),
    .wdata(wdata[12:0]), .value(key.hue_cos)
  );

  shadow_field #(.WIDTH(13), .RESET(13'd0)) u_hue_sin (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_HUE_SIN)), .defaults(defaults),
    .wdata(wdata[12:0]), .value(key.hue_sin)
  );

  shadow_field #(.WIDTH(13), .RESET(13'd0)) u_hue_width (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_HUE_WIDTH)), .defaults(defaults),
    .wdata(wdata[12:0]), .value(key.hue_width)
  );

  shadow_field #(.WIDTH(12), .RESET(12'd0)) u_hue_soft (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_HUE_SOFT)), .defaults(defaults),
    .wdata(wdata[11:0]), .value(key.hue_soft)
  );

  shadow_field #(.WIDTH(3), .RESET(3'd0)) u_window_enable (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_WINDOW_ENABLE)), .defaults(defaults),
    .wdata(wdata[2:0]), .value(key.window_enable)
  );

  // OUTPUT CLIP
  shadow_field #(.WIDTH(12), .RESET(12'd16)) u_clip_lo (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_CLIP_LO)), .defaults(defaults),
    .wdata(wdata[11:0]), .value(clip.lo)
  );

  shadow_field #(.WIDTH(12), .RESET(12'd4079)) u_clip_hi (
    .ring_clk(ring_clk), .scan_en(scan_en), .write(hit(write, address, ADDR_CLIP_HI)), .defaults(defaults),
    .wdata(wdata[11:0]), .value(clip.hi)
  );

  // SEGMENT TABLES
  // Curve c of the map is 0 to 2 for the linearizer's R, G, B and 3 to 5 for the gamma curve's; the tables have no reset.
  logic       table_hit;
  logic [2:0] table_curve;
  logic [4:0] table_segment;
  logic [1:0] table_field;

  assign table_curve = address[9:7];
  assign table_segment = address[6:2];
  assign table_field = address[1:0];
  assign table_hit = (address[15:10] == ADDR_CURVES[15:10]) & (table_curve < 3'(CURVES)) &
                     (table_segment < 5'(SEGMENTS));

  curve_t tables [CURVES];

  for (genvar c = 0; c < CURVES; c++) begin : g_curve
    for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment

      logic [3:0] field_write;
      logic [3:0] field_clk;

      for (genvar f = 0; f < 4; f++) begin : g_field
        assign field_write[f] = write & table_hit & (table_curve == 3'(c)) & (table_segment == 5'(s)) &
                                (table_field == 2'(f));

        clock_gate u_gate (
          .clk(ring_clk),
          .enable(field_write[f]),
          .test_enable(scan_en),
          .gated_clk(field_clk[f])
        );
      end

      logic signed [15:0] start;
      logic [1:0] shift;
      logic signed [15:0] base;
      logic signed [15:0] slope;
      logic signed [15:0] curvature;

      always_ff @(posedge field_clk[0]) begin
        start <= wdata[15:0];
        shift <= wdata[17:16];
      end

      always_ff @(posedge field_clk[1]) begin
        base <= wdata[15:0];
      end

      always_ff @(posedge field_clk[2]) begin
        slope <= wdata[15:0];
      end

      always_ff @(posedge field_clk[3]) begin
        curvature <= wdata[15:0];
      end

      assign tables[c][s] = '{start: start, shift: shift, base: base, slope: slope, curve: curvature};

    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_table_out
    assign linearizer[2 - k] = tables[k];
    assign gamma[2 - k] = tables[3 + k];
  end

  // ERRORS
  // A flag is set by its event even in the cycle of a clear. A ring reset clears every flag in each of its cycles.
  logic [6:0] errors;
  logic [6:0] errors_clear;

  assign errors_clear = (write & (address == ADDR_ERRORS)) ? wdata[6:0] : 7'h00;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~errors_clear) | error_events;
    end
  end

  // DECODE
  logic scalar_writable;
  logic read_only;

  always_comb begin
    scalar_writable = 1'b0;
    read_only = 1'b0;
    case (address)
      ADDR_ID, ADDR_STATUS, ADDR_CONFIG: read_only = 1'b1;
      ADDR_LATTICE_READ_DATA, ADDR_LATTICE_READ_DATA + 16'd1: read_only = 1'b1;
      ADDR_LATTICE_READ_DATA + 16'd2, ADDR_LATTICE_READ_DATA + 16'd3: read_only = 1'b1;
      ADDR_ERRORS, ADDR_CONTROL: scalar_writable = 1'b1;
      ADDR_NORM_BLACK, ADDR_NORM_BLACK + 16'd1, ADDR_NORM_BLACK + 16'd2: scalar_writable = 1'b1;
      ADDR_NORM_GAIN, ADDR_NORM_GAIN + 16'd1, ADDR_NORM_GAIN + 16'd2: scalar_writable = 1'b1;
      ADDR_LIFT, ADDR_LIFT + 16'd1, ADDR_LIFT + 16'd2: scalar_writable = 1'b1;
      ADDR_GAIN, ADDR_GAIN + 16'd1, ADDR_GAIN + 16'd2: scalar_writable = 1'b1;
      ADDR_SEC_LIFT, ADDR_SEC_LIFT + 16'd1, ADDR_SEC_LIFT + 16'd2: scalar_writable = 1'b1;
      ADDR_SEC_GAIN, ADDR_SEC_GAIN + 16'd1, ADDR_SEC_GAIN + 16'd2: scalar_writable = 1'b1;
      ADDR_CLIP_LO, ADDR_CLIP_HI: scalar_writable = 1'b1;
      default: begin
        scalar_writable = (address >= ADDR_MATRIX) & (address <= ADDR_MATRIX + 16'd8);
        scalar_writable = scalar_writable | ((address >= ADDR_LUMA_LO) & (address <= ADDR_WINDOW_ENABLE));
      end
    endcase
  end

  assign writable = scalar_writable | table_hit;
  assign exists = writable | read_only;

  // READ MUX
  segment_t entry;

  assign entry = tables[(table_curve < 3'(CURVES)) ? table_curve : 3'd0][table_segment[SEG_IDX_W-1:0]];

  always_comb begin
    rdata = 32'd0;
    case (address)
      ADDR_ID: rdata = ID_VALUE;
      ADDR_STATUS: rdata = {26'd0, status};
      ADDR_ERRORS: rdata = {25'd0, errors};
      ADDR_CONFIG: rdata = {16'd0, 8'(LATENCY), 8'(SEGMENTS)};
      ADDR_CONTROL: rdata = {24'd0, control};
      ADDR_NORM_BLACK: rdata = {20'd0, norm.black[2]};
      ADDR_NORM_BLACK + 16'd1: rdata = {20'd0, norm.black[1]};
      ADDR_NORM_BLACK + 16'd2: rdata = {20'd0, norm.black[0]};
      ADDR_NORM_GAIN: rdata = {19'd0, norm.gain[2]};
      ADDR_NORM_GAIN + 16'd1: rdata = {19'd0, norm.gain[1]};
      ADDR_NORM_GAIN + 16'd2: rdata = {19'd0, norm.gain[0]};
      ADDR_LIFT: rdata = 32'(signed'(lift_gain.lift[2]));
      ADDR_LIFT + 16'd1: rdata = 32'(signed'(lift_gain.lift[1]));
      ADDR_LIFT + 16'd2: rdata = 32'(signed'(lift_gain.lift[0]));
      ADDR_GAIN: rdata = {18'd0, lift_gain.gain[2]};
      ADDR_GAIN + 16'd1: rdata = {18'd0, lift_gain.gain[1]};
      ADDR_GAIN + 16'd2: rdata = {18'd0, lift_gain.gain[0]};
      ADDR_LUMA_LO: rdata = 32'(key.luma_lo);
      ADDR_LUMA_HI: rdata = 32'(key.luma_hi);
      ADDR_LUMA_SOFT: rdata = {20'd0, key.luma_soft};
      ADDR_SAT_LO: rdata = {17'd0, key.sat_lo};
      ADDR_SAT_HI: rdata = {17'd0, key.sat_hi};
      ADDR_SAT_SOFT: rdata = {20'd0, key.sat_soft};
      ADDR_HUE_COS: rdata = 32'(key.hue_cos);
      ADDR_HUE_SIN: rdata = 32'(key.hue_sin);
      ADDR_HUE_WIDTH: rdata = {19'd0, key.hue_width};
      ADDR_HUE_SOFT: rdata = {20'd0, key.hue_soft};
      ADDR_WINDOW_ENABLE: rdata = {29'd0, key.window_enable};
      ADDR_SEC_LIFT: rdata = 32'(signed'(key.sec_lift[2]));
      ADDR_SEC_LIFT + 16'd1: rdata = 32'(signed'(key.sec_lift[1]));
      ADDR_SEC_LIFT + 16'd2: rdata = 32'(signed'(key.sec_lift[0]));
      ADDR_SEC_GAIN: rdata = {18'd0, key.sec_gain[2]};
      ADDR_SEC_GAIN + 16'd1: rdata = {18'd0, key.sec_gain[1]};
      ADDR_SEC_GAIN + 16'd2: rdata = {18'd0, key.sec_gain[0]};
      ADDR_CLIP_LO: rdata = {20'd0, clip.lo};
      ADDR_CLIP_HI: rdata = {20'd0, clip.hi};
      ADDR_LATTICE_READ_DATA: rdata = lattice_read_data[31:0];
      ADDR_LATTICE_READ_DATA + 16'd1: rdata = lattice_read_data[63:32];
      ADDR_LATTICE_READ_DATA + 16'd2: rdata = lattice_read_data[95:64];
      ADDR_LATTICE_READ_DATA + 16'd3: rdata = {11'd0, lattice_read_data[116:96]};
      ADDR_MATRIX: rdata = 32'(signed'(matrix.coef[2][2]));
      ADDR_MATRIX + 16'd1: rdata = 32'(signed'(matrix.coef[2][1]));
      ADDR_MATRIX + 16'd2: rdata = 32'(signed'(matrix.coef[2][0]));
      ADDR_MATRIX + 16'd3: rdata = 32'(signed'(matrix.coef[1][2]));
      ADDR_MATRIX + 16'd4: rdata = 32'(signed'(matrix.coef[1][1]));
      ADDR_MATRIX + 16'd5: rdata = 32'(signed'(matrix.coef[1][0]));
      ADDR_MATRIX + 16'd6: rdata = 32'(signed'(matrix.coef[0][2]));
      ADDR_MATRIX + 16'd7: rdata = 32'(signed'(matrix.coef[0][1]));
      ADDR_MATRIX + 16'd8: rdata = 32'(signed'(matrix.coef[0][0]));
      default: begin
        if (table_hit) begin
          case (table_field)
            2'd0: rdata = {14'd0, entry.shift, entry.start};
            2'd1: rdata = 32'(entry.base);
            2'd2: rdata = 32'(entry.slope);
            default: rdata = 32'(entry.curve);
          endcase
        end
      end
    endcase
  end

endmodule
