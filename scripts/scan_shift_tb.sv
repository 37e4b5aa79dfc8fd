`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;         // 40 ns shift clock

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         plane_tready;
  wire         frame_tready;
  wire  [63:0] res_data;
  wire         res_valid;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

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
    .res_ready           (1'b0),
    .hsel                (1'b0),
    .haddr               (16'h0000),
    .htrans              (2'b00),
    .hwrite              (1'b0),
    .hsize               (3'b010),
    .hwdata              (32'h0000_0000),
    .hready              (1'b1),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .irq                 (irq),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // CLOCKS
  // Both domains shift at the same 40 ns period and phase.
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) hclk = ~hclk;

  // PATTERN
  // Each chain takes an alternating run, phased by its index, that fills
  // every flop, then zeros with one walking one at a place of its own.
  int length [CHAINS];
  int invert [CHAINS];
  int margin;
  int segment;

  function automatic logic pattern_bit(int chain, int position);
    if (position < segment)
      return logic'((position + chain) % 2);
    return logic'(position - segment == walk_offset(chain));
  endfunction

  function automatic int walk_offset(int chain);
    return 4 + 3 * chain;
  endfunction

  // SHIFT AND COMPARE
  int errors [CHAINS];
  int first_error [CHAINS];
  int last_one [CHAINS];
  logic [7:0] seen_bits [CHAINS];
  int longest;
  int cycles;
  int failed;

  initial begin
    margin = 16;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      void'($value$plusargs($sformatf("chain_length_%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value));
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
      first_error[chain] = -1;
      last_one[chain] = -1;
    end
    void'($value$plusargs("margin=%d", margin));
    segment = longest + margin;
    cycles = 2 * segment + longest + margin;
    $display("scan_shift_tb: pattern of %0d bits, %0d shift cycles", 2 * segment, cycles);

    // Bit k is driven between clock edges k and k + 1 (edge 0 is the first),
    // so after edge m a chain of length L shows bit m - L at its output.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - length[chain];
        if (scan_out[chain] === (1'b1 ^ invert[chain][0]))
          last_one[chain] = cycle;
        if (length[chain] > 0 && position >= 0 && position < 2 * segment) begin
          expected = pattern_bit(chain, position) ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = position;
              seen_bits[chain] = {scan_out[chain], 7'b0};
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < 2 * segment ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    // VERDICT
    // The walking one is the last one of the pattern, so the edge on which
    // it leaves a chain gives the chain's measured length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = last_one[chain] < 0 ? -1 : last_one[chain] - segment - walk_offset(chain);
      if (length[chain] <= 0) begin
        $display("scan_shift_tb: chain %0d FAIL no expected length, walking one seen after %0d edges",
                 chain, measured);
        failed++;
      end else if (errors[chain] == 0) begin
        $display("scan_shift_tb: chain %0d PASS %0d flops, %0d bits intact", chain, length[chain], 2 * segment);
      end else begin
        $display("scan_shift_tb: chain %0d FAIL %0d flops expected, %0d of %0d bits wrong, first at bit %0d (got %b), walking one after %0d edges",
                 chain, length[chain], errors[chain], 2 * segment, first_error[chain], seen_bits[chain][7], measured);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift_tb: PASS");
    end else begin
      $display("scan_shift_tb: FAIL %0d chains", failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
