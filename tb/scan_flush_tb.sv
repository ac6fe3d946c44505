// The level under test: color_corrector unless the script defines CC_TOP as the derivative's name.
`ifndef CC_TOP
`define CC_TOP color_corrector
`endif
`timescale 1ns/1ps

// Scan shift test of the laid-out netlist: a pseudo-random pattern is flushed through all 16 chains,
// and no lattice macro may be enabled (read or written) while scan_en is high.
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;         // shift runs at 100 MHz on both clocks

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        vid_out_tvalid;
  logic        vid_out_tuser;
  logic        vid_out_tlast;
  logic [71:0] vid_out_tdata;
  logic        ring_out_valid;
  logic        ring_out_sop;
  logic [31:0] ring_out_data;

  `CC_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .vid_in_tvalid(1'b0),
    .vid_in_tuser(1'b0),
    .vid_in_tlast(1'b0),
    .vid_in_tdata(72'd0),
    .vid_out_tvalid(vid_out_tvalid),
    .vid_out_tuser(vid_out_tuser),
    .vid_out_tlast(vid_out_tlast),
    .vid_out_tdata(vid_out_tdata),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MACRO ENABLES
  // scan_flush_macros is written from the netlist by scripts/scan_flush.sh.
  logic [15:0] macro_chip_enable;
  logic [15:0] macro_write_enable;
  int          macro_enabled;

  scan_flush_macros u_macros (
    .chip_enable(macro_chip_enable),
    .write_enable(macro_write_enable)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int flush_bits;
  int longest;

  // PATTERN
  // Each chain shifts in its own 32-bit Galois LFSR sequence. Every bit sent is kept, because it
  // leaves the chain length cycles later.
  logic [31:0] lfsr [CHAINS];
  bit          sent [CHAINS][$];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  // CHECKS
  // Every flop inverts (QN), so a bit leaves a chain of odd length inverted. The output must be
  // unknown one edge before the pattern arrives, which holds the chain to its listed length.
  int edges;
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];

  always begin
    #(HALF_PERIOD_NS * 1ns);
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("flush_bits=%d", flush_bits)) flush_bits = 256;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      checked[chain] = 0;
      wrong[chain] = 0;
      early[chain] = 0;
    end
    edges = 0;
    macro_enabled = 0;

    // The first bit is in place before the first rising edge. Later inputs change on the falling
    // edge, and outputs are read there.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
    end

    while (edges < longest + flush_bits) begin
      @(negedge clk);
      edges++;
      if (macro_chip_enable !== '0 || macro_write_enable !== '0) begin
        if (macro_enabled < 4) begin
          $display("ERROR: edge %0d: macro chip enables %b, write enables %b during shift", edges,
            macro_chip_enable, macro_write_enable);
        end
        macro_enabled++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges == length[chain] - 1 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
        if (edges >= length[chain] && checked[chain] < flush_bits) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][edges - length[chain]] ^ length[chain][0])) begin
            if (wrong[chain] < 4) begin
              $display("ERROR: chain %0d bit %0d: scan_out %b, expected %b", chain, edges - length[chain],
                scan_out[chain], sent[chain][edges - length[chain]] ^ length[chain][0]);
            end
            wrong[chain]++;
          end
        end
        lfsr[chain] = lfsr_step(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %4d flops, %0d bits checked, %0d wrong%s", chain, length[chain], checked[chain],
          wrong[chain], early[chain] ? ", output known before the pattern could arrive" : "");
        if (wrong[chain] || early[chain] || checked[chain] != flush_bits) failed++;
      end
      if (macro_enabled) begin
        $display("macros: enabled on %0d of %0d edges during shift", macro_enabled, edges);
      end
      if (failed || macro_enabled) begin
        $display("SCAN FLUSH FAIL: %0d of %0d chains wrong, macros enabled on %0d edges", failed, CHAINS, macro_enabled);
        $error("scan flush failed");
      end else begin
        $display("SCAN FLUSH PASS: %0d chains, %0d bits each", CHAINS, flush_bits);
      end
    end
    $finish;
  end

endmodule
