// One SRAM whose address bit 0 comes from a flop with an asynchronous reset.
module sram_async_reset (clk, rst_n, address, data);
  input clk;
  input rst_n;
  input [8:0] address;
  input [63:0] data;
  wire address_q0;
  wire address_buffered;
  wire [8:1] address_q;
  wire high;
  wire [63:0] dout;

  sg13g2_dfrbpq_1 address_reset_q0 (.CLK(clk), .D(address[0]), .RESET_B(rst_n), .Q(address_q0));
  sg13g2_buf_2 address_buffer (.A(address_q0), .X(address_buffered));
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_dfrbpq_1 address_q1 (.CLK(clk), .D(address[1]), .RESET_B(high), .Q(address_q[1]));
  sg13g2_dfrbpq_1 address_q2 (.CLK(clk), .D(address[2]), .RESET_B(high), .Q(address_q[2]));
  sg13g2_dfrbpq_1 address_q3 (.CLK(clk), .D(address[3]), .RESET_B(high), .Q(address_q[3]));
  sg13g2_dfrbpq_1 address_q4 (.CLK(clk), .D(address[4]), .RESET_B(high), .Q(address_q[4]));
  sg13g2_dfrbpq_1 address_q5 (.CLK(clk), .D(address[5]), .RESET_B(high), .Q(address_q[5]));
  sg13g2_dfrbpq_1 address_q6 (.CLK(clk), .D(address[6]), .RESET_B(high), .Q(address_q[6]));
  sg13g2_dfrbpq_1 address_q7 (.CLK(clk), .D(address[7]), .RESET_B(high), .Q(address_q[7]));
  sg13g2_dfrbpq_1 address_q8 (.CLK(clk), .D(address[8]), .RESET_B(high), .Q(address_q[8]));

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(high), .A_WEN(1'b0), .A_REN(high),
    .A_ADDR({address_q[8], address_q[7], address_q[6], address_q[5], address_q[4], address_q[3], address_q[2], address_q[1], address_buffered}),
    .A_DIN(64'd0), .A_BM(64'd0), .A_DLY(high), .A_DOUT(dout),
    .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));
endmodule
