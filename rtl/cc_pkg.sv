// Shared widths, parameter records and register addresses of the color corrector.
package cc_pkg;

  // SIZES
  localparam int CODE_W = 12;                    // video component code
  localparam int PIX_W = 16;                     // signed pixel value, 1.0 = 16384
  // Segments per curve: 8 in color_corrector, 16 in the derivative color_corrector_seg16, whose
  // design file and synthesis setting define CC_SEGMENTS as 16.
`ifndef CC_SEGMENTS
`define CC_SEGMENTS 8
`endif
  localparam int SEGMENTS = `CC_SEGMENTS;
  localparam int SEG_IDX_W = $clog2(SEGMENTS);
  localparam int CURVES = 6;                     // linearizer R, G, B, gamma R, G, B
  localparam int NODE_W = 13;                    // lattice node component, 1.0 = 4096
  localparam int NODE_BITS = 3 * NODE_W;
  localparam int LATTICE_WORD_W = 3 * NODE_BITS; // three nodes a macro word
  localparam int RAM_WORD_W = 128;
  localparam int RAM_ADDR_W = 8;
  localparam int BANKS = 8;                      // parity classes
  localparam int LATENCY = 39;                   // vid_in to vid_out, in clk cycles

  // PIXEL AND COMPONENT TYPES
  typedef logic [CODE_W-1:0] code_t;
  typedef logic signed [PIX_W-1:0] pix_t;
  typedef code_t [2:0] code_rgb_t;               // index 2 = R, 1 = G, 0 = B
  typedef pix_t [2:0] pix_rgb_t;

  // SEGMENT CURVES
  typedef struct packed {
    logic signed [15:0] start;
    logic [1:0] shift;
    logic signed [15:0] base;
    logic signed [15:0] slope;
    logic signed [15:0] curve;
  } segment_t;

  typedef segment_t [SEGMENTS-1:0] curve_t;
  typedef curve_t [2:0] curve_rgb_t;             // index 2 = R, 1 = G, 0 = B

  // UNIT PARAMETERS
  typedef struct packed {
    logic clip_range_bypass;
    logic lattice_enable;
    logic key_bypass;
    logic gamma_bypass;
    logic matrix_bypass;
    logic lift_gain_bypass;
    logic linearizer_bypass;
    logic norm_bypass;
  } control_t;

  localparam control_t CONTROL_RESET = 8'hBF;

  typedef struct packed {
    logic [2:0][11:0] black;
    logic [2:0][12:0] gain;
  } norm_params_t;

  typedef struct packed {
    logic [2:0][15:0] lift;                      // signed
    logic [2:0][13:0] gain;
  } lift_gain_params_t;

  typedef struct packed {
    logic [2:0][2:0][13:0] coef;                 // [output][input], signed, 1.0 = 4096
  } matrix_params_t;

  typedef struct packed {
    logic signed [15:0] luma_lo;
    logic signed [15:0] luma_hi;
    logic [11:0] luma_soft;
    logic [14:0] sat_lo;
    logic [14:0] sat_hi;
    logic [11:0] sat_soft;
    logic signed [12:0] hue_cos;
    logic signed [12:0] hue_sin;
    logic [12:0] hue_width;
    logic [11:0] hue_soft;
    logic [2:0] window_enable;                   // 2 = hue, 1 = saturation, 0 = luma
    logic [2:0][15:0] sec_lift;                  // signed
    logic [2:0][13:0] sec_gain;
  } key_params_t;

  typedef struct packed {
    logic [11:0] lo;
    logic [11:0] hi;
  } clip_params_t;

  // RING PACKETS
  localparam logic [2:0] OP_REG_WRITE = 3'd0;
  localparam logic [2:0] OP_REG_READ = 3'd1;
  localparam logic [2:0] OP_LATTICE_WRITE = 3'd2;
  localparam logic [2:0] OP_LATTICE_READ = 3'd3;
  localparam logic [2:0] OP_COMMIT_AT_FRAME = 3'd4;
  localparam logic [2:0] OP_COMMIT_AT_ONCE = 3'd5;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ERRORS = 16'h0002;
  localparam logic [15:0] ADDR_CONFIG = 16'h0003;
  localparam logic [15:0] ADDR_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_NORM_BLACK = 16'h0020;    // R, G, B at +0, +1, +2
  localparam logic [15:0] ADDR_NORM_GAIN = 16'h0024;
  localparam logic [15:0] ADDR_LIFT = 16'h0030;
  localparam logic [15:0] ADDR_GAIN = 16'h0034;
  localparam logic [15:0] ADDR_MATRIX = 16'h0040;        // row-major, 9 words
  localparam logic [15:0] ADDR_LUMA_LO = 16'h0050;
  localparam logic [15:0] ADDR_LUMA_HI = 16'h0051;
  localparam logic [15:0] ADDR_LUMA_SOFT = 16'h0052;
  localparam logic [15:0] ADDR_SAT_LO = 16'h0053;
  localparam logic [15:0] ADDR_SAT_HI = 16'h0054;
  localparam logic [15:0] ADDR_SAT_SOFT = 16'h0055;
  localparam logic [15:0] ADDR_HUE_COS = 16'h0056;
  localparam logic [15:0] ADDR_HUE_SIN = 16'h0057;
  localparam logic [15:0] ADDR_HUE_WIDTH = 16'h0058;
  localparam logic [15:0] ADDR_HUE_SOFT = 16'h0059;
  localparam logic [15:0] ADDR_WINDOW_ENABLE = 16'h005A;
  localparam logic [15:0] ADDR_SEC_LIFT = 16'h0060;
  localparam logic [15:0] ADDR_SEC_GAIN = 16'h0064;
  localparam logic [15:0] ADDR_CLIP_LO = 16'h0070;
  localparam logic [15:0] ADDR_CLIP_HI = 16'h0071;
  localparam logic [15:0] ADDR_LATTICE_READ_DATA = 16'h0080; // 4 words
  localparam logic [15:0] ADDR_CURVES = 16'h1000;        // + curve * 0x80 + segment * 4 + field

  // ID: [31:16] 0x4343, [15:8] the variant (0x00 at 8 segments, 0x10 at 16), [7:0] the revision
  localparam logic [31:0] ID_VALUE = (SEGMENTS == 16) ? 32'h4343_1003 : 32'h4343_0003;

endpackage
