// 512x64 single-port SRAM with registered request and read data.
module sram_512x64 #(
  parameter MASKED = 0               // 1: writes go through wmask
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        req,
  input  wire        we,
  input  wire [8:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,
  output wire [63:0] rdata
);

  // REQUEST REGISTERS
  // Address, data and mask flops have no reset, and the enables clear at a
  // clock edge, so a reset can never change a macro input inside its hold window.
  reg [8:0]  addr_q;
  reg [63:0] din_q;
  wire [63:0] mask;
  reg        men_q;
  reg        wen_q;

  // Address, data and mask load only with a request. The macro samples them
  // only at an edge with men_q high, which follows exactly an edge at which
  // req was high and this gate was open, so a held value never reaches it.
  wire request_clk;

  clock_gate u_cg_sram_request (
    .clk     (clk),
    .en      (req),
    .scan_en (scan_en),
    .gclk    (request_clk)
  );

  always @(posedge request_clk) begin
    addr_q <= addr;
    din_q  <= wdata;
  end

  // An unmasked memory ties its mask pins high, so no register and no hold
  // delay cells sit in front of them.
  generate
    if (MASKED) begin : g_mask
      reg [63:0] mask_q;

      always @(posedge request_clk) begin
        mask_q <= wmask;
      end

      assign mask = mask_q;
    end else begin : g_no_mask
      assign mask = {64{1'b1}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & we;
    end
  end

  // MACRO
  wire [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (men_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ REGISTER
  // A_DOUT changes only after an edge with men_q high, reads and writes
  // alike, so the read register loads at the edge after each access and
  // holds an equal value at every other edge. The gate also stays open in
  // reset, so rdata_q follows A_DOUT from reset on as on a free clock. The
  // enable is a flop of its own, so the gate needs no earlier clock than the
  // read register had before.
  reg        read_pending;
  reg [63:0] rdata_q;
  wire       read_clk;

  always @(posedge clk) begin
    read_pending <= men_q | ~rst_n;
  end

  clock_gate u_cg_sram_read (
    .clk     (clk),
    .en      (read_pending),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;

endmodule
