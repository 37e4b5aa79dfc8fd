// Cascade engine: integral builder, sequencer, four lanes and window selection.
module cascade_engine (
  input  wire        clk,             // gated, runs from start through done
  input  wire        clk_build,       // gated by build_active
  input  wire        rst_n,
  output wire        build_active,
  input  wire        start,
  input  wire        pass_eye,
  input  wire [7:0]  face_box_x,
  input  wire [6:0]  face_box_y,
  input  wire [7:0]  last_box_x,
  input  wire [6:0]  last_box_y,
  input  wire        eng_stop,
  output wire        done,
  output wire        cut,
  output wire        face_valid,
  output wire [7:0]  face_x,
  output wire [6:0]  face_y,
  output wire        left_valid,
  output wire [6:0]  left_x,
  output wire [4:0]  left_y,
  output wire        right_valid,
  output wire [6:0]  right_x,
  output wire [4:0]  right_y,
  output wire        eng_pair_cycle,
  output wire        eng_pair_slot,
  output wire        eng_turn_cycle,
  output wire        eng_tail_cycle,
  output wire        int0_req,
  output wire        int0_we,
  output wire [8:0]  int0_addr,
  output wire [63:0] int0_wdata,
  input  wire [63:0] int0_rdata,
  output wire        int1_req,
  output wire        int1_we,
  output wire [8:0]  int1_addr,
  output wire [63:0] int1_wdata,
  input  wire [63:0] int1_rdata,
  output wire        feat0_req,
  output wire [8:0]  feat0_addr,
  input  wire [63:0] feat0_rdata,
  output wire        feat1_req,
  output wire [8:0]  feat1_addr,
  input  wire [63:0] feat1_rdata,
  output wire        plane_req,
  output wire [2:0]  plane_sel,
  output wire [8:0]  plane_addr,
  input  wire [63:0] plane_rdata,
  output wire        eye_req,
  output wire [8:0]  eye_addr,
  input  wire [63:0] eye_rdata
);

  // BUILDER
  wire       build_fill;
  wire       build_turn;
  wire       build_busy;
  wire       build_release;
  wire       build_done;
  wire       build_int_req;
  wire       build_int_we;
  wire [8:0] build_int_addr;

  integral_builder u_builder (
    .clk        (clk_build),
    .rst_n      (rst_n),
    .fill       (build_fill),
    .turn       (build_turn),
    .pass_eye   (pass_eye),
    .stop       (eng_stop),
    .busy       (build_busy),
    .int_release(build_release),
    .done       (build_done),
    .int_req    (build_int_req),
    .int_we     (build_int_we),
    .int_addr   (build_int_addr),
    .int0_wdata (int0_wdata),
    .int1_wdata (int1_wdata),
    .int0_rdata (int0_rdata),
    .int1_rdata (int1_rdata),
    .plane_req  (plane_req),
    .plane_sel  (plane_sel),
    .plane_addr (plane_addr),
    .plane_rdata(plane_rdata),
    .eye_req    (eye_req),
    .eye_addr   (eye_addr),
    .eye_rdata  (eye_rdata)
  );

  assign build_active = build_fill | build_turn | build_busy | build_done;

  // SEQUENCER
  wire         scan_int0_req;
  wire [8:0]   scan_int0_addr;
  wire         scan_int1_req;
  wire [8:0]   scan_int1_addr;
  wire         corner_swap;
  wire         corner_blank;
  wire [1:0]   corner_shift;
  wire [1:0]   corner_column;
  wire         take_top_left;
  wire         take_top;
  wire         take_top_right;
  wire         take_left;
  wire         take_centre;
  wire         take_right;
  wire         take_mask;
  wire         take_bottom_left;
  wire         take_bottom;
  wire         take_bottom_right;
  wire [255:0] subset_mask;
  wire         take_pass;
  wire         take_leaf;
  wire         update;
  wire         update_clear;
  wire         clear_sums;
  wire         sum_group;
  wire [9:0]   leaf0;
  wire [9:0]   leaf1;
  wire [15:0]  stage_threshold;
  wire [3:0]   lane_pass;
  wire [63:0]  lane_score;
  wire [3:0]   candidate_lanes;
  wire [7:0]   candidate_x0;
  wire [6:0]   candidate_y;
  wire         select_busy;

  cascade_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .pass_eye          (pass_eye),
    .face_box_x        (face_box_x),
    .face_box_y        (face_box_y),
    .last_box_x        (last_box_x),
    .last_box_y        (last_box_y),
    .eng_stop          (eng_stop),
    .done              (done),
    .cut               (cut),
    .build_fill        (build_fill),
    .build_turn        (build_turn),
    .build_busy        (build_busy),
    .build_release     (build_release),
    .build_done        (build_done),
    .int0_req          (scan_int0_req),
    .int0_addr         (scan_int0_addr),
    .int1_req          (scan_int1_req),
    .int1_addr         (scan_int1_addr),
    .feat0_req         (feat0_req),
    .feat0_addr        (feat0_addr),
    .feat0_rdata       (feat0_rdata),
    .feat1_req         (feat1_req),
    .feat1_addr        (feat1_addr),
    .feat1_rdata       (feat1_rdata),
    .corner_swap       (corner_swap),
    .corner_blank      (corner_blank),
    .corner_shift      (corner_shift),
    .corner_column     (corner_column),
    .take_top_left     (take_top_left),
    .take_top          (take_top),
    .take_top_right    (take_top_right),
    .take_left         (take_left),
    .take_centre       (take_centre),
    .take_right        (take_right),
    .take_mask         (take_mask),
    .take_bottom_left  (take_bottom_left),
    .take_bottom       (take_bottom),
    .take_bottom_right (take_bottom_right),
    .subset_mask       (subset_mask),
    .take_pass         (take_pass),
    .take_leaf         (take_leaf),
    .update            (update),
    .update_clear      (update_clear),
    .clear_sums        (clear_sums),
    .sum_group         (sum_group),
    .leaf0             (leaf0),
    .leaf1             (leaf1),
    .stage_threshold_q (stage_threshold),
    .lane_pass         (lane_pass),
    .candidate_lanes   (candidate_lanes),
    .candidate_x0      (candidate_x0),
    .candidate_y       (candidate_y),
    .select_busy       (select_busy),
    .eng_pair_cycle    (eng_pair_cycle),
    .eng_pair_slot     (eng_pair_slot),
    .eng_turn_cycle    (eng_turn_cycle),
    .eng_tail_cycle    (eng_tail_cycle)
  );

  // INT PORTS
  // The builder and the scan never overlap, so a request flop of either
  // side selects the address.
  assign int0_req  = build_int_req | scan_int0_req;
  assign int0_we   = build_int_we;
  assign int0_addr = build_int_req ? build_int_addr : scan_int0_addr;
  assign int1_req  = build_int_req | scan_int1_req;
  assign int1_we   = build_int_we;
  assign int1_addr = build_int_req ? build_int_addr : scan_int1_addr;

  // LANES
  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      cascade_lane #(
        .LANE (l)
      ) u_lane (
        .clk               (clk),
        .rst_n             (rst_n),
        .int0_rdata        (int0_rdata),
        .int1_rdata        (int1_rdata),
        .corner_swap       (corner_swap),
        .corner_blank      ((l == 0) ? corner_blank : 1'b0),
        .corner_shift      (corner_shift),
        .corner_column     (corner_column),
        .take_top_left     (take_top_left),
        .take_top          (take_top),
        .take_top_right    (take_top_right),
        .take_left         (take_left),
        .take_centre       (take_centre),
        .take_right        (take_right),
        .take_mask         (take_mask),
        .take_bottom_left  (take_bottom_left),
        .take_bottom       (take_bottom),
        .take_bottom_right (take_bottom_right),
        .subset_mask       (subset_mask),
        .take_pass         (take_pass),
        .take_leaf         (take_leaf),
        .update            (update),
        .update_clear      (update_clear),
        .clear_sums        (clear_sums),
        .sum_group         (sum_group),
        .leaf0             (leaf0),
        .leaf1             (leaf1),
        .threshold         (stage_threshold),
        .stage_pass        (lane_pass[l]),
        .score             (lane_score[16*l +: 16])
      );
    end
  endgenerate

  // SELECTION
  window_select u_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .pass_eye    (pass_eye),
    .take        (update),
    .lanes       (candidate_lanes),
    .x0          (candidate_x0),
    .y           (candidate_y),
    .scores      (lane_score),
    .busy        (select_busy),
    .face_valid  (face_valid),
    .face_x      (face_x),
    .face_y      (face_y),
    .left_valid  (left_valid),
    .left_x      (left_x),
    .left_y      (left_y),
    .right_valid (right_valid),
    .right_x     (right_x),
    .right_y     (right_y)
  );

endmodule
