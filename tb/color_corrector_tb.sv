`timescale 1ns/1ps

// LEVEL
// The define CC_SEGMENTS picks the design under test and its programs: color_corrector with 8 segments a curve, or
// color_corrector_seg16 with 16. A macro names the module, because a generate block would move the instance off dut.
`ifndef CC_SEGMENTS
`define CC_SEGMENTS 8
`endif
`define TB_LEVEL_TOP_8 color_corrector
`define TB_LEVEL_TOP_16 color_corrector_seg16
`define TB_LEVEL_TOP(segments) `TB_LEVEL_TOP_``segments

module color_corrector_tb;

  localparam int SEGMENTS = `CC_SEGMENTS;
  localparam string CASES = (SEGMENTS == 16) ? "tests/cases/seg16/" : "tests/cases/";

  // PROGRAM FORMAT
  localparam int VIDEO_WORDS = 32768;
  localparam int RING_WORDS = 16384;
  localparam int LATENCY = 39;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_MARK = 4'd3;
  localparam logic [3:0] OP_WAIT = 4'd4;
  localparam logic [3:0] OP_CHECK = 4'd5;
  localparam logic [3:0] OP_END = 4'd6;
  localparam logic [3:0] OP_POLL = 4'd7;
  localparam logic [3:0] OP_DELAY = 4'd8;
  localparam logic [3:0] OP_RULE = 4'd9;
  localparam logic [3:0] OP_HEADER = 4'd15;
  localparam logic [31:0] MAGIC = 32'h1CC0_CA5E;
  localparam int MAX_REPORTED = 20;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic vid_in_tvalid = 1'b0;
  logic vid_in_tuser = 1'b0;
  logic vid_in_tlast = 1'b0;
  logic [71:0] vid_in_tdata = '0;
  logic vid_out_tvalid;
  logic vid_out_tuser;
  logic vid_out_tlast;
  logic [71:0] vid_out_tdata;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `TB_LEVEL_TOP(`CC_SEGMENTS) dut (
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == MAX_REPORTED) $display("ERROR further errors are counted, not shown");
  endfunction

  // CLOCKS
  real period_ns = 0.941;
  int clk_high_ps;
  int clk_low_ps;

  // The delays are set at run time from +period_ns, so lint cannot see that they are never zero.
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    // +core_period_ns overrides the sign-off period, so that a run can cross the ring handshakes at another clock
    // ratio. At the sign-off period a lattice access always returns three ring_clk cycles after its status word.
    void'($value$plusargs("core_period_ns=%f", period_ns));
    clk_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps) clk = 1'b1;
      #(clk_high_ps * 1ps) clk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  initial begin
    #3.1ns;
    forever begin
      #5ns ring_clk = 1'b1;
      #5ns ring_clk = 1'b0;
    end
  end

  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // PROGRAMS
  string test;
  logic [159:0] video_program [VIDEO_WORDS];
  logic [127:0] ring_program [RING_WORDS];
  int video_mark = 0;
  int ring_mark = 0;
  realtime ring_mark_time = 0;
  logic edges_judged = 1'b0;     // from the video program's header
  logic [31:0] junk = 32'h5EED_1234;

  function automatic logic [31:0] next_junk();
    junk = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
    return junk;
  endfunction

  // VIDEO EXPECTATIONS
  typedef struct packed {
    int taken;
    logic tuser;
    logic tlast;
    logic check;
    logic [71:0] data;
  } beat_t;

  beat_t expected_beats[$];
  int video_reset_cycle = 0;
  int beats_out = 0;
  logic [71:0] last_out_data = '0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  int latency_max = -1;
  int latency_min = 1 << 30;

  // The reset falls before edge A0 = cycle + 1 and acts at A0 + 2. A beat expected to leave from then on is flushed.
  // Unless the program asks for the edges to be judged, nothing is judged before A0 + 2.
  task automatic set_core_reset(input logic level);
    if (rst_n === 1'b1 && level === 1'b0) begin
      if (edges_judged) begin
        while (expected_beats.size() != 0 && expected_beats[$].taken + LATENCY - 1 >= cycle + 3)
          void'(expected_beats.pop_back());
      end else begin
        expected_beats.delete();
        video_reset_cycle = cycle;
      end
    end
    rst_n = level;
  endtask

  task automatic video_idle(input logic level);
    logic [31:0] low_junk;
    @(negedge clk);
    set_core_reset(level);
    vid_in_tvalid = 1'b0;
    vid_in_tuser = junk[3];
    vid_in_tlast = junk[7];
    low_junk = next_junk();
    vid_in_tdata = {next_junk(), next_junk(), low_junk[7:0]};
  endtask

  int video_pc = 0;

  task automatic video_driver();
    int pc = 1;
    logic [159:0] entry;
    forever begin
      entry = video_program[pc];
      video_pc = pc;
      case (entry[159:156])
        OP_BEAT: begin
          @(negedge clk);
          set_core_reset(entry[155]);
          vid_in_tvalid = 1'b1;
          vid_in_tuser = entry[154];
          vid_in_tlast = entry[153];
          vid_in_tdata = entry[143:72];
          if (entry[152]) expected_beats.push_back('{cycle + 1, entry[154], entry[153], entry[151], entry[71:0]});
        end
        OP_IDLE: repeat (entry[31:0]) video_idle(entry[155]);
        OP_MARK: video_mark = entry[31:0];
        OP_WAIT: while (ring_mark < int'(entry[31:0])) video_idle(rst_n);
        OP_DELAY: while ($realtime < ring_mark_time + entry[31:0] * 1ps) video_idle(entry[155]);
        OP_CHECK:
          if (ring_mark < int'(entry[31:0]))
            fail($sformatf("video program %0d: ring mark %0d not reached in time (at %0d)", pc, entry[31:0], ring_mark));
        OP_END: begin
          video_idle(rst_n);
          return;
        end
        default: begin
          fail($sformatf("video program word %0d is not a command: %h", pc, entry));
          return;
        end
      endcase
      pc++;
    end
  endtask

  function automatic bit sync_code(input logic [11:0] code);
    return code < 12'd16 || code > 12'd4079;
  endfunction

  // Outputs are judged half a cycle after they change, so the value seen after edge m is the one sampled at m + 1.
  always @(negedge clk) begin : video_checker
    beat_t beat;
    int latency;
    if (cycle > video_reset_cycle + 2) begin
      if (vid_out_tvalid === 1'b1) begin
        if (expected_beats.size() == 0) begin
          fail($sformatf("vid_out beat %h with no beat expected", vid_out_tdata));
        end else begin
          beat = expected_beats.pop_front();
          latency = cycle + 1 - beat.taken;
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency != LATENCY)
            fail($sformatf("vid_out beat after %0d cycles, expected %0d", latency, LATENCY));
          if (vid_out_tuser !== beat.tuser || vid_out_tlast !== beat.tlast)
            fail($sformatf("vid_out tuser/tlast %b%b, expected %b%b", vid_out_tuser, vid_out_tlast,
                           beat.tuser, beat.tlast));
          if (beat.check && vid_out_tdata !== beat.data)
            fail($sformatf("vid_out tdata %h, expected %h (beat taken at cycle %0d)", vid_out_tdata, beat.data,
                           beat.taken));
        end
        for (int component = 0; component < 6; component++)
          if ($isunknown(vid_out_tdata[component*12 +: 12]) || sync_code(vid_out_tdata[component*12 +: 12]))
            fail($sformatf("vid_out component %0d is %h, outside 16 to 4079", component,
                           vid_out_tdata[component*12 +: 12]));
        beats_out++;
        if (first_out_cycle < 0) first_out_cycle = cycle;
        last_out_cycle = cycle;
      end else begin
        if (vid_out_tvalid !== 1'b0) fail("vid_out_tvalid is unknown");
        // A changed value is reported once and then held to, so that each change counts as one error.
        if (beats_out != 0 && vid_out_tdata !== last_out_data) begin
          fail($sformatf("vid_out_tdata %h while tvalid is low, expected the last beat %h", vid_out_tdata,
                         last_out_data));
          last_out_data = vid_out_tdata;
        end
        if (vid_out_tuser !== 1'b0 || vid_out_tlast !== 1'b0)
          fail($sformatf("vid_out tuser/tlast %b%b while tvalid is low", vid_out_tuser, vid_out_tlast));
        if (expected_beats.size() != 0 && cycle + 1 - expected_beats[0].taken >= LATENCY) begin
          fail($sformatf("beat taken at cycle %0d did not leave", expected_beats[0].taken));
          void'(expected_beats.pop_front());
        end
      end
    end
    if (vid_out_tvalid === 1'b1) last_out_data = vid_out_tdata;
  end

  // RING
  int ring_reset_cycle = 0;
  logic ring_expect_valid = 1'b0;
  logic ring_expect_sop = 1'b0;
  logic [31:0] ring_expect_data = '0;
  logic [31:0] ring_expect_mask = '0;
  int ring_words_checked = 0;
  int ring_pc = 0;
  int ring_expect_pc = 0;
  logic ring_expect_record = 1'b0;
  logic [31:0] samples[$];

  // One ring_clk cycle: judge the output of the word driven in the previous cycle, then drive the next one.
  task automatic ring_step(input logic level, input logic valid, input logic sop, input logic [31:0] data,
                           input logic expect_valid, input logic expect_sop, input logic [31:0] expect_data,
                           input logic [31:0] expect_mask, input logic record, output logic [31:0] seen);
    @(negedge ring_clk);
    seen = ring_out_data;
    if (ring_expect_record) samples.push_back(ring_out_data);
    if (ring_cycle > ring_reset_cycle + 2) begin
      if (ring_out_valid !== ring_expect_valid || ring_out_sop !== ring_expect_sop ||
          ((ring_out_data ^ ring_expect_data) & ring_expect_mask) !== 32'h0)
        fail($sformatf("ring program %0d: ring_out valid %b sop %b data %h, expected valid %b sop %b data %h mask %h",
                       ring_expect_pc, ring_out_valid, ring_out_sop, ring_out_data, ring_expect_valid,
                       ring_expect_sop, ring_expect_data, ring_expect_mask));
      ring_words_checked++;
    end
    if (ring_rst_n === 1'b1 && level === 1'b0 && !edges_judged) ring_reset_cycle = ring_cycle;
    ring_rst_n = level;
    ring_in_valid = valid;
    ring_in_sop = valid & sop;
    ring_in_data = valid ? data : next_junk();
    ring_expect_pc = ring_pc;
    ring_expect_valid = expect_valid;
    ring_expect_sop = expect_sop;
    ring_expect_data = expect_valid ? expect_data : 32'h0;
    ring_expect_mask = expect_valid ? expect_mask : 32'hFFFF_FFFF;
    ring_expect_record = record;
  endtask

  task automatic ring_idle(input logic level);
    logic [31:0] seen;
    ring_step(level, 1'b0, 1'b0, 32'h0, 1'b0, 1'b0, 32'h0, 32'hFFFF_FFFF, 1'b0, seen);
  endtask

  // Read a register with one-word read packets until its masked value matches.
  task automatic ring_poll(input logic [127:0] entry);
    logic [31:0] header = entry[95:64];
    logic [31:0] seen;
    int tries = 0;
    forever begin
      ring_step(ring_rst_n, 1'b1, 1'b1, header, 1'b1, 1'b1, header | 32'h8000_0000, 32'hFFFF_FFFF, 1'b0, seen);
      ring_step(ring_rst_n, 1'b1, 1'b0, 32'h0, 1'b1, 1'b0, 32'h0, 32'h0, 1'b0, seen);
      ring_step(ring_rst_n, 1'b1, 1'b0, 32'h0, 1'b1, 1'b0, 32'h0, 32'hFFFF_FFFF, 1'b0, seen);
      ring_idle(ring_rst_n);
      tries++;
      if ((seen & entry[31:0]) === entry[63:32]) return;
      if (tries >= int'(entry[111:96])) begin
        fail($sformatf("register %h still reads %h after %0d reads, expected %h under mask %h", header[15:0],
                       seen, tries, entry[63:32], entry[31:0]));
        return;
      end
      ring_idle(ring_rst_n);
    end
  endtask

  // Of the recorded words, in the order taken, the first that matches the condition must have every required bit set.
  // A rule with a group size takes the words in groups instead: where the first word of a group matches the
  // condition, every other word of the group must have the required bits.
  task automatic ring_rule(input logic [127:0] entry);
    logic [31:0] condition_mask = entry[95:64];
    logic [31:0] condition = entry[63:32];
    logic [31:0] required = entry[31:0];
    int group = int'(entry[111:96]);
    int first = -1;
    int matched = 0;
    if (group != 0) begin
      if (samples.size() % group != 0)
        fail($sformatf("ring program %0d: %0d recorded words do not form groups of %0d", ring_pc, samples.size(),
                       group));
      for (int k = 0; k + group <= samples.size(); k += group)
        if ((samples[k] & condition_mask) === condition) begin
          matched++;
          for (int member = k + 1; member < k + group; member++)
            if ((samples[member] & required) !== required)
              fail($sformatf("ring program %0d: recorded word %0d reads %h, lacks bits %h, after word %0d read %h",
                             ring_pc, member + 1, samples[member], required, k + 1, samples[k]));
        end
      $display("ring program %0d: %0d of %0d groups match %h under %h", ring_pc, matched, samples.size() / group,
               condition, condition_mask);
      if (matched == 0 && entry[118])
        fail($sformatf("ring program %0d: no group of %0d words starts with %h under %h", ring_pc, group, condition,
                       condition_mask));
      samples.delete();
      return;
    end
    foreach (samples[k])
      if (first < 0 && (samples[k] & condition_mask) === condition) first = k;
    if (first >= 0 && (samples[first] & required) !== required)
      fail($sformatf("ring program %0d: recorded word %0d of %0d reads %h, first to match %h under %h, lacks bits %h",
                     ring_pc, first + 1, samples.size(), samples[first], condition, condition_mask, required));
    if (first < 0 && entry[118])
      fail($sformatf("ring program %0d: none of %0d recorded words matches %h under %h", ring_pc, samples.size(),
                     condition, condition_mask));
    samples.delete();
  endtask

  task automatic ring_driver();
    int pc = 1;
    logic [127:0] entry;
    logic [31:0] seen;
    forever begin
      entry = ring_program[pc];
      ring_pc = pc;
      case (entry[127:124])
        OP_BEAT: ring_step(entry[123], entry[122], entry[121], entry[95:64], entry[120], entry[119], entry[63:32],
                           entry[31:0], entry[118], seen);
        OP_IDLE: repeat (entry[31:0]) ring_idle(entry[123]);
        OP_MARK: begin
          ring_mark = entry[31:0];
          ring_mark_time = $realtime;
        end
        OP_WAIT: while (video_mark < int'(entry[31:0])) ring_idle(ring_rst_n);
        OP_POLL: ring_poll(entry);
        OP_RULE: ring_rule(entry);
        OP_END: begin
          ring_idle(ring_rst_n);
          return;
        end
        default: begin
          fail($sformatf("ring program word %0d is not a command: %h", pc, entry));
          return;
        end
      endcase
      pc++;
    end
  endtask

  // RUN
  longint watchdog_ns = 0;
  logic video_done = 1'b0;
  logic ring_done = 1'b0;
  logic programs_loaded = 1'b0;
  logic video_finished = 1'b0;
  logic ring_finished = 1'b0;

  // The two sides run in blocks of their own, since a fork here does not build in every simulator.
  initial begin : video_side
    wait (programs_loaded);
    video_driver();
    video_done = 1'b1;
    while (!ring_done) video_idle(rst_n);
    video_finished = 1'b1;
  end

  initial begin : ring_side
    wait (programs_loaded);
    ring_driver();
    ring_done = 1'b1;
    while (!video_done) ring_idle(ring_rst_n);
    ring_finished = 1'b1;
  end

  initial begin : watchdog
    wait (watchdog_ns != 0);
    while ($realtime < watchdog_ns) #100ns;
    $display("ERROR watchdog: the run did not finish within %0d ns (video program %0d, ring program %0d)", watchdog_ns,
             video_pc, ring_pc);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({CASES, test, "_video.hex"}, video_program);
    $readmemh({CASES, test, "_ring.hex"}, ring_program);
    if (video_program[0][159:156] !== OP_HEADER || video_program[0][31:0] !== MAGIC ||
        ring_program[0][127:124] !== OP_HEADER || ring_program[0][31:0] !== MAGIC) begin
      $display("ERROR %s%s_video.hex or _ring.hex is missing or not a case file", CASES, test);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_ns = longint'(video_program[0][63:32]);
    edges_judged = video_program[0][64];
    $display("run %s: %0d segments, clk period %0.3f ns, watchdog %0d ns", test, SEGMENTS, period_ns, watchdog_ns);

    // Each side idles once its program ends, until the other's has ended too.
    programs_loaded = 1'b1;
    wait (video_finished && ring_finished);

    // Let the last beats leave the pipeline.
    repeat (LATENCY + 8) video_idle(rst_n);
    if (expected_beats.size() != 0) fail($sformatf("%0d beats never left", expected_beats.size()));

    if (latency_max < 0) fail("no beat left the pipeline");
    else $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max) $display("latency ranged from %0d to %0d cycles", latency_min, latency_max);
    if (test == "workload" && last_out_cycle > first_out_cycle)
      $display("FIGURE pixels_per_cycle %0.3f", 2.0 * beats_out / (last_out_cycle - first_out_cycle + 1));
    $display("%0d output beats, %0d ring words checked, %0d errors", beats_out, ring_words_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
