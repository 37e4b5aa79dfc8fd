// One cascade lane: block sums, LBP code, subset-mask bit and stage sums of one window.
module cascade_lane #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  int0_rdata,
  input  wire [63:0]  int1_rdata,
  input  wire         corner_swap,      // the lower word comes from INT1
  input  wire         corner_blank,     // column 0, in the data cycle
  input  wire [1:0]   corner_shift,
  input  wire [1:0]   corner_column,
  input  wire         take_top_left,
  input  wire         take_top,
  input  wire         take_top_right,
  input  wire         take_left,
  input  wire         take_centre,
  input  wire         take_right,
  input  wire         take_mask,
  input  wire         take_bottom_left,
  input  wire         take_bottom,
  input  wire         take_bottom_right,
  input  wire [255:0] subset_mask,
  input  wire         take_pass,
  input  wire         take_leaf,
  input  wire         update,
  input  wire         update_clear,
  input  wire         clear_sums,
  input  wire         sum_group,
  input  wire [9:0]   leaf0,
  input  wire [9:0]   leaf1,
  input  wire [15:0]  threshold,
  output wire         stage_pass,
  output wire [15:0]  score
);

  // CORNER SELECT
  // The two words hold eight adjacent columns, INT0 first when the lower word
  // is even and INT1 first when it is odd, so the lane rotates its index.
  // Only lane 0 can meet column 0, so only lane 0 gets corner_blank.
  // The select is registered here, one cycle ahead of the read data, so
  // that each lane drives its own multiplexer.
  wire [127:0] corner_row  = {int1_rdata, int0_rdata};
  wire [2:0]   lane_offset = LANE;

  reg  [2:0]   corner_index;
  reg  [1:0]   corner_place;
  reg  [15:0]  corner;
  reg  [15:0]  corner_prev;
  reg  [1:0]   corner_col;

  always @(posedge clk) begin
    corner_index <= {corner_swap, corner_shift} + lane_offset;
    corner_place <= corner_column;
    corner       <= corner_blank ? 16'd0 : corner_row[16*corner_index +: 16];
    corner_prev  <= corner;
    corner_col   <= corner_place;
  end

  // BLOCK SUMS
  // A block sum is the difference of two horizontal corner differences that
  // lie four corners apart in the stream.
  reg  [15:0] row_diff [0:2];
  reg  [15:0] block;
  wire [15:0] diff = corner - corner_prev;
  wire [15:0] diff_above = (corner_col == 2'd1) ? row_diff[0] : ((corner_col == 2'd2) ? row_diff[1] : row_diff[2]);

  always @(posedge clk) begin
    if (corner_col == 2'd1) begin
      row_diff[0] <= diff;
    end
    if (corner_col == 2'd2) begin
      row_diff[1] <= diff;
    end
    if (corner_col == 2'd3) begin
      row_diff[2] <= diff;
    end
    block <= diff - diff_above;
  end

  // LBP CODE
  reg  [15:0] top_left;
  reg  [15:0] top;
  reg  [15:0] top_right;
  reg  [15:0] left;
  reg  [15:0] centre;
  reg  [7:0]  code;
  wire        above_centre = block >= centre;

  always @(posedge clk) begin
    if (take_top_left) begin
      top_left <= block;
    end
    if (take_top) begin
      top <= block;
    end
    if (take_top_right) begin
      top_right <= block;
    end
    if (take_left) begin
      left <= block;
    end
    if (take_centre) begin
      centre  <= block;
      code[7] <= top_left >= block;
      code[6] <= top >= block;
      code[5] <= top_right >= block;
      code[0] <= left >= block;
    end
    if (take_right) begin
      code[4] <= above_centre;
    end
    if (take_bottom_left) begin
      code[1] <= above_centre;
    end
    if (take_bottom) begin
      code[2] <= above_centre;
    end
    if (take_bottom_right) begin
      code[3] <= above_centre;
    end
  end

  // SUBSET MASK BIT
  // Bits 7 to 4 and 0 of the code are known first and narrow the mask to
  // eight candidates; bits 1, 2 and 3 then halve them in turn.
  reg  [7:0] pick8;
  reg  [3:0] pick4;
  reg  [1:0] pick2;
  wire [4:0] early_bits = {code[7:4], code[0]};

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_pick
      wire [31:0] column;
      genvar e;
      for (e = 0; e < 32; e = e + 1) begin : g_bit
        assign column[e] = subset_mask[(e / 2) * 16 + t * 2 + (e % 2)];
      end
      always @(posedge clk) begin
        if (take_mask) begin
          pick8[t] <= column[early_bits];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (take_bottom) begin
      pick4 <= {pick8[{2'd3, code[1]}], pick8[{2'd2, code[1]}], pick8[{2'd1, code[1]}], pick8[{2'd0, code[1]}]};
    end
    if (take_bottom_right) begin
      pick2 <= {pick4[{1'b1, code[2]}], pick4[{1'b0, code[2]}]};
    end
  end

  wire leaf_bit = pick2[code[3]];

  // STAGE SUMS
  // The group select is copied one cycle ahead of the pass compare, so that
  // its fan-out stays inside the lane.
  reg  [15:0] stage_sum [0:1];
  reg         group;
  reg         pass0;
  reg         pass1;
  reg         chosen;
  wire [15:0] sum_now   = stage_sum[group];
  wire [15:0] sum_leaf0 = sum_now + {{6{leaf0[9]}}, leaf0};
  wire [15:0] sum_leaf1 = sum_now + {{6{leaf1[9]}}, leaf1};
  wire [9:0]  leaf      = chosen ? leaf1 : leaf0;

  assign score      = sum_now + {{6{leaf[9]}}, leaf};
  assign stage_pass = leaf_bit ? pass1 : pass0;

  always @(posedge clk) begin
    if (take_bottom) begin
      group <= sum_group;
    end
    if (take_pass) begin
      pass0 <= $signed(sum_leaf0) >= $signed(threshold);
      pass1 <= $signed(sum_leaf1) >= $signed(threshold);
    end
    if (take_leaf) begin
      chosen <= leaf_bit;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sum[0] <= 16'd0;
      stage_sum[1] <= 16'd0;
    end else if (clear_sums) begin
      stage_sum[0] <= 16'd0;
      stage_sum[1] <= 16'd0;
    end else if (update) begin
      stage_sum[group] <= update_clear ? 16'd0 : score;
    end
  end

endmodule
