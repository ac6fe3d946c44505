// Reset synchronizer: an asynchronous active-low reset in, a synchronous active-high reset out.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic meta;
  logic released;

  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    released <= meta;
  end

  assign rst = ~released;

endmodule
