`timescale 1ns/10ps
module reset_xcheck_tb;

  localparam real CORE_HALF = 4.3475;         // 115 MHz
  localparam real BUS_HALF = 5.0;             // 100 MHz
  localparam int RESET_CYCLES = 5;
  localparam int QUIET_CYCLES = 200;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'h0000;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'h0000_0000;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

  wire         plane_tready;
  wire         frame_tready;
  wire  [63:0] res_data;
  wire         res_valid;
  wire  [7:0]  scan_out;

  // The only slave on its bus, so the bus's hready is its own.
  assign hready = hreadyout;

  dms_eye dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .s_axis_plane_tdata  (16'h0000),
    .s_axis_plane_tvalid (1'b0),
    .s_axis_plane_tready (plane_tready),
    .s_axis_plane_tlast  (1'b0),
    .s_axis_plane_tuser  (1'b0),
    .s_axis_frame_tdata  (16'h0000),
    .s_axis_frame_tvalid (1'b0),
    .s_axis_frame_tready (frame_tready),
    .s_axis_frame_tlast  (1'b0),
    .s_axis_frame_tuser  (1'b0),
    .res_data            (res_data),
    .res_valid           (res_valid),
    .res_ready           (1'b1),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .irq                 (irq),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // CLOCKS
  // hclk starts a quarter period late so that the two domains never share an edge.
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #(BUS_HALF / 2.0);
    forever #(BUS_HALF) hclk = ~hclk;
  end

  // CHECKERS
  // Outputs are judged in the middle of each cycle of their own clock.
  // Checking starts at the third edge inside reset, where the ports must
  // already be closed.
  int  core_edges = 0;
  int  bus_edges = 0;
  int  core_checked = 0;
  int  bus_checked = 0;
  int  unknown = 0;
  bit  checking = 1'b0;

  always @(posedge clk_core) core_edges++;
  always @(posedge hclk) bus_edges++;

  task automatic report_unknown(string name, string value, string domain, int edge_count);
    if (unknown < 20)
      $display("reset_xcheck_tb: %s is %s at %0.1f ns, %s edge %0d", name, value, $realtime, domain, edge_count);
    unknown++;
  endtask

  always @(negedge clk_core) begin
    if (checking && core_edges >= 3) begin
      core_checked++;
      if ($isunknown(plane_tready)) report_unknown("s_axis_plane_tready", $sformatf("%b", plane_tready), "clk_core", core_edges);
      if ($isunknown(frame_tready)) report_unknown("s_axis_frame_tready", $sformatf("%b", frame_tready), "clk_core", core_edges);
      if ($isunknown(res_valid)) report_unknown("res_valid", $sformatf("%b", res_valid), "clk_core", core_edges);
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), "clk_core", core_edges);
    end
  end

  always @(negedge hclk) begin
    if (checking && bus_edges >= 3) begin
      bus_checked++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", $sformatf("%b", hreadyout), "hclk", bus_edges);
      if ($isunknown(hresp)) report_unknown("hresp", $sformatf("%b", hresp), "hclk", bus_edges);
      if ($isunknown(irq)) report_unknown("irq", $sformatf("%b", irq), "hclk", bus_edges);
    end
  end

  // AHB READS
  int reads = 0;
  int stuck = 0;
  int data_unknown = 0;

  task automatic ahb_read(input logic [15:0] address, input bit data_known);
    int waits;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
    end
    reads++;
    if (hreadyout !== 1'b1) begin
      $display("reset_xcheck_tb: read of 0x%04h not finished after %0d cycles", address, waits);
      stuck++;
    end else begin
      if (data_known && $isunknown(hrdata)) begin
        $display("reset_xcheck_tb: read of 0x%04h gives %h", address, hrdata);
        data_unknown++;
      end
      $display("reset_xcheck_tb: read 0x%04h: %h %s after %0d wait cycles", address, hrdata,
               hresp === 1'b1 ? "ERROR" : hresp === 1'b0 ? "OKAY" : "unknown response", waits);
    end
  endtask

  // SEQUENCE
  initial begin
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);

    // hresetn rises in step with hclk, rst_core_n at any time.
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;
    $display("reset_xcheck_tb: resets released at %0.1f ns", $realtime);

    repeat (QUIET_CYCLES) @(posedge hclk);

    // Register file, then core space through the handshake, then a table word.
    ahb_read(16'h0000, 1'b1);
    ahb_read(16'h0008, 1'b1);
    ahb_read(16'h000C, 1'b1);
    ahb_read(16'h0014, 1'b1);
    ahb_read(16'h0030, 1'b1);
    ahb_read(16'h0034, 1'b1);
    ahb_read(16'h0118, 1'b1);
    ahb_read(16'h0114, 1'b1);
    ahb_read(16'h1000, 1'b0);
    ahb_read(16'h0040, 1'b1);
    repeat (20) @(posedge hclk);

    $display("reset_xcheck_tb: %0d clk_core and %0d hclk cycles checked, %0d reads (%0d unfinished), %0d unknown outputs, %0d unknown read data",
             core_checked, bus_checked, reads, stuck, unknown, data_unknown);
    if (unknown == 0 && data_unknown == 0 && stuck == 0 && core_checked > QUIET_CYCLES && bus_checked > QUIET_CYCLES && reads == 10) begin
      $display("reset_xcheck_tb: PASS");
    end else begin
      $display("reset_xcheck_tb: FAIL");
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
