// HDR input color corrector: two pixel lanes, the register ring and the parameter commit.
module color_corrector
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

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic ring_rst;

  reset_sync u_rst_core (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst(rst)
  );

  reset_sync u_rst_ring (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst(ring_rst)
  );

  // CORE STATUS INTO THE RING DOMAIN
  // A core reset can be shorter than a ring_clk cycle. It raises a request that the ring acknowledges once it has
  // seen core_ready low, and core_ready rises only when that four-phase handshake has completed, so that STATUS shows
  // every core reset and the ring refuses commits and lattice accesses meanwhile.
  logic core_ready;
  logic ready_request;
  logic ready_acknowledge;          // ring_clk
  logic ready_acknowledge_sync;
  logic lattice_enabled;
  logic core_reset_sync;
  logic core_ready_sync;
  logic ready_request_sync;
  logic lattice_enabled_sync;

  synchronizer #(.WIDTH(1)) u_ready_sync (
    .clk(clk),
    .async_in(ready_acknowledge),
    .sync_out(ready_acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_request <= 1'b1;
      core_ready <= 1'b0;
    end else begin
      ready_request <= ready_request & ~ready_acknowledge_sync;
      core_ready <= ~ready_request & ~ready_acknowledge_sync;
    end
  end

  synchronizer #(.WIDTH(4)) u_status_sync (
    .clk(ring_clk),
    .async_in({rst, core_ready, ready_request, lattice_enabled}),
    .sync_out({core_reset_sync, core_ready_sync, ready_request_sync, lattice_enabled_sync})
  );

  always_ff @(posedge ring_clk) begin
    ready_acknowledge <= ready_request_sync & (ready_acknowledge | ~core_ready_sync);
  end

  // RING NODE
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_exists;
  logic        reg_writable;
  logic        shadow_frozen;
  logic        lattice_payload;
  logic [1:0]  lattice_index;
  logic        lattice_start;
  logic        lattice_read;
  logic [15:0] lattice_address;
  logic        lattice_allowed;
  logic        commit_start;
  logic        commit_at_once;
  logic        commit_frame_allowed;
  logic        commit_once_allowed;
  logic [6:0]  error_events;

  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .in_valid(ring_in_valid),
    .in_sop(ring_in_sop),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_sop(ring_out_sop),
    .out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_exists(reg_exists),
    .reg_writable(reg_writable),
    .shadow_frozen(shadow_frozen),
    .lattice_payload(lattice_payload),
    .lattice_index(lattice_index),
    .lattice_start(lattice_start),
    .lattice_read(lattice_read),
    .lattice_address(lattice_address),
    .lattice_allowed(lattice_allowed),
    .commit_start(commit_start),
    .commit_at_once(commit_at_once),
    .commit_frame_allowed(commit_frame_allowed),
    .commit_once_allowed(commit_once_allowed),
    .write_refused_event(error_events[0]),
    .lattice_refused_event(error_events[1]),
    .commit_refused_event(error_events[6]),
    .bad_address_event(error_events[4]),
    .bad_packet_event(error_events[5])
  );

  // SHADOW REGISTERS
  logic                      commit_pending;
  logic                      defaults_pending;
  logic                      shadow_defaults;
  logic                      lattice_busy;
  logic                      lattice_read_valid;
  logic [LATTICE_WORD_W-1:0] lattice_read_data;
  control_t                  shadow_control;
  norm_params_t              shadow_norm;
  lift_gain_params_t         shadow_lift_gain;
  matrix_params_t            shadow_matrix;
  key_params_t               shadow_key;
  clip_params_t              shadow_clip;
  curve_rgb_t                shadow_linearizer;
  curve_rgb_t                shadow_gamma;

  shadow_registers u_shadow (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .write(reg_write),
    .address(reg_address),
    .wdata(reg_wdata),
    .rdata(reg_rdata),
    .exists(reg_exists),
    .writable(reg_writable),
    .defaults(shadow_defaults),
    .status({defaults_pending, lattice_busy, lattice_read_valid, lattice_enabled_sync, core_ready_sync,
             commit_pending}),
    .error_events(error_events),
    .lattice_read_data(lattice_read_data),
    .control(shadow_control),
    .norm(shadow_norm),
    .lift_gain(shadow_lift_gain),
    .matrix(shadow_matrix),
    .key(shadow_key),
    .clip(shadow_clip),
    .linearizer(shadow_linearizer),
    .gamma(shadow_gamma)
  );

  // COMMIT HANDSHAKE
  logic commit_request;
  logic commit_request_at_once;
  logic commit_promote;
  logic commit_cancel;
  logic commit_acknowledge;
  logic commit_result_aborted;
  logic commit_armed;
  logic load_now;
  logic token_last;

  commit_ring u_commit_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .core_ready(core_ready_sync),
    .core_reset(core_reset_sync),
    .start(commit_start),
    .start_at_once(commit_at_once),
    .lattice_busy(lattice_busy),
    .frame_allowed(commit_frame_allowed),
    .once_allowed(commit_once_allowed),
    .pending(commit_pending),
    .defaults_pending(defaults_pending),
    .frozen(shadow_frozen),
    .shadow_defaults(shadow_defaults),
    .aborted_event(error_events[3]),
    .request(commit_request),
    .request_at_once(commit_request_at_once),
    .promote(commit_promote),
    .cancel(commit_cancel),
    .acknowledge(commit_acknowledge),
    .result_aborted(commit_result_aborted)
  );

  commit_core u_commit_core (
    .clk(clk),
    .rst(rst),
    .request(commit_request),
    .request_at_once(commit_request_at_once),
    .promote(commit_promote),
    .cancel(commit_cancel),
    .acknowledge(commit_acknowledge),
    .result_aborted(commit_result_aborted),
    .frame_start(vid_in_tvalid & vid_in_tuser),
    .token_last(token_last),
    .armed(commit_armed),
    .load_now(load_now)
  );

  // LATTICE LOADER
  logic                           loader_request;
  logic                           loader_read;
  logic                           loader_lane;
  logic [2:0]                     loader_class;
  logic [7:0]                     loader_word;
  logic [LATTICE_WORD_W-1:0]      loader_wdata;
  logic                           loader_acknowledge;
  logic                           loader_dropped;
  logic [LATTICE_WORD_W-1:0]      loader_rdata;
  logic                           lattice_enable_load;
  logic [1:0]                     lat_write;
  logic [1:0]                     lat_read;
  logic [2:0]                     lat_class;
  logic [7:0]                     lat_word;
  logic [LATTICE_WORD_W-1:0]      lat_wdata;
  logic [1:0]                     lat_done;
  logic [1:0]                     lat_dropped;
  logic [1:0]                     lat_rdata_load;
  logic [1:0][LATTICE_WORD_W-1:0] lat_rdata;

  loader_ring u_loader_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .core_ready(core_ready_sync),
    .core_reset(core_reset_sync),
    .lattice_enabled(lattice_enabled_sync),
    .commit_pending(commit_pending),
    .payload(lattice_payload),
    .payload_index(lattice_index),
    .payload_data(ring_in_data),
    .start(lattice_start),
    .start_read(lattice_read),
    .start_address(lattice_address),
    .allowed(lattice_allowed),
    .busy(lattice_busy),
    .read_valid(lattice_read_valid),
    .read_data(lattice_read_data),
    .dropped_event(error_events[2]),
    .request(loader_request),
    .access_read(loader_read),
    .access_lane(loader_lane),
    .access_class(loader_class),
    .access_word(loader_word),
    .access_wdata(loader_wdata),
    .acknowledge(loader_acknowledge),
    .result_dropped(loader_dropped),
    .result_rdata(loader_rdata)
  );

  loader_core u_loader_core (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .request(loader_request),
    .access_read(loader_read),
    .access_lane(loader_lane),
    .access_class(loader_class),
    .access_word(loader_word),
    .access_wdata(loader_wdata),
    .acknowledge(loader_acknowledge),
    .result_dropped(loader_dropped),
    .result_rdata(loader_rdata),
    .enable_load(lattice_enable_load),
    .shadow_enable(shadow_control.lattice_enable),
    .lattice_enabled(lattice_enabled),
    .lat_write(lat_write),
    .lat_read(lat_read),
    .lat_class(lat_class),
    .lat_word(lat_word),
    .lat_wdata(lat_wdata),
    .lat_done(lat_done),
    .lat_dropped(lat_dropped),
    .lat_rdata_load(lat_rdata_load),
    .lat_rdata(lat_rdata)
  );

  // ACTIVE SEGMENT TABLES
  logic       linearizer_load_starts;
  logic       linearizer_load_fields;
  logic       gamma_load_starts;
  logic       gamma_load_fields;
  curve_rgb_t linearizer;
  curve_rgb_t gamma;

  curve_tables u_tables (
    .clk(clk),
    .scan_en(scan_en),
    .linearizer_load_starts(linearizer_load_starts),
    .linearizer_load_fields(linearizer_load_fields),
    .gamma_load_starts(gamma_load_starts),
    .gamma_load_fields(gamma_load_fields),
    .shadow_linearizer(shadow_linearizer),
    .shadow_gamma(shadow_gamma),
    .linearizer(linearizer),
    .gamma(gamma)
  );

  // PIXEL LANES
  // Lane 1's table strobes, token and enable strobe equal lane 0's and are left open.
  logic [1:0] lane_sof;
  logic [1:0] lane_eol;
  logic [1:0] lane_valid;

  pixel_lane u_lane0 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .commit_armed(commit_armed),
    .valid_in(vid_in_tvalid),
    .sof_in(vid_in_tuser),
    .eol_in(vid_in_tlast),
    .pixel_in(vid_in_tdata[35:0]),
    .shadow_control(shadow_control),
    .shadow_norm(shadow_norm),
    .shadow_lift_gain(shadow_lift_gain),
    .shadow_matrix(shadow_matrix),
    .shadow_key(shadow_key),
    .shadow_clip(shadow_clip),
    .linearizer(linearizer),
    .gamma(gamma),
    .valid_out(lane_valid[0]),
    .sof_out(lane_sof[0]),
    .eol_out(lane_eol[0]),
    .pixel_out(vid_out_tdata[35:0]),
    .token_out(token_last),
    .linearizer_load_starts(linearizer_load_starts),
    .linearizer_load_fields(linearizer_load_fields),
    .gamma_load_starts(gamma_load_starts),
    .gamma_load_fields(gamma_load_fields),
    .lattice_enable_load(lattice_enable_load),
    .lat_write(lat_write[0]),
    .lat_read(lat_read[0]),
    .lat_class(lat_class),
    .lat_word(lat_word),
    .lat_wdata(lat_wdata),
    .lat_done(lat_done[0]),
    .lat_dropped(lat_dropped[0]),
    .lat_rdata_load(lat_rdata_load[0]),
    .lat_rdata(lat_rdata[0])
  );

  pixel_lane u_lane1 (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .load_now(load_now),
    .commit_armed(commit_armed),
    .valid_in(vid_in_tvalid),
    .sof_in(vid_in_tuser),
    .eol_in(vid_in_tlast),
    .pixel_in(vid_in_tdata[71:36]),
    .shadow_control(shadow_control),
    .shadow_norm(shadow_norm),
    .shadow_lift_gain(shadow_lift_gain),
    .shadow_matrix(shadow_matrix),
    .shadow_key(shadow_key),
    .shadow_clip(shadow_clip),
    .linearizer(linearizer),
    .gamma(gamma),
    .valid_out(lane_valid[1]),
    .sof_out(lane_sof[1]),
    .eol_out(lane_eol[1]),
    .pixel_out(vid_out_tdata[71:36]),
    .token_out(),
    .linearizer_load_starts(),
    .linearizer_load_fields(),
    .gamma_load_starts(),
    .gamma_load_fields(),
    .lattice_enable_load(),
    .lat_write(lat_write[1]),
    .lat_read(lat_read[1]),
    .lat_class(lat_class),
    .lat_word(lat_word),
    .lat_wdata(lat_wdata),
    .lat_done(lat_done[1]),
    .lat_dropped(lat_dropped[1]),
    .lat_rdata_load(lat_rdata_load[1]),
    .lat_rdata(lat_rdata[1])
  );

  // VIDEO OUT
  assign vid_out_tvalid = lane_valid[0];
  assign vid_out_tuser = lane_sof[0];
  assign vid_out_tlast = lane_eol[0];

endmodule
