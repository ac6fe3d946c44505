// The 16-segment derivative of the color corrector: the same RTL with 16 segments per gamma and
// linearizer curve. Its design file and synthesis setting define CC_SEGMENTS as 16; the ports are
// the base's.
module color_corrector_seg16
  import cc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_in_tvalid,
  input  logic        vid_in_tuser,
  input  logic        vid_in_tlast,
  input  logic [71:0] vid_in_tdata,
  output logic        vid_out_tvalid,
  output logic        vid_out_tuser,
  output logic        vid_out_tlast,
  output logic [71:0] vid_out_tdata,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Elaboration stops here unless CC_SEGMENTS is 16: the missing module names the cause.
  if (SEGMENTS != 16) begin : g_segments_not_16
    cc_segments_must_be_16 u_stop ();
  end

  color_corrector u_core (.*);

endmodule
