// Core sequencer: frame pairing, analysis phases, budget, tables, records and core registers.
module core_ctrl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // CONTROL FROM HCLK
  input  wire         enable,
  output reg          core_idle,
  output reg          core_quiet,

  // STREAMS
  input  wire         plane_sof,
  input  wire         plane_done,
  input  wire         plane_error,
  input  wire         frame_sof,
  input  wire         frame_done,
  input  wire         frame_error,
  output wire         plane_capture,
  output wire         frame_capture,
  output wire [7:0]   last_box_x,
  output wire [6:0]   last_box_y,

  // FACE AND EYE PASSES
  output reg          pass_start,
  output reg          pass_eye,
  output wire         eng_stop,
  input  wire         pass_done,
  input  wire         pass_cut,
  input  wire         face_found,
  input  wire [7:0]   face_x,
  input  wire [6:0]   face_y,
  input  wire         left_found,
  input  wire [6:0]   left_x,
  input  wire [4:0]   left_y,
  input  wire         right_found,
  input  wire [6:0]   right_x,
  input  wire [4:0]   right_y,
  output wire [7:0]   face_box_x,
  output wire [6:0]   face_box_y,
  input  wire         eng_pair_cycle,
  input  wire         eng_pair_slot,
  input  wire         eng_turn_cycle,
  input  wire         eng_tail_cycle,

  // PUPIL FITS
  output reg          grad_start,
  output wire [6:0]   patch_x,
  output wire [4:0]   patch_y,
  input  wire         grad_done,
  output reg          fit_start,
  input  wire [3:0]   grad_openness,
  input  wire         fit_done,
  input  wire [6:0]   fit_pupil_x,
  input  wire [4:0]   fit_pupil_y,
  input  wire [3:0]   fit_offset_x,
  input  wire [2:0]   fit_offset_y,

  // GAZE
  output reg          gaze_start,
  output wire         gaze_left_valid,
  output wire [3:0]   gaze_left_offset_x,
  output wire [2:0]   gaze_left_offset_y,
  output wire         gaze_right_valid,
  output wire [3:0]   gaze_right_offset_x,
  output wire [2:0]   gaze_right_offset_y,
  output wire [23:0]  gaze_x,
  output wire [7:0]   gaze_y,
  input  wire         gaze_done,
  input  wire [2:0]   gaze_region,

  // PHASES FOR THE MEMORY MUXES AND CLOCK GATES
  output wire         phase_face,
  output wire         phase_eye,
  output wire         phase_grad,
  output wire         phase_fit,
  output wire         table_busy,

  // TABLE ACCESS
  output reg          table_feat0_req,
  output reg          table_feat1_req,
  output reg          table_we,
  output reg  [8:0]   table_addr,
  output reg  [31:0]  table_wdata,
  output reg          table_mask_hi,
  input  wire [63:0]  feat0_rdata,
  input  wire [63:0]  feat1_rdata,

  // CROSSINGS
  input  wire         access_load,
  input  wire [44:0]  access_data,
  output reg          access_reply,
  output wire [32:0]  access_response,
  input  wire         commit_load,
  input  wire [97:0]  commit_data,
  output wire         record_send,
  output wire [64:0]  record_data,
  input  wire         record_free,

  // RESULT QUEUE
  output reg          result_push,
  output wire [63:0]  result_data,
  input  wire         result_dropped
);

  // PHASES
  localparam [2:0] P_IDLE   = 3'd0;
  localparam [2:0] P_INGEST = 3'd1;
  localparam [2:0] P_FACE   = 3'd2;
  localparam [2:0] P_EYE    = 3'd3;
  localparam [2:0] P_GRAD   = 3'd4;
  localparam [2:0] P_FIT    = 3'd5;
  localparam [2:0] P_GAZE   = 3'd6;
  localparam [2:0] P_OUTPUT = 3'd7;

  localparam [21:0] LIMIT_INGEST = 22'd2000000;
  localparam [21:0] LIMIT_FACE   = 22'd3400000;
  localparam [21:0] LIMIT_EYE    = 22'd3780000;

  reg  [2:0]  phase_q;
  reg  [2:0]  phase_next;

  // ENABLE
  wire enable_sync;

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (enable_sync)
  );

  // CONFIGURATION SETS
  // The pending set is loaded by a commit and the active set at the start of
  // an analysis, each on its own gated clock. Both clocks also run during
  // reset, so that a simulator which sees no reset edge at time zero still
  // loads the reset values.
  wire        pending_clk;
  wire        active_clk;
  wire        analysis_start;
  reg  [21:0] pending_ingest_q;
  reg  [21:0] pending_face_q;
  reg  [21:0] pending_eye_q;
  reg  [23:0] pending_gaze_x_q;
  reg  [7:0]  pending_gaze_y_q;
  reg  [21:0] limit_ingest_q;
  reg  [21:0] limit_face_q;
  reg  [21:0] limit_eye_q;
  reg  [23:0] gaze_x_q;
  reg  [7:0]  gaze_y_q;

  clock_gate u_cg_pending (
    .clk     (clk),
    .en      (commit_load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  clock_gate u_cg_active (
    .clk     (clk),
    .en      (analysis_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_ingest_q <= LIMIT_INGEST;
      pending_face_q   <= LIMIT_FACE;
      pending_eye_q    <= LIMIT_EYE;
      pending_gaze_x_q <= 24'h0600FA;
      pending_gaze_y_q <= 8'h00;
    end else begin
      pending_ingest_q <= commit_data[21:0];
      pending_face_q   <= commit_data[43:22];
      pending_eye_q    <= commit_data[65:44];
      pending_gaze_x_q <= commit_data[89:66];
      pending_gaze_y_q <= commit_data[97:90];
    end
  end

  always @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_ingest_q <= LIMIT_INGEST;
      limit_face_q   <= LIMIT_FACE;
      limit_eye_q    <= LIMIT_EYE;
      gaze_x_q       <= 24'h0600FA;
      gaze_y_q       <= 8'h00;
    end else begin
      limit_ingest_q <= (pending_ingest_q > LIMIT_INGEST) ? LIMIT_INGEST : pending_ingest_q;
      limit_face_q   <= (pending_face_q > LIMIT_FACE) ? LIMIT_FACE : pending_face_q;
      limit_eye_q    <= (pending_eye_q > LIMIT_EYE) ? LIMIT_EYE : pending_eye_q;
      gaze_x_q       <= pending_gaze_x_q;
      gaze_y_q       <= pending_gaze_y_q;
    end
  end

  assign gaze_x = gaze_x_q;
  assign gaze_y = gaze_y_q;

  // FRAME PAIRING
  reg  [7:0]  frame_count_q;
  reg  [7:0]  pair_frame_q;
  reg         pair_open_q;
  reg         pair_open_plane_q;
  reg  [11:0] window_q;
  reg         table_busy_q;

  wire any_sof       = plane_sof | frame_sof;
  wire partner_sof   = pair_open_q & (pair_open_plane_q ? frame_sof : plane_sof);
  wire repeat_sof    = pair_open_q & (pair_open_plane_q ? plane_sof : frame_sof);
  wire window_end    = pair_open_q & (window_q == 12'd4095) & ~partner_sof;
  wire pair_start    = any_sof & (~pair_open_q | repeat_sof);
  wire pair_single   = pair_start & ~(plane_sof & frame_sof & ~pair_open_q);
  // A tuser inside a frame is already a stream error, not a second pairing error.
  wire repeat_error  = pair_open_q & (pair_open_plane_q ? (plane_sof & ~plane_error) : (frame_sof & ~frame_error));
  wire pairing_error = repeat_error | window_end;
  wire analyze_ok    = ~frame_count_q[0] & enable_sync & (phase_q == P_IDLE) & ~table_busy_q;

  assign analysis_start = pair_start & analyze_ok;

  // The pairing registers share the gated clock of the record and the event
  // counters, further down.
  wire frame_clk;

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_q     <= 8'd0;
      pair_frame_q      <= 8'd0;
      pair_open_q       <= 1'b0;
      pair_open_plane_q <= 1'b0;
      window_q          <= 12'd0;
    end else begin
      if (pair_start) begin
        frame_count_q <= frame_count_q + 8'd1;
        pair_open_q   <= pair_single;
        window_q      <= 12'd0;
        if (pair_single) begin
          pair_open_plane_q <= plane_sof;
        end
      end else if (partner_sof | window_end) begin
        pair_open_q <= 1'b0;
      end else if (pair_open_q) begin
        window_q <= window_q + 12'd1;
      end
      if (analysis_start) begin
        pair_frame_q <= frame_count_q;
      end
    end
  end

  // INGEST TRACKING
  // Each stream's part of the ingest follows the analysed pair's own frame on
  // that stream alone. The frame is the stream's start at analysis_start or,
  // for the partner, its start while the analysed pair is still open. An error
  // on that start beat ends the analysis, and so does an error inside the
  // frame, or a beat after its last line (an error without a start) before the
  // other stream's frame has ended. plane_done and frame_done pulse with a
  // frame's last beat; starts, errors and ends of later frames on a stream are
  // not the analysis's. The ingest ends two cycles after both frames have
  // ended, once their last words are written.
  reg  plane_live_q;      // inside the plane's own frame
  reg  frame_live_q;
  reg  plane_ended_q;     // own frame ended, and no start on the stream since
  reg  frame_ended_q;
  reg  plane_over_q;      // own frame ended
  reg  frame_over_q;
  reg  start_fault_q;     // error on a start beat at analysis_start
  reg  settle_q;          // both frames ended a cycle ago
  reg  analysed_open_q;

  wire in_ingest       = (phase_q == P_INGEST);
  wire partner_own     = in_ingest & analysed_open_q & partner_sof;
  wire plane_own_start = partner_own & ~pair_open_plane_q;
  wire frame_own_start = partner_own & pair_open_plane_q;
  wire plane_fault     = plane_error & (plane_own_start | plane_live_q |
                                        (plane_ended_q & ~plane_sof & ~frame_over_q));
  wire frame_fault     = frame_error & (frame_own_start | frame_live_q |
                                        (frame_ended_q & ~frame_sof & ~plane_over_q));
  wire ingest_error    = in_ingest & (start_fault_q | plane_fault | frame_fault |
                                      (analysed_open_q & pairing_error));
  wire ingest_done     = in_ingest & settle_q;

  assign plane_capture = in_ingest & plane_live_q;
  assign frame_capture = in_ingest & frame_live_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_live_q    <= 1'b0;
      frame_live_q    <= 1'b0;
      plane_ended_q   <= 1'b0;
      frame_ended_q   <= 1'b0;
      plane_over_q    <= 1'b0;
      frame_over_q    <= 1'b0;
      start_fault_q   <= 1'b0;
      settle_q        <= 1'b0;
      analysed_open_q <= 1'b0;
    end else begin
      start_fault_q <= analysis_start & ((plane_sof & plane_error) | (frame_sof & frame_error));
      settle_q      <= in_ingest & plane_over_q & frame_over_q;
      if (analysis_start) begin
        plane_live_q    <= plane_sof & ~plane_error;
        frame_live_q    <= frame_sof & ~frame_error;
        plane_ended_q   <= 1'b0;
        frame_ended_q   <= 1'b0;
        plane_over_q    <= 1'b0;
        frame_over_q    <= 1'b0;
        analysed_open_q <= pair_single;
      end else if (in_ingest) begin
        plane_live_q  <= (plane_live_q | plane_own_start) & ~plane_error & ~plane_done;
        frame_live_q  <= (frame_live_q | frame_own_start) & ~frame_error & ~frame_done;
        plane_ended_q <= (plane_ended_q & ~plane_sof) | (plane_live_q & plane_done);
        frame_ended_q <= (frame_ended_q & ~frame_sof) | (frame_live_q & frame_done);
        plane_over_q  <= plane_over_q | (plane_live_q & plane_done);
        frame_over_q  <= frame_over_q | (frame_live_q & frame_done);
        if (partner_sof | window_end) begin
          analysed_open_q <= 1'b0;
        end
      end
    end
  end

  // BUDGET COUNTER
  reg  [21:0] budget_q;
  reg         ingest_over_q;
  reg         face_over_q;
  reg         eye_over_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_q      <= 22'd0;
      ingest_over_q <= 1'b0;
      face_over_q   <= 1'b0;
      eye_over_q    <= 1'b0;
    end else begin
      if (analysis_start) begin
        budget_q <= 22'd1;
      end else if (phase_q != P_IDLE) begin
        budget_q <= budget_q + 22'd1;
      end
      ingest_over_q <= (phase_q != P_IDLE) & (budget_q >= limit_ingest_q);
      face_over_q   <= (phase_q != P_IDLE) & (budget_q >= limit_face_q);
      eye_over_q    <= (phase_q != P_IDLE) & (budget_q >= limit_eye_q);
    end
  end

  assign eng_stop = pass_eye ? eye_over_q : face_over_q;

  // RESULTS OF THE ANALYSIS
  reg         error_q;
  reg         timeout_q;
  reg         budget_cut_q;
  reg         face_valid_q;
  reg  [7:0]  face_x_q;
  reg  [6:0]  face_y_q;
  reg  [7:0]  last_x_q;
  reg  [6:0]  last_y_q;
  reg         eye_valid_q [0:1];
  reg  [6:0]  eye_x_q [0:1];
  reg  [4:0]  eye_y_q [0:1];
  reg  [6:0]  pupil_x_q [0:1];
  reg  [4:0]  pupil_y_q [0:1];
  reg  [3:0]  offset_x_q [0:1];
  reg  [2:0]  offset_y_q [0:1];
  reg  [3:0]  eye_open_q [0:1];
  reg         eye_side_q;
  reg  [2:0]  region_q;

  wire ingest_timeout = in_ingest & ingest_over_q & ~ingest_done;

  // PHASE SEQUENCE
  always @(*) begin
    phase_next = phase_q;
    case (phase_q)
      P_IDLE: begin
        if (analysis_start) begin
          phase_next = P_INGEST;
        end
      end
      P_INGEST: begin
        if (ingest_error | ingest_timeout) begin
          phase_next = P_OUTPUT;
        end else if (ingest_done) begin
          phase_next = P_FACE;
        end
      end
      P_FACE: begin
        if (pass_done) begin
          phase_next = face_found ? P_EYE : P_GAZE;
        end
      end
      P_EYE: begin
        if (pass_done) begin
          phase_next = (left_found | right_found) ? P_GRAD : P_GAZE;
        end
      end
      P_GRAD: begin
        if (grad_done) begin
          phase_next = P_FIT;
        end
      end
      P_FIT: begin
        if (fit_done) begin
          phase_next = (~eye_side_q & eye_valid_q[1]) ? P_GRAD : P_GAZE;
        end
      end
      P_GAZE: begin
        if (gaze_done) begin
          phase_next = P_OUTPUT;
        end
      end
      default: begin
        phase_next = P_IDLE;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q    <= P_IDLE;
      pass_start <= 1'b0;
      pass_eye   <= 1'b0;
      grad_start <= 1'b0;
      fit_start  <= 1'b0;
      gaze_start <= 1'b0;
      core_idle  <= 1'b1;
      core_quiet <= 1'b0;
    end else begin
      phase_q    <= phase_next;
      pass_start <= (phase_next != phase_q) & ((phase_next == P_FACE) | (phase_next == P_EYE));
      grad_start <= (phase_next != phase_q) & (phase_next == P_GRAD);
      fit_start  <= (phase_next != phase_q) & (phase_next == P_FIT);
      gaze_start <= (phase_next != phase_q) & (phase_next == P_GAZE);
      if ((phase_next != phase_q) & ((phase_next == P_FACE) | (phase_next == P_EYE))) begin
        pass_eye <= (phase_next == P_EYE);
      end
      core_idle  <= (phase_next == P_IDLE);
      core_quiet <= (phase_next == P_IDLE) & ~enable_sync;
    end
  end

  // Error and cut flags can load in any phase.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q      <= 1'b0;
      timeout_q    <= 1'b0;
      budget_cut_q <= 1'b0;
    end else begin
      if (analysis_start) begin
        error_q      <= 1'b0;
        timeout_q    <= 1'b0;
        budget_cut_q <= 1'b0;
      end
      if (ingest_error) begin
        error_q <= 1'b1;
      end
      if (ingest_timeout & ~ingest_error) begin
        timeout_q <= 1'b1;
      end
      if (pass_done & pass_cut) begin
        budget_cut_q <= 1'b1;
      end
    end
  end

  // The other results and the run counters load only at the start of an
  // analysis, in a phase after the ingest or on an engine count, so their
  // clock stops while the core waits or ingests. Like the configuration
  // clocks, the gates of registers with a reset also open during reset.
  wire analysis_clk;

  clock_gate u_cg_ctrl_analysis (
    .clk     (clk),
    .en      (analysis_start | (phase_q[2:1] != 2'b00) | eng_pair_cycle | eng_pair_slot | eng_turn_cycle |
              eng_tail_cycle | fit_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (analysis_clk)
  );

  always @(posedge analysis_clk or negedge rst_n) begin
    if (!rst_n) begin
      face_valid_q  <= 1'b0;
      face_x_q      <= 8'd0;
      face_y_q      <= 7'd0;
      last_x_q      <= 8'd68;
      last_y_q      <= 7'd48;
      eye_valid_q[0] <= 1'b0;
      eye_valid_q[1] <= 1'b0;
      eye_x_q[0]    <= 7'd0;
      eye_x_q[1]    <= 7'd0;
      eye_y_q[0]    <= 5'd0;
      eye_y_q[1]    <= 5'd0;
      pupil_x_q[0]  <= 7'd0;
      pupil_x_q[1]  <= 7'd0;
      pupil_y_q[0]  <= 5'd0;
      pupil_y_q[1]  <= 5'd0;
      offset_x_q[0] <= 4'd0;
      offset_x_q[1] <= 4'd0;
      offset_y_q[0] <= 3'd0;
      offset_y_q[1] <= 3'd0;
      eye_open_q[0] <= 4'd0;
      eye_open_q[1] <= 4'd0;
      eye_side_q    <= 1'b0;
      region_q      <= 3'd0;
    end else begin
      if (analysis_start) begin
        face_valid_q   <= 1'b0;
        eye_valid_q[0] <= 1'b0;
        eye_valid_q[1] <= 1'b0;
        region_q       <= 3'd0;
      end
      if ((phase_q == P_FACE) & pass_done) begin
        face_valid_q <= face_found;
        face_x_q     <= face_x;
        face_y_q     <= face_y;
      end
      if ((phase_q == P_EYE) & pass_done) begin
        eye_valid_q[0] <= left_found;
        eye_valid_q[1] <= right_found;
        eye_x_q[0]     <= left_x;
        eye_y_q[0]     <= left_y;
        eye_x_q[1]     <= right_x;
        eye_y_q[1]     <= right_y;
        eye_side_q     <= ~left_found;
      end
      if ((phase_q == P_GRAD) & grad_done) begin
        eye_open_q[eye_side_q] <= grad_openness;
      end
      if ((phase_q == P_FIT) & fit_done) begin
        pupil_x_q[eye_side_q]  <= fit_pupil_x;
        pupil_y_q[eye_side_q]  <= fit_pupil_y;
        offset_x_q[eye_side_q] <= fit_offset_x;
        offset_y_q[eye_side_q] <= fit_offset_y;
        if (~eye_side_q & eye_valid_q[1]) begin
          eye_side_q <= 1'b1;
        end
      end
      if ((phase_q == P_GAZE) & gaze_done) begin
        region_q <= gaze_region;
      end
      if ((phase_q == P_OUTPUT) & face_valid_q) begin
        last_x_q <= face_x_q;
        last_y_q <= face_y_q;
      end
    end
  end

  assign last_box_x = last_x_q;
  assign last_box_y = last_y_q;
  assign face_box_x = face_x_q;
  assign face_box_y = face_y_q;
  assign patch_x    = eye_x_q[eye_side_q];
  assign patch_y    = eye_y_q[eye_side_q];

  assign gaze_left_valid     = eye_valid_q[0];
  assign gaze_left_offset_x  = offset_x_q[0];
  assign gaze_left_offset_y  = offset_y_q[0];
  assign gaze_right_valid    = eye_valid_q[1];
  assign gaze_right_offset_x = offset_x_q[1];
  assign gaze_right_offset_y = offset_y_q[1];

  assign phase_face   = (phase_q == P_FACE);
  assign phase_eye    = (phase_q == P_EYE);
  assign phase_grad   = (phase_q == P_GRAD);
  assign phase_fit    = (phase_q == P_FIT);

  // RECORD
  // Every result is cleared at the start of an analysis, and an error record
  // leaves the phases before the first pass, so its fields stay zero.
  wire        left_ok  = eye_valid_q[0];
  wire        right_ok = eye_valid_q[1];
  wire        face_ok  = face_valid_q;

  reg  [63:0] record_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_push <= 1'b0;
    end else begin
      result_push <= (phase_q == P_OUTPUT);
    end
  end

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= 64'd0;
    end else begin
      if (phase_q == P_OUTPUT) begin
        record_q[7:0]   <= face_ok ? face_x_q : 8'd0;
        record_q[14:8]  <= face_ok ? face_y_q : 7'd0;
        record_q[15]    <= face_ok;
        record_q[22:16] <= left_ok ? pupil_x_q[0] : 7'd0;
        record_q[27:23] <= left_ok ? pupil_y_q[0] : 5'd0;
        record_q[31:28] <= left_ok ? eye_open_q[0] : 4'd0;
        record_q[38:32] <= right_ok ? pupil_x_q[1] : 7'd0;
        record_q[43:39] <= right_ok ? pupil_y_q[1] : 5'd0;
        record_q[47:44] <= right_ok ? eye_open_q[1] : 4'd0;
        record_q[50:48] <= region_q;
        record_q[51]    <= left_ok;
        record_q[52]    <= right_ok;
        record_q[53]    <= budget_cut_q;
        record_q[54]    <= error_q;
        record_q[55]    <= timeout_q;
        record_q[63:56] <= pair_frame_q;
      end
    end
  end

  assign result_data = record_q;

  // RECORD CROSSING
  // The newest record replaces one that has not yet crossed, and a drop
  // stays flagged until a record carries it.
  reg record_pending_q;
  reg record_drop_q;

  assign record_send = record_pending_q & record_free;
  assign record_data = {record_drop_q | (result_push & result_dropped), record_q};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending_q <= 1'b0;
      record_drop_q    <= 1'b0;
    end else begin
      if (result_push) begin
        record_pending_q <= 1'b1;
      end else if (record_send) begin
        record_pending_q <= 1'b0;
      end
      if (result_push & result_dropped) begin
        record_drop_q <= 1'b1;
      end else if (record_send) begin
        record_drop_q <= 1'b0;
      end
    end
  end

  // PERFORMANCE COUNTERS
  reg  [21:0] run_pair_cycles_q;
  reg  [21:0] run_pair_slots_q;
  reg  [21:0] run_turn_cycles_q;
  reg  [21:0] run_tail_cycles_q;
  reg  [15:0] run_fit_cycles_q;
  reg  [21:0] perf_pair_cycles_q;
  reg  [21:0] perf_pair_slots_q;
  reg  [21:0] perf_turn_cycles_q;
  reg  [21:0] perf_tail_cycles_q;
  reg  [15:0] perf_fit_cycles_q;
  reg  [21:0] perf_analysis_q;
  reg  [23:0] frames_dropped_q;
  reg  [23:0] records_dropped_q;
  reg  [23:0] stream_errors_q;

  wire frame_dropped = pair_start & ~frame_count_q[0] & enable_sync & ~analyze_ok;
  wire [1:0] error_events = {1'b0, plane_error} + {1'b0, frame_error} + {1'b0, pairing_error};

  always @(posedge analysis_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pair_cycles_q <= 22'd0;
      run_pair_slots_q  <= 22'd0;
      run_turn_cycles_q <= 22'd0;
      run_tail_cycles_q <= 22'd0;
      run_fit_cycles_q  <= 16'd0;
    end else if (analysis_start) begin
      run_pair_cycles_q <= 22'd0;
      run_pair_slots_q  <= 22'd0;
      run_turn_cycles_q <= 22'd0;
      run_tail_cycles_q <= 22'd0;
      run_fit_cycles_q  <= 16'd0;
    end else begin
      if (eng_pair_cycle) begin
        run_pair_cycles_q <= run_pair_cycles_q + 22'd1;
      end
      if (eng_pair_slot) begin
        run_pair_slots_q <= run_pair_slots_q + 22'd1;
      end
      if (eng_turn_cycle) begin
        run_turn_cycles_q <= run_turn_cycles_q + 22'd1;
      end
      if (eng_tail_cycle) begin
        run_tail_cycles_q <= run_tail_cycles_q + 22'd1;
      end
      if (fit_start) begin
        run_fit_cycles_q <= 16'd1;
      end else if (phase_q == P_FIT) begin
        run_fit_cycles_q <= run_fit_cycles_q + 16'd1;
      end
    end
  end

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_pair_cycles_q <= 22'd0;
      perf_pair_slots_q  <= 22'd0;
      perf_turn_cycles_q <= 22'd0;
      perf_tail_cycles_q <= 22'd0;
      perf_fit_cycles_q  <= 16'd0;
      perf_analysis_q    <= 22'd0;
    end else if (phase_q == P_OUTPUT) begin
      perf_pair_cycles_q <= run_pair_cycles_q;
      perf_pair_slots_q  <= run_pair_slots_q;
      perf_turn_cycles_q <= run_turn_cycles_q;
      perf_tail_cycles_q <= run_tail_cycles_q;
      perf_fit_cycles_q  <= run_fit_cycles_q;
      perf_analysis_q    <= budget_q;
    end
  end

  // Events are registered before they are counted, to keep the increments
  // off the pairing and queue logic. The counters wrap at 24 bits.
  reg        frame_dropped_q;
  reg        record_dropped_q;
  reg  [1:0] error_events_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped_q  <= 1'b0;
      record_dropped_q <= 1'b0;
      error_events_q   <= 2'd0;
    end else begin
      frame_dropped_q  <= frame_dropped;
      record_dropped_q <= result_push & result_dropped;
      error_events_q   <= error_events;
    end
  end

  // The pairing registers load on a start of frame or while a pair is open,
  // the record and the performance registers in the output phase, and the
  // event counters on a registered event. That is a few cycles a frame.
  clock_gate u_cg_ctrl_frame (
    .clk     (clk),
    .en      (any_sof | pair_open_q | (phase_q == P_OUTPUT) | frame_dropped_q | record_dropped_q |
              (error_events_q != 2'd0) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_dropped_q  <= 24'd0;
      records_dropped_q <= 24'd0;
      stream_errors_q   <= 24'd0;
    end else begin
      if (frame_dropped_q) begin
        frames_dropped_q <= frames_dropped_q + 24'd1;
      end
      if (record_dropped_q) begin
        records_dropped_q <= records_dropped_q + 24'd1;
      end
      if (error_events_q != 2'd0) begin
        stream_errors_q <= stream_errors_q + {22'd0, error_events_q};
      end
    end
  end

  // CORE-SPACE ACCESS
  // Word address bits 11:10 select the space: 0 core registers, 1 FEAT0, 2 FEAT1.
  localparam [1:0] T_IDLE  = 2'd0;
  localparam [1:0] T_READ  = 2'd1;
  localparam [1:0] T_REPLY = 2'd2;

  reg  [1:0]  table_state_q;
  reg  [1:0]  read_wait_q;
  reg         read_feat1_q;
  reg  [31:0] response_data_q;
  reg         response_error_q;
  reg  [31:0] register_value;

  wire        access_write = access_data[44];
  wire [11:0] access_word  = access_data[43:32];
  wire        access_table = (access_word[11:10] == 2'b01) | (access_word[11:10] == 2'b10);
  wire        engine_free  = (phase_q == P_IDLE) & ~analysis_start;

  always @(*) begin
    register_value = 32'd0;
    case (access_word[9:0])
      10'h040: register_value = {10'd0, perf_pair_cycles_q};
      10'h041: register_value = {10'd0, perf_pair_slots_q};
      10'h042: register_value = {10'd0, perf_turn_cycles_q};
      10'h043: register_value = {10'd0, perf_tail_cycles_q};
      10'h044: register_value = {16'd0, perf_fit_cycles_q};
      10'h045: register_value = {10'd0, perf_analysis_q};
      10'h046: register_value = {8'd0, frames_dropped_q};
      10'h047: register_value = {8'd0, records_dropped_q};
      10'h048: register_value = {8'd0, stream_errors_q};
      default: register_value = 32'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state_q    <= T_IDLE;
      table_busy_q     <= 1'b0;
      table_feat0_req  <= 1'b0;
      table_feat1_req  <= 1'b0;
      access_reply     <= 1'b0;
      read_wait_q      <= 2'd0;
      read_feat1_q     <= 1'b0;
      response_error_q <= 1'b1;
    end else begin
      access_reply    <= 1'b0;
      table_feat0_req <= 1'b0;
      table_feat1_req <= 1'b0;
      case (table_state_q)
        T_IDLE: begin
          if (access_load) begin
            if (!access_table) begin
              response_error_q <= 1'b0;
              access_reply     <= 1'b1;
            end else if (!engine_free) begin
              response_error_q <= 1'b1;
              access_reply     <= 1'b1;
            end else begin
              table_busy_q    <= 1'b1;
              table_feat0_req <= ~access_word[11];
              table_feat1_req <= access_word[11];
              read_feat1_q    <= access_word[11];
              read_wait_q     <= 2'd0;
              table_state_q   <= access_write ? T_REPLY : T_READ;
            end
          end
        end
        T_READ: begin
          read_wait_q <= read_wait_q + 2'd1;
          if (read_wait_q == 2'd3) begin
            table_state_q <= T_REPLY;
          end
        end
        default: begin
          table_busy_q     <= 1'b0;
          response_error_q <= 1'b0;
          access_reply     <= 1'b1;
          table_state_q    <= T_IDLE;
        end
      endcase
    end
  end

  // Table request and response data need no reset. They load only on a
  // request from the crossing or at the end of a table read.
  wire table_clk;

  clock_gate u_cg_ctrl_table (
    .clk     (clk),
    .en      (access_load | (table_state_q == T_READ)),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always @(posedge table_clk) begin
    if ((table_state_q == T_IDLE) & access_load) begin
      table_we      <= access_write;
      table_addr    <= access_word[9:1];
      table_wdata   <= access_data[31:0];
      table_mask_hi <= access_word[0];
      if (!access_table) begin
        response_data_q <= register_value;
      end
    end
    if ((table_state_q == T_READ) & (read_wait_q == 2'd3)) begin
      if (read_feat1_q) begin
        response_data_q <= table_mask_hi ? feat1_rdata[63:32] : feat1_rdata[31:0];
      end else begin
        response_data_q <= table_mask_hi ? feat0_rdata[63:32] : feat0_rdata[31:0];
      end
    end
  end

  assign access_response = {response_error_q, response_data_q};
  assign table_busy      = table_busy_q;

endmodule
