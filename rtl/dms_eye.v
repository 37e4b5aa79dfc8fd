// Eye-state and gaze-region detector top level.
module dms_eye #(
  parameter PUPIL_LANES = 4
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        hclk,
  input  wire        hresetn,

  input  wire [15:0] s_axis_plane_tdata,
  input  wire        s_axis_plane_tvalid,
  output wire        s_axis_plane_tready,
  input  wire        s_axis_plane_tlast,
  input  wire        s_axis_plane_tuser,

  input  wire [15:0] s_axis_frame_tdata,
  input  wire        s_axis_frame_tvalid,
  output wire        s_axis_frame_tready,
  input  wire        s_axis_frame_tlast,
  input  wire        s_axis_frame_tuser,

  output wire [63:0] res_data,
  output wire        res_valid,
  input  wire        res_ready,

  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,
  output wire        irq,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // RESET AND PORT GATING
  // The synchronised reset doubles as the core-ready flag. The raw reset
  // closes the ports at once, before the synchroniser has acted.
  wire rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  wire core_ready = rst_n;
  wire port_open  = rst_core_n & core_ready;

  assign s_axis_plane_tready = port_open;
  assign s_axis_frame_tready = port_open;

  // Scan chains are stitched in the layout, which rewires these ports.
  assign scan_out = 8'd0;

  // MEMORY PORTS
  wire [4:0]  plane_req;
  wire [4:0]  plane_we;
  wire [8:0]  plane_addr;
  wire [63:0] plane_wdata;
  wire [63:0] plane_rdata [0:4];
  wire        eye_req;
  wire        eye_we;
  wire [8:0]  eye_addr;
  wire [63:0] eye_wdata;
  wire [63:0] eye_rdata;
  wire        int0_req;
  wire        int0_we;
  wire [8:0]  int0_addr;
  wire [63:0] int0_wdata;
  wire [63:0] int0_rdata;
  wire        int1_req;
  wire        int1_we;
  wire [8:0]  int1_addr;
  wire [63:0] int1_wdata;
  wire [63:0] int1_rdata;
  wire        feat0_req;
  wire        feat1_req;
  wire        feat_we;
  wire [8:0]  feat0_addr;
  wire [8:0]  feat1_addr;
  wire [63:0] feat_wdata;
  wire [63:0] feat_wmask;
  wire [63:0] feat0_rdata;
  wire [63:0] feat1_rdata;

  // UNIT SIGNALS
  wire        phase_face;
  wire        phase_eye;
  wire        phase_grad;
  wire        phase_fit;
  wire        table_busy;
  wire        plane_capture;
  wire        frame_capture;
  wire [7:0]  last_box_x;
  wire [6:0]  last_box_y;
  wire [7:0]  face_box_x;
  wire [6:0]  face_box_y;

  wire        plane_sof;
  wire        plane_done;
  wire        plane_error;
  wire [4:0]  ingest_plane_req;
  wire [8:0]  ingest_plane_addr;
  wire [63:0] ingest_plane_wdata;

  wire        frame_sof;
  wire        frame_done;
  wire        frame_error;
  wire        resampler_clock_enable;
  wire        resampler_eye_req;
  wire [8:0]  resampler_eye_addr;
  wire [63:0] resampler_eye_wdata;

  wire        engine_plane_req;
  wire [2:0]  engine_plane_sel;
  wire [8:0]  engine_plane_addr;
  wire [63:0] engine_plane_rdata;
  wire        engine_eye_req;
  wire [8:0]  engine_eye_addr;

  wire        pass_start;
  wire        pass_eye;
  wire        eng_stop;
  wire        pass_done;
  wire        pass_cut;
  wire        face_found;
  wire [7:0]  face_x;
  wire [6:0]  face_y;
  wire        left_found;
  wire [6:0]  left_x;
  wire [4:0]  left_y;
  wire        right_found;
  wire [6:0]  right_x;
  wire [4:0]  right_y;
  wire        build_active;
  wire        cascade_feat0_req;
  wire [8:0]  cascade_feat0_addr;
  wire        cascade_feat1_req;
  wire [8:0]  cascade_feat1_addr;
  wire        eng_pair_cycle;
  wire        eng_pair_slot;
  wire        eng_turn_cycle;
  wire        eng_tail_cycle;

  wire        grad_start;
  wire [6:0]  patch_x;
  wire [4:0]  patch_y;
  wire        grad_done;
  wire        grad_eye_req;
  wire        grad_eye_we;
  wire [8:0]  grad_eye_addr;
  wire [63:0] grad_eye_wdata;
  wire        grad_valid;
  wire [7:0]  grad_y;
  wire [3:0]  openness;

  wire        fit_start;
  wire        fit_done;
  wire        pupil_clock_enable;
  wire        fit_eye_req;
  wire [8:0]  fit_eye_addr;
  wire [6:0]  fit_pupil_x;
  wire [4:0]  fit_pupil_y;
  wire [3:0]  fit_offset_x;
  wire [2:0]  fit_offset_y;

  wire        gaze_start;
  wire        gaze_left_valid;
  wire [3:0]  gaze_left_offset_x;
  wire [2:0]  gaze_left_offset_y;
  wire        gaze_right_valid;
  wire [3:0]  gaze_right_offset_x;
  wire [2:0]  gaze_right_offset_y;
  wire [23:0] gaze_x;
  wire [7:0]  gaze_y;
  wire        gaze_done;
  wire [2:0]  gaze_region;

  wire        table_feat0_req;
  wire        table_feat1_req;
  wire        table_we;
  wire [8:0]  table_addr;
  wire [31:0] table_wdata;
  wire        table_mask_hi;

  wire        result_push;
  wire [63:0] result_data;
  wire        result_dropped;
  wire        result_valid;

  wire        core_idle;
  wire        core_quiet;
  wire        enable;
  wire        access_send;
  wire [44:0] access_data;
  wire        access_abort;
  wire        access_free;
  wire        access_done;
  wire [32:0] access_response;
  wire        access_load;
  wire [44:0] access_core_data;
  wire        access_reply;
  wire [32:0] access_core_response;
  wire        commit_send;
  wire [97:0] commit_data;
  wire        commit_abort;
  wire        commit_free;
  wire        commit_busy;
  wire        commit_load;
  wire [97:0] commit_core_data;
  wire        record_send;
  wire [64:0] record_data;
  wire        record_free;
  wire        record_load;
  wire [64:0] record_hclk_data;

  // CLOCK GATES
  wire lanes_clk;
  wire pupil_lanes_clk;
  wire builder_clk;
  wire resampler_clk;

  // The cascade engine, lanes included, runs from its start pulse through
  // its done pulse, which is the face or eye pass phase of the core.
  clock_gate u_cg_lanes (
    .clk     (clk_core),
    .en      (phase_face | phase_eye),
    .scan_en (scan_en),
    .gclk    (lanes_clk)
  );

  clock_gate u_cg_pupil_lanes (
    .clk     (clk_core),
    .en      (pupil_clock_enable),
    .scan_en (scan_en),
    .gclk    (pupil_lanes_clk)
  );

  clock_gate u_cg_builder (
    .clk     (clk_core),
    .en      (build_active),
    .scan_en (scan_en),
    .gclk    (builder_clk)
  );

  clock_gate u_cg_resampler (
    .clk     (clk_core),
    .en      (resampler_clock_enable),
    .scan_en (scan_en),
    .gclk    (resampler_clk)
  );

  // INGEST
  plane_ingest u_plane_ingest (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s_tdata     (s_axis_plane_tdata),
    .s_tvalid    (s_axis_plane_tvalid),
    .s_tready    (core_ready),
    .s_tlast     (s_axis_plane_tlast),
    .s_tuser     (s_axis_plane_tuser),
    .capture_ok  (plane_capture),
    .sof         (plane_sof),
    .done        (plane_done),
    .error       (plane_error),
    .plane_req   (ingest_plane_req),
    .plane_addr  (ingest_plane_addr),
    .plane_wdata (ingest_plane_wdata)
  );

  eye_resampler u_eye_resampler (
    .clk               (clk_core),
    .band_clk          (resampler_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s_tdata           (s_axis_frame_tdata),
    .s_tvalid          (s_axis_frame_tvalid),
    .s_tready          (core_ready),
    .s_tlast           (s_axis_frame_tlast),
    .s_tuser           (s_axis_frame_tuser),
    .capture_ok        (frame_capture),
    .last_x            (last_box_x),
    .last_y            (last_box_y),
    .sof               (frame_sof),
    .done              (frame_done),
    .error             (frame_error),
    .band_clock_enable (resampler_clock_enable),
    .eye_req           (resampler_eye_req),
    .eye_addr          (resampler_eye_addr),
    .eye_wdata         (resampler_eye_wdata)
  );

  // INTEGRAL BAND AND CASCADE
  cascade_engine u_cascade (
    .clk            (lanes_clk),
    .clk_build      (builder_clk),
    .rst_n          (rst_n),
    .build_active   (build_active),
    .start          (pass_start),
    .pass_eye       (pass_eye),
    .face_box_x     (face_box_x),
    .face_box_y     (face_box_y),
    .last_box_x     (last_box_x),
    .last_box_y     (last_box_y),
    .eng_stop       (eng_stop),
    .done           (pass_done),
    .cut            (pass_cut),
    .face_valid     (face_found),
    .face_x         (face_x),
    .face_y         (face_y),
    .left_valid     (left_found),
    .left_x         (left_x),
    .left_y         (left_y),
    .right_valid    (right_found),
    .right_x        (right_x),
    .right_y        (right_y),
    .eng_pair_cycle (eng_pair_cycle),
    .eng_pair_slot  (eng_pair_slot),
    .eng_turn_cycle (eng_turn_cycle),
    .eng_tail_cycle (eng_tail_cycle),
    .int0_req       (int0_req),
    .int0_we        (int0_we),
    .int0_addr      (int0_addr),
    .int0_wdata     (int0_wdata),
    .int0_rdata     (int0_rdata),
    .int1_req       (int1_req),
    .int1_we        (int1_we),
    .int1_addr      (int1_addr),
    .int1_wdata     (int1_wdata),
    .int1_rdata     (int1_rdata),
    .feat0_req      (cascade_feat0_req),
    .feat0_addr     (cascade_feat0_addr),
    .feat0_rdata    (feat0_rdata),
    .feat1_req      (cascade_feat1_req),
    .feat1_addr     (cascade_feat1_addr),
    .feat1_rdata    (feat1_rdata),
    .plane_req      (engine_plane_req),
    .plane_sel      (engine_plane_sel),
    .plane_addr     (engine_plane_addr),
    .plane_rdata    (engine_plane_rdata),
    .eye_req        (engine_eye_req),
    .eye_addr       (engine_eye_addr),
    .eye_rdata      (eye_rdata)
  );

  // PUPIL FITS AND GAZE
  pupil_gradient u_pupil_gradient (
    .clk_free   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (grad_start),
    .patch_x    (patch_x),
    .patch_y    (patch_y),
    .done       (grad_done),
    .eye_req    (grad_eye_req),
    .eye_we     (grad_eye_we),
    .eye_addr   (grad_eye_addr),
    .eye_wdata  (grad_eye_wdata),
    .eye_rdata  (eye_rdata),
    .grad_valid (grad_valid),
    .grad_y     (grad_y)
  );

  iris_projection u_iris_projection (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (grad_start),
    .grad_valid (grad_valid),
    .grad_y     (grad_y),
    .openness   (openness)
  );

  pupil_fit #(
    .PUPIL_LANES (PUPIL_LANES)
  ) u_pupil_fit (
    .clk               (clk_core),
    .lane_clk          (pupil_lanes_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (fit_start),
    .patch_x           (patch_x),
    .patch_y           (patch_y),
    .done              (fit_done),
    .lane_clock_enable (pupil_clock_enable),
    .eye_req           (fit_eye_req),
    .eye_addr          (fit_eye_addr),
    .eye_rdata         (eye_rdata),
    .pupil_x           (fit_pupil_x),
    .pupil_y           (fit_pupil_y),
    .offset_x          (fit_offset_x),
    .offset_y          (fit_offset_y)
  );

  gaze_classifier u_gaze_classifier (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .start          (gaze_start),
    .left_valid     (gaze_left_valid),
    .left_offset_x  (gaze_left_offset_x),
    .left_offset_y  (gaze_left_offset_y),
    .right_valid    (gaze_right_valid),
    .right_offset_x (gaze_right_offset_x),
    .right_offset_y (gaze_right_offset_y),
    .gaze_x         (gaze_x),
    .gaze_y         (gaze_y),
    .region         (gaze_region),
    .done           (gaze_done)
  );

  // CONTROL
  core_ctrl u_core_ctrl (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .core_idle           (core_idle),
    .core_quiet          (core_quiet),
    .plane_sof           (plane_sof),
    .plane_done          (plane_done),
    .plane_error         (plane_error),
    .frame_sof           (frame_sof),
    .frame_done          (frame_done),
    .frame_error         (frame_error),
    .plane_capture       (plane_capture),
    .frame_capture       (frame_capture),
    .last_box_x          (last_box_x),
    .last_box_y          (last_box_y),
    .pass_start          (pass_start),
    .pass_eye            (pass_eye),
    .eng_stop            (eng_stop),
    .pass_done           (pass_done),
    .pass_cut            (pass_cut),
    .face_found          (face_found),
    .face_x              (face_x),
    .face_y              (face_y),
    .left_found          (left_found),
    .left_x              (left_x),
    .left_y              (left_y),
    .right_found         (right_found),
    .right_x             (right_x),
    .right_y             (right_y),
    .face_box_x          (face_box_x),
    .face_box_y          (face_box_y),
    .eng_pair_cycle      (eng_pair_cycle),
    .eng_pair_slot       (eng_pair_slot),
    .eng_turn_cycle      (eng_turn_cycle),
    .eng_tail_cycle      (eng_tail_cycle),
    .grad_start          (grad_start),
    .patch_x             (patch_x),
    .patch_y             (patch_y),
    .grad_done           (grad_done),
    .grad_openness       (openness),
    .fit_start           (fit_start),
    .fit_done            (fit_done),
    .fit_pupil_x         (fit_pupil_x),
    .fit_pupil_y         (fit_pupil_y),
    .fit_offset_x        (fit_offset_x),
    .fit_offset_y        (fit_offset_y),
    .gaze_start          (gaze_start),
    .gaze_left_valid     (gaze_left_valid),
    .gaze_left_offset_x  (gaze_left_offset_x),
    .gaze_left_offset_y  (gaze_left_offset_y),
    .gaze_right_valid    (gaze_right_valid),
    .gaze_right_offset_x (gaze_right_offset_x),
    .gaze_right_offset_y (gaze_right_offset_y),
    .gaze_x              (gaze_x),
    .gaze_y              (gaze_y),
    .gaze_done           (gaze_done),
    .gaze_region         (gaze_region),
    .phase_face          (phase_face),
    .phase_eye           (phase_eye),
    .phase_grad          (phase_grad),
    .phase_fit           (phase_fit),
    .table_busy          (table_busy),
    .table_feat0_req     (table_feat0_req),
    .table_feat1_req     (table_feat1_req),
    .table_we            (table_we),
    .table_addr          (table_addr),
    .table_wdata         (table_wdata),
    .table_mask_hi       (table_mask_hi),
    .feat0_rdata         (feat0_rdata),
    .feat1_rdata         (feat1_rdata),
    .access_load         (access_load),
    .access_data         (access_core_data),
    .access_reply        (access_reply),
    .access_response     (access_core_response),
    .commit_load         (commit_load),
    .commit_data         (commit_core_data),
    .record_send         (record_send),
    .record_data         (record_data),
    .record_free         (record_free),
    .result_push         (result_push),
    .result_data         (result_data),
    .result_dropped      (result_dropped)
  );

  result_port u_result_port (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (result_push),
    .push_data (result_data),
    .dropped   (result_dropped),
    .valid     (result_valid),
    .data      (res_data),
    .ready     (res_ready)
  );

  assign res_valid = result_valid & port_open;

  // AHB REGISTERS AND CROSSINGS
  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .irq             (irq),
    .core_idle       (core_idle),
    .core_quiet      (core_quiet),
    .core_ready      (core_ready),
    .enable          (enable),
    .access_send     (access_send),
    .access_data     (access_data),
    .access_abort    (access_abort),
    .access_free     (access_free),
    .access_done     (access_done),
    .access_response (access_response),
    .commit_send     (commit_send),
    .commit_data     (commit_data),
    .commit_abort    (commit_abort),
    .commit_free     (commit_free),
    .commit_busy     (commit_busy),
    .record_load     (record_load),
    .record_data     (record_hclk_data)
  );

  cdc_handshake #(
    .DATA_WIDTH     (45),
    .RESPONSE_WIDTH (33),
    .STALE_GUARD    (1)
  ) u_cdc_access (
    .src_clk      (hclk),
    .src_rst_n    (hresetn),
    .scan_en      (scan_en),
    .src_send     (access_send),
    .src_data     (access_data),
    .src_abort    (access_abort),
    .src_free     (access_free),
    .src_busy     (),
    .src_done     (access_done),
    .src_response (access_response),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_n),
    .dst_load     (access_load),
    .dst_data     (access_core_data),
    .dst_reply    (access_reply),
    .dst_response (access_core_response)
  );

  cdc_handshake #(
    .DATA_WIDTH     (98),
    .RESPONSE_WIDTH (1),
    .STALE_GUARD    (1)
  ) u_cdc_commit (
    .src_clk      (hclk),
    .src_rst_n    (hresetn),
    .scan_en      (scan_en),
    .src_send     (commit_send),
    .src_data     (commit_data),
    .src_abort    (commit_abort),
    .src_free     (commit_free),
    .src_busy     (commit_busy),
    .src_done     (),
    .src_response (),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_n),
    .dst_load     (commit_load),
    .dst_data     (commit_core_data),
    .dst_reply    (1'b1),
    .dst_response (1'b0)
  );

  // A reset of hclk alone must not lose the record in flight, so the
  // record channel takes a request that is already high after hresetn.
  cdc_handshake #(
    .DATA_WIDTH     (65),
    .RESPONSE_WIDTH (1),
    .STALE_GUARD    (0)
  ) u_cdc_record (
    .src_clk      (clk_core),
    .src_rst_n    (rst_n),
    .scan_en      (scan_en),
    .src_send     (record_send),
    .src_data     (record_data),
    .src_abort    (1'b0),
    .src_free     (record_free),
    .src_busy     (),
    .src_done     (),
    .src_response (),
    .dst_clk      (hclk),
    .dst_rst_n    (hresetn),
    .dst_load     (record_load),
    .dst_data     (record_hclk_data),
    .dst_reply    (1'b1),
    .dst_response (1'b0)
  );

  // PLANE MEMORIES
  // The engine holds plane_sel (0 to 4) until the data of its read has been
  // used, so the read data is selected by it directly.
  assign engine_plane_rdata = engine_plane_sel[2]      ? plane_rdata[4] :
                              (engine_plane_sel == 3'd3) ? plane_rdata[3] :
                              (engine_plane_sel == 3'd2) ? plane_rdata[2] :
                              (engine_plane_sel == 3'd1) ? plane_rdata[1] :
                                                           plane_rdata[0];

  assign plane_addr  = phase_face ? engine_plane_addr : ingest_plane_addr;
  assign plane_wdata = ingest_plane_wdata;

  genvar n;
  generate
    for (n = 0; n < 5; n = n + 1) begin : g_plane
      assign plane_req[n] = phase_face ? (engine_plane_req & (engine_plane_sel == n)) : ingest_plane_req[n];
      assign plane_we[n]  = ~phase_face;
    end
  endgenerate

  sram_512x64 u_plane0 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (plane_req[0]),
    .we      (plane_we[0]),
    .addr    (plane_addr),
    .wdata   (plane_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (plane_rdata[0])
  );

  sram_512x64 u_plane1 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (plane_req[1]),
    .we      (plane_we[1]),
    .addr    (plane_addr),
    .wdata   (plane_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (plane_rdata[1])
  );

  sram_512x64 u_plane2 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (plane_req[2]),
    .we      (plane_we[2]),
    .addr    (plane_addr),
    .wdata   (plane_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (plane_rdata[2])
  );

  sram_512x64 u_plane3 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (plane_req[3]),
    .we      (plane_we[3]),
    .addr    (plane_addr),
    .wdata   (plane_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (plane_rdata[3])
  );

  sram_512x64 u_plane4 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (plane_req[4]),
    .we      (plane_we[4]),
    .addr    (plane_addr),
    .wdata   (plane_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (plane_rdata[4])
  );

  // EYE MEMORY
  assign eye_req   = phase_eye  ? engine_eye_req :
                     phase_grad ? grad_eye_req :
                     phase_fit  ? fit_eye_req :
                                  resampler_eye_req;
  assign eye_we    = phase_eye  ? 1'b0 :
                     phase_grad ? grad_eye_we :
                     phase_fit  ? 1'b0 :
                                  1'b1;
  assign eye_addr  = phase_eye  ? engine_eye_addr :
                     phase_grad ? grad_eye_addr :
                     phase_fit  ? fit_eye_addr :
                                  resampler_eye_addr;
  assign eye_wdata = phase_grad ? grad_eye_wdata : resampler_eye_wdata;

  sram_512x64 u_eye (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (eye_req),
    .we      (eye_we),
    .addr    (eye_addr),
    .wdata   (eye_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (eye_rdata)
  );

  // INTEGRAL MEMORIES
  sram_512x64 u_int0 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (int0_req),
    .we      (int0_we),
    .addr    (int0_addr),
    .wdata   (int0_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (int0_rdata)
  );

  sram_512x64 u_int1 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (int1_req),
    .we      (int1_we),
    .addr    (int1_addr),
    .wdata   (int1_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (int1_rdata)
  );

  // FEATURE MEMORIES
  // Tables are written a 32-bit half at a time through the bit mask.
  assign feat0_req  = table_busy ? table_feat0_req : cascade_feat0_req;
  assign feat1_req  = table_busy ? table_feat1_req : cascade_feat1_req;
  assign feat_we    = table_busy & table_we;
  assign feat0_addr = table_busy ? table_addr : cascade_feat0_addr;
  assign feat1_addr = table_busy ? table_addr : cascade_feat1_addr;
  assign feat_wdata = {table_wdata, table_wdata};
  assign feat_wmask = {{32{table_mask_hi}}, {32{~table_mask_hi}}};

  sram_512x64 #(
    .MASKED (1)
  ) u_feat0 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (feat0_req),
    .we      (feat_we),
    .addr    (feat0_addr),
    .wdata   (feat_wdata),
    .wmask   (feat_wmask),
    .rdata   (feat0_rdata)
  );

  sram_512x64 #(
    .MASKED (1)
  ) u_feat1 (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (feat1_req),
    .we      (feat_we),
    .addr    (feat1_addr),
    .wdata   (feat_wdata),
    .wmask   (feat_wmask),
    .rdata   (feat1_rdata)
  );

endmodule
