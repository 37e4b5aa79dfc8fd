// Integrated clock gate with scan enable.
module clock_gate (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
