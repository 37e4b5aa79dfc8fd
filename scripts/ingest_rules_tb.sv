`timescale 1ns/10ps
// Directed bench of core_ctrl's ingest rules: which starts, ends and errors of
// the two streams belong to the analysed pair. Each case resets the core,
// drives the units' sof, done and error pulses as the stream checks give them
// (one clk_core cycle each, all of one beat in the same cycle), and checks the
// phase, the error and time-out flags and the two capture outputs.
module ingest_rules_tb;

  localparam real HALF = 4.3475;
  localparam [2:0] P_IDLE   = 3'd0;
  localparam [2:0] P_INGEST = 3'd1;
  localparam [2:0] P_FACE   = 3'd2;
  localparam [2:0] P_OUTPUT = 3'd7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic plane_sof = 1'b0, plane_done = 1'b0, plane_error = 1'b0;
  logic frame_sof = 1'b0, frame_done = 1'b0, frame_error = 1'b0;
  wire  plane_capture, frame_capture;
  int   failures = 0;
  int   cases = 0;

  always #HALF clk = ~clk;

  core_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .enable (1'b1), .core_idle (), .core_quiet (),
    .plane_sof (plane_sof), .plane_done (plane_done), .plane_error (plane_error),
    .frame_sof (frame_sof), .frame_done (frame_done), .frame_error (frame_error),
    .plane_capture (plane_capture), .frame_capture (frame_capture),
    .last_box_x (), .last_box_y (),
    .pass_start (), .pass_eye (), .eng_stop (), .pass_done (1'b0), .pass_cut (1'b0),
    .face_found (1'b0), .face_x (8'd0), .face_y (7'd0),
    .left_found (1'b0), .left_x (7'd0), .left_y (5'd0),
    .right_found (1'b0), .right_x (7'd0), .right_y (5'd0),
    .face_box_x (), .face_box_y (),
    .eng_pair_cycle (1'b0), .eng_pair_slot (1'b0), .eng_turn_cycle (1'b0), .eng_tail_cycle (1'b0),
    .grad_start (), .patch_x (), .patch_y (), .grad_done (1'b0),
    .fit_start (), .grad_openness (4'd0), .fit_done (1'b0),
    .fit_pupil_x (7'd0), .fit_pupil_y (5'd0), .fit_offset_x (4'd0), .fit_offset_y (3'd0),
    .gaze_start (), .gaze_left_valid (), .gaze_left_offset_x (), .gaze_left_offset_y (),
    .gaze_right_valid (), .gaze_right_offset_x (), .gaze_right_offset_y (),
    .gaze_x (), .gaze_y (), .gaze_done (1'b0), .gaze_region (3'd0),
    .phase_face (), .phase_eye (), .phase_grad (), .phase_fit (), .table_busy (),
    .table_feat0_req (), .table_feat1_req (), .table_we (), .table_addr (), .table_wdata (),
    .table_mask_hi (), .feat0_rdata (64'd0), .feat1_rdata (64'd0),
    .access_load (1'b0), .access_data (45'd0), .access_reply (), .access_response (),
    .commit_load (1'b0), .commit_data (98'd0),
    .record_send (), .record_data (), .record_free (1'b1),
    .result_push (), .result_data (), .result_dropped (1'b0)
  );

  wire [2:0] phase = u_ctrl.phase_q;

  task automatic fail(input string what);
    failures++;
    $display("ingest_rules_tb: FAIL %s (phase %0d, error %0b, timeout %0b, cycle %0t)", what, phase,
             u_ctrl.error_q, u_ctrl.timeout_q, $time);
  endtask

  // One cycle of the units' outputs, driven after a falling edge.
  task automatic pulse(input bit p_sof, input bit p_done, input bit p_err,
                       input bit f_sof, input bit f_done, input bit f_err);
    @(negedge clk);
    plane_sof = p_sof; plane_done = p_done; plane_error = p_err;
    frame_sof = f_sof; frame_done = f_done; frame_error = f_err;
    @(negedge clk);
    plane_sof = 0; plane_done = 0; plane_error = 0;
    frame_sof = 0; frame_done = 0; frame_error = 0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic start_case(input string name);
    cases++;
    $display("ingest_rules_tb: case %s", name);
    @(negedge clk);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(4);
  endtask

  task automatic expect_phase(input string what, input [2:0] want, input bit error, input bit timeout);
    if (phase !== want || u_ctrl.error_q !== error || u_ctrl.timeout_q !== timeout)
      fail($sformatf("%s: expected phase %0d, error %0b, timeout %0b", what, want, error, timeout));
  endtask

  // The pair's last end leads to the face pass two cycles later.
  task automatic expect_face(input string what);
    idle(3);
    expect_phase(what, P_FACE, 1'b0, 1'b0);
  endtask

  // An error charged to the analysis leaves the ingest within three cycles.
  task automatic expect_error(input string what);
    int n;
    for (n = 0; n < 3 && phase == P_INGEST; n++) @(negedge clk);
    if (u_ctrl.error_q !== 1'b1 || (phase != P_OUTPUT && phase != P_IDLE))
      fail($sformatf("%s: expected the analysis to end with its error flag", what));
  endtask

  initial begin
    // 1: a beat after the plane's last line while the frame still streams ends the analysis
    start_case("plane stray beat while the frame streams");
    pulse(1, 0, 0, 1, 0, 0);
    idle(20);
    pulse(0, 1, 0, 0, 0, 0);
    idle(5);
    pulse(0, 0, 1, 0, 0, 0);
    expect_error("plane stray beat while the frame streams");

    // 2: the same beat in the cycle of the frame's last beat still ends it
    start_case("plane stray beat with the frame's last beat");
    pulse(1, 0, 0, 1, 0, 0);
    idle(20);
    pulse(0, 1, 0, 0, 0, 0);
    idle(5);
    pulse(0, 0, 1, 0, 1, 0);
    expect_error("plane stray beat with the frame's last beat");

    // 3: one cycle after the frame's last beat it is counted only
    start_case("plane stray beat after both frames");
    pulse(1, 0, 0, 1, 0, 0);
    idle(20);
    pulse(0, 1, 0, 0, 0, 0);
    idle(5);
    pulse(0, 0, 0, 0, 1, 0);
    pulse(0, 0, 1, 0, 0, 0);
    expect_face("plane stray beat after both frames");

    // 4: an error on the start beat that opens the analysis (a tuser ending an earlier frame)
    start_case("error on the opening start beat");
    pulse(1, 0, 1, 0, 0, 0);
    expect_error("error on the opening start beat");

    // 5: an error on the partner's start beat
    start_case("error on the partner start beat");
    pulse(1, 0, 0, 0, 0, 0);
    idle(100);
    pulse(0, 0, 0, 1, 0, 1);
    expect_error("error on the partner start beat");

    // 6: the next plane frame starts with an error after its own frame, while the frame streams
    start_case("next plane start with an error");
    pulse(1, 0, 0, 1, 0, 0);
    idle(20);
    pulse(0, 1, 0, 0, 0, 0);
    pulse(1, 0, 1, 0, 0, 0);
    idle(10);
    expect_phase("next plane start with an error, frame still streaming", P_INGEST, 1'b0, 1'b0);
    pulse(0, 0, 0, 0, 1, 0);
    expect_face("next plane start with an error");

    // 7: a clean next plane frame is neither captured nor charged with its errors or its end
    start_case("next plane frame during the ingest");
    pulse(1, 0, 0, 1, 0, 0);
    @(negedge clk);
    if (plane_capture !== 1'b1 || frame_capture !== 1'b1) fail("own frames are not captured");
    idle(20);
    pulse(0, 1, 0, 0, 0, 0);
    if (plane_capture !== 1'b0) fail("the plane is still captured after its last beat");
    if (frame_capture !== 1'b1) fail("the frame is no longer captured while it streams");
    pulse(1, 0, 0, 0, 0, 0);
    if (plane_capture !== 1'b0) fail("the next plane frame is captured");
    idle(5);
    pulse(0, 0, 1, 0, 0, 0);
    pulse(0, 1, 0, 0, 0, 0);
    idle(5);
    expect_phase("errors and end of the next plane frame", P_INGEST, 1'b0, 1'b0);
    if (plane_capture !== 1'b0) fail("the next plane frame is captured after its errors");
    pulse(0, 0, 0, 0, 1, 0);
    expect_face("next plane frame during the ingest");
    if (frame_capture !== 1'b0 || plane_capture !== 1'b0) fail("capture stays on after the ingest");

    // 8: a tuser inside the analysed plane frame is its error
    start_case("tuser inside the plane frame");
    pulse(1, 0, 0, 1, 0, 0);
    idle(20);
    pulse(1, 0, 1, 0, 0, 0);
    expect_error("tuser inside the plane frame");

    // 9: the plane as the partner: the ingest ends after both frames, whichever ends first
    start_case("plane as the partner");
    pulse(0, 0, 0, 1, 0, 0);
    idle(3);
    pulse(1, 0, 0, 0, 0, 0);
    idle(3);
    expect_phase("pair opened, frame stream first", P_INGEST, 1'b0, 1'b0);
    pulse(0, 1, 0, 0, 0, 0);
    idle(5);
    expect_phase("plane end before the frame's", P_INGEST, 1'b0, 1'b0);
    pulse(0, 0, 0, 0, 1, 0);
    expect_face("plane as the partner");

    // 10: an error of an earlier frame on the partner's stream, before the partner's start, is not the analysis's
    start_case("earlier frame's error before the partner start");
    pulse(1, 0, 0, 0, 0, 0);
    idle(10);
    pulse(0, 0, 0, 0, 0, 1);
    idle(10);
    expect_phase("earlier frame's error before the partner start", P_INGEST, 1'b0, 1'b0);
    if (frame_capture !== 1'b0) fail("the frame stream is captured before its start");
    pulse(0, 0, 0, 1, 0, 0);
    @(negedge clk);
    if (frame_capture !== 1'b1) fail("the partner frame is not captured");
    idle(20);
    pulse(0, 1, 0, 0, 1, 0);
    expect_face("earlier frame's error before the partner start");

    // 11: the opening stream's own start is its only one: a partner start on the other stream does
    // not take it again. The frame here ends before the partner start, which real frames, longer than
    // the pairing window, cannot; the bench does it to see the rule alone.
    start_case("partner start after the opening frame's end");
    pulse(0, 0, 0, 1, 0, 0);
    idle(10);
    pulse(0, 0, 0, 0, 1, 0);
    if (frame_capture !== 1'b0) fail("the frame is still captured after its last beat");
    pulse(1, 0, 0, 0, 0, 0);
    @(negedge clk);
    if (plane_capture !== 1'b1) fail("the partner plane is not captured");
    if (frame_capture !== 1'b0) fail("the plane's partner start captures the frame stream again");
    idle(20);
    pulse(0, 1, 0, 0, 0, 0);
    expect_face("partner start after the opening frame's end");

    if (failures == 0) $display("ingest_rules_tb: PASS %0d cases", cases);
    else $display("ingest_rules_tb: FAIL %0d failures in %0d cases", failures, cases);
    $finish;
  end

endmodule
