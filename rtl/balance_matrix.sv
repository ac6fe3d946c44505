// Three by three balance matrix on the linear channels.
module balance_matrix
  import cc_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  input  logic           load_now,
  input  logic           valid_in,
  input  logic           sof_in,
  input  logic           eol_in,
  input  logic           tok_in,
  input  logic           tok_next_in,
  input  pix_rgb_t       data_in,
  input  matrix_params_t shadow,
  input  logic           shadow_bypass,   // CONTROL.matrix_bypass
  output logic           valid_out,
  output logic           sof_out,
  output logic           eol_out,
  output logic           tok_out,
  output logic           tok_next_out,
  output pix_rgb_t       data_out
);

  // SIDEBANDS
  logic [2:0] valid_stage;
  logic [2:0] sof_stage;
  logic [2:0] eol_stage;
  logic [2:0] tok_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
      sof_stage <= '0;
      eol_stage <= '0;
      tok_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[1:0], valid_in};
      sof_stage <= {sof_stage[1:0], sof_in};
      eol_stage <= {eol_stage[1:0], eol_in};
      tok_stage <= {tok_stage[1:0], tok_in};
    end
  end

  assign valid_out = valid_stage[2];
  assign sof_out = sof_stage[2];
  assign eol_out = eol_stage[2];
  assign tok_out = tok_stage[2];
  assign tok_next_out = tok_stage[1];

  // ACTIVE PARAMETERS
  // The coefficients are only read by the first stage, so they load with the token at the unit's input. A bypassed
  // unit loads the identity matrix.
  localparam logic [2:0][2:0][13:0] IDENTITY = {14'd4096, 14'd0, 14'd0, 14'd0, 14'd4096, 14'd0, 14'd0, 14'd0, 14'd4096};

  logic load_clk;
  logic [2:0][2:0][13:0] coef;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(tok_next_in | load_now | rst),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      coef <= IDENTITY;
    end else begin
      coef <= shadow_bypass ? IDENTITY : shadow.coef;
    end
  end

  // STAGE CLOCKS
  logic [2:0] stage_clk;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(valid_in),
    .test_enable(scan_en),
    .gated_clk(stage_clk[0])
  );

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(valid_stage[0]),
    .test_enable(scan_en),
    .gated_clk(stage_clk[1])
  );

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(valid_stage[1]),
    .test_enable(scan_en),
    .gated_clk(stage_clk[2])
  );

  // OUTPUT CHANNELS
  for (genvar o = 0; o < 3; o++) begin : g_output

    // Half-coefficient sums of products
    // The low sum's bits below 7 are dropped, because nothing added later reaches them.
    logic signed [24:0] low_next;
    logic signed [23:0] high_next;
    logic signed [17:0] low;
    logic signed [23:0] high;

    assign low_next = $signed(data_in[2]) * $signed({1'b0, coef[o][2][6:0]})
                    + $signed(data_in[1]) * $signed({1'b0, coef[o][1][6:0]})
                    + $signed(data_in[0]) * $signed({1'b0, coef[o][0][6:0]});
    assign high_next = $signed(data_in[2]) * $signed(coef[o][2][13:7])
                     + $signed(data_in[1]) * $signed(coef[o][1][13:7])
                     + $signed(data_in[0]) * $signed(coef[o][0][13:7]);

    always_ff @(posedge stage_clk[0]) begin
      low <= low_next[24:7];
      high <= high_next;
    end

    // Sum and round
    logic signed [24:0] sum;
    logic signed [18:0] value;

    assign sum = 25'(high) + 25'(low) + 25'sd16;

    always_ff @(posedge stage_clk[1]) begin
      value <= sum[23:5];
    end

    // Saturate
    logic signed [15:0] result;

    always_ff @(posedge stage_clk[2]) begin
      if (value > 19'sd32767) begin
        result <= 16'sh7fff;
      end else if (value < -19'sd32768) begin
        result <= 16'sh8000;
      end else begin
        result <= value[15:0];
      end
    end

    assign data_out[o] = result;

  end

endmodule
