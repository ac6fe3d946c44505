// The level under test: color_corrector unless the script defines CC_TOP as the derivative's name.
`ifndef CC_TOP
`define CC_TOP color_corrector
`endif
`timescale 1ns/1ps

// Four-state reset test: no control output is unknown once a reset has acted, from an unknown start.
module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4705;         // 0.941 ns
  localparam real RING_HALF_NS = 5.0;           // 10 ns
  localparam int MAX_REPORTED = 20;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        vid_in_tvalid = 1'b0;
  logic        vid_in_tuser = 1'b0;
  logic        vid_in_tlast = 1'b0;
  logic [71:0] vid_in_tdata = '0;
  logic        vid_out_tvalid;
  logic        vid_out_tuser;
  logic        vid_out_tlast;
  logic [71:0] vid_out_tdata;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sop = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  `CC_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .vid_in_tvalid(vid_in_tvalid),
    .vid_in_tuser(vid_in_tuser),
    .vid_in_tlast(vid_in_tlast),
    .vid_in_tdata(vid_in_tdata),
    .vid_out_tvalid(vid_out_tvalid),
    .vid_out_tuser(vid_out_tuser),
    .vid_out_tlast(vid_out_tlast),
    .vid_out_tdata(vid_out_tdata),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS * 1ns) clk = ~clk;
  always #(RING_HALF_NS * 1ns) ring_clk = ~ring_clk;

  // ERRORS
  int errors = 0;
  string phase = "power-up";

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR at %0.3f ns (%s): %s", $realtime, phase, message);
  endfunction

  // CHECKS
  // A domain is judged from the third edge of its clock with its reset low, when the synchronized
  // reset has acted, to the end of the run. ring_out_data is zero while ring_out_valid is low.
  bit core_judged = 1'b0;
  bit ring_judged = 1'b0;
  int core_low_edges = 0;
  int ring_low_edges = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int output_beats = 0;
  int output_words = 0;
  int responses = 0;

  always @(posedge clk) begin
    core_low_edges = rst_n ? 0 : core_low_edges + 1;
    if (core_low_edges == 3) core_judged = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    if (ring_low_edges == 3) ring_judged = 1'b1;
  end

  always @(negedge clk) begin
    if (core_judged) begin
      core_samples++;
      if (vid_out_tvalid === 1'b1) output_beats++;
      if ($isunknown({vid_out_tvalid, vid_out_tuser, vid_out_tlast})) begin
        fail($sformatf("vid_out_tvalid %b, tuser %b, tlast %b", vid_out_tvalid, vid_out_tuser, vid_out_tlast));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      ring_samples++;
      if (ring_out_valid === 1'b1) output_words++;
      if (ring_out_valid === 1'b1 && ring_out_sop === 1'b1 && ring_out_data[31] === 1'b1) responses++;
      if ($isunknown({ring_out_valid, ring_out_sop})) begin
        fail($sformatf("ring_out_valid %b, sop %b", ring_out_valid, ring_out_sop));
      end else if (!ring_out_valid && ring_out_data !== 32'd0) begin
        fail($sformatf("ring_out_data %h while ring_out_valid is low", ring_out_data));
      end
    end
  end

  // VIDEO TRAFFIC
  // Beats on three cycles in four, a start of frame every 64 beats and an end of line every 16.
  bit video_on = 1'b0;
  int beats = 0;

  always @(negedge clk) begin
    if (video_on && $urandom_range(3) != 0) begin
      vid_in_tvalid <= 1'b1;
      vid_in_tuser <= beats % 64 == 0;
      vid_in_tlast <= beats % 16 == 15;
      vid_in_tdata <= {$urandom, $urandom, $urandom};
      beats++;
    end else begin
      vid_in_tvalid <= 1'b0;
      vid_in_tuser <= 1'b0;
      vid_in_tlast <= 1'b0;
    end
  end

  // RING TRAFFIC
  // Packets that touch every handshake: register writes and reads, both commits, lattice writes
  // and reads, packets for other correctors, a passing response, a reserved OP and a packet cut short.
  typedef struct {
    bit          sop;
    logic [31:0] data;
  } ring_word_t;

  ring_word_t words[$];
  logic [31:0] none[$];

  function automatic logic [31:0] header(bit response, int op, int hop, int length, int address);
    return {response, 3'(op), 4'(hop), 8'(length), 16'(address)};
  endfunction

  function automatic void packet(bit response, int op, int hop, int address, logic [31:0] payload[$]);
    words.push_back('{1'b1, header(response, op, hop, payload.size(), address)});
    foreach (payload[index]) words.push_back('{1'b0, payload[index]});
    words.push_back('{1'b0, 32'd0});
  endfunction

  initial begin
    packet(0, 0, 0, 16'h0010, '{32'h3F});                         // CONTROL, lattice off
    packet(0, 1, 0, 16'h0000, '{0, 0, 0});                        // ID, STATUS, ERRORS
    packet(0, 0, 0, 16'h0030, '{32'h10, 32'hFFF0, 32'h7FFF});     // LIFT
    packet(0, 4, 0, 16'h0000, none);                              // commit at frame
    packet(0, 1, 0, 16'h0001, '{0});
    packet(0, 5, 0, 16'h0000, none);                              // commit at once
    packet(0, 2, 0, 16'h0103, '{32'h1, 32'h2, 32'h3, 32'h4});     // lattice write, class 1 word 3
    packet(0, 3, 0, 16'h1103, none);                              // lattice read, lane 1
    packet(0, 1, 0, 16'h0080, '{0, 0, 0, 0});                     // LATTICE_READ_DATA
    packet(0, 1, 2, 16'h0000, '{0});                              // for a later corrector
    packet(1, 1, 0, 16'h0000, '{32'h4343_0001});                  // a response passing
    packet(0, 6, 0, 16'h0000, none);                              // reserved OP
    words.push_back('{1'b1, header(0, 0, 0, 2, 16'h0050)});       // cut short by the next header
    words.push_back('{1'b0, 32'h5});
    packet(0, 0, 0, 16'h0002, '{32'h7F});                         // clear ERRORS
    packet(0, 5, 0, 16'h0000, none);
  end

  bit ring_on = 1'b0;

  initial begin
    int index;
    index = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_on && $urandom_range(3) != 0) begin
        ring_in_valid <= 1'b1;
        ring_in_sop <= words[index].sop;
        ring_in_data <= words[index].data;
        index = (index + 1) % words.size();
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_sop <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

  // RESETS
  // Each reset is asserted and released away from the clock edges, as an asynchronous input is.
  task automatic core_reset(int cycles);
    #(0.37ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.21ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    #(3.1ns);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(2.3ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic traffic(int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
  endtask

  string start;

  initial begin
    if (!$value$plusargs("start=%s", start)) start = "both";

    case (start)
      // Power-up as specified, then each reset alone and both together, in mid-traffic.
      "both": begin
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        traffic(10);
        fork
          core_reset(0);
          ring_reset(0);
        join
        video_on = 1'b1;
        ring_on = 1'b1;
        traffic(60);
        phase = "core reset alone";
        core_reset(6);
        traffic(40);
        phase = "ring reset alone";
        ring_reset(3);
        traffic(40);
        phase = "core reset while a commit is sent";
        core_reset(2);
        traffic(7);
        phase = "ring reset again";
        ring_reset(2);
        traffic(40);
        phase = "both resets";
        fork
          core_reset(20);
          ring_reset(9);
        join
        traffic(60);
      end
      // One domain reset from an unknown start, the other never reset and only the first judged.
      "core": begin
        phase = "core reset alone from power-up";
        video_on = 1'b1;
        core_reset(20);
        traffic(40);
        core_reset(4);
        traffic(40);
      end
      "ring": begin
        phase = "ring reset alone from power-up";
        ring_on = 1'b1;
        ring_reset(4);
        traffic(60);
        ring_reset(2);
        traffic(60);
      end
      default: begin
        $display("RESET X FAIL: unknown start %s", start);
        $fatal(1);
      end
    endcase

    // A run in which nothing left the block would judge little.
    if (start != "ring" && output_beats == 0) fail("no beat left the block");
    if (start != "core" && responses == 0) fail("no response left the block");
    if (errors == 0) begin
      $display("RESET X PASS: start %s, %0d clk and %0d ring_clk samples, %0d beats and %0d ring words out, %0d responses",
        start, core_samples, ring_samples, output_beats, output_words, responses);
    end else begin
      $display("RESET X FAIL: start %s, %0d unknown samples of %0d", start, errors, core_samples + ring_samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
