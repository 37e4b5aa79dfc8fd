// Core reset synchroniser, both edges taken at clk edges.
module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  // Neither edge takes an asynchronous path, so every flop of the domain
  // enters and leaves reset at the same clock edge.
  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
