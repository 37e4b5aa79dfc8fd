module dms_eye_gate_checker_mem (
  input wire       clk_core,
  input wire       rst_n,
  input wire       scan_en,

  // plane0-4, eye, int0-1, feat0-1
  input wire [9:0] memory_req,
  input wire [9:0] memory_men,
  input wire [9:0] memory_request_clk,
  input wire [9:0] memory_read_clk,

  input wire       ingest_in_valid,
  input wire       ingest_beat_valid,
  input wire [4:0] ingest_plane_req,
  input wire       ingest_beat_clk,
  input wire       ingest_word_clk,

  input wire       resampler_in_valid,
  input wire       resampler_beat_valid,
  input wire       resampler_region_valid,
  input wire       resampler_extra_push,
  input wire       resampler_odd_pending,
  input wire       resampler_eye_req,
  input wire       resampler_beat_clk,
  input wire       resampler_region_clk,
  input wire       resampler_word_clk
);

  // IDLE STATES
  // Sampled at the falling edge, as the gates' latches take their enables
  // while clk_core is low. Reset and the cycle after it are left out, and so
  // is scan shift, which opens every gate.
  // A memory is idle with no request at its port, no access in its macro and
  // none at the edge before, whose read data would still be taken.
  // The ingest and the resampler are idle with every stage of their beat
  // pipelines empty and no write leaving them.
  logic       out_of_reset = 1'b0;
  logic [9:0] access_before = 10'h3FF;
  logic [9:0] memory_idle = 10'd0;
  logic       ingest_idle = 1'b0;
  logic       resampler_idle = 1'b0;

  always @(negedge clk_core) begin
    out_of_reset   <= rst_n === 1'b1;
    access_before  <= memory_men;
    for (int n = 0; n < 10; n++)
      memory_idle[n] <= rst_n === 1'b1 && out_of_reset && scan_en === 1'b0 && memory_req[n] === 1'b0 &&
                        memory_men[n] === 1'b0 && access_before[n] === 1'b0;
    ingest_idle    <= rst_n === 1'b1 && out_of_reset && scan_en === 1'b0 &&
                      {ingest_in_valid, ingest_beat_valid, ingest_plane_req} === 7'd0;
    resampler_idle <= rst_n === 1'b1 && out_of_reset && scan_en === 1'b0 &&
                      {resampler_in_valid, resampler_beat_valid, resampler_region_valid, resampler_extra_push,
                       resampler_odd_pending, resampler_eye_req} === 6'd0;
  end

  // GATES
  localparam string MEMORIES [10] = '{"u_plane0", "u_plane1", "u_plane2", "u_plane3", "u_plane4", "u_eye",
                                      "u_int0", "u_int1", "u_feat0", "u_feat1"};

  for (genvar n = 0; n < 10; n++) begin : g_memory
    dms_eye_gate_watch #(.PATH({MEMORIES[n], ".u_cg_sram_request"})) u_request (
      .clk_core (clk_core),
      .gclk     (memory_request_clk[n]),
      .idle     (memory_idle[n])
    );

    dms_eye_gate_watch #(.PATH({MEMORIES[n], ".u_cg_sram_read"})) u_read (
      .clk_core (clk_core),
      .gclk     (memory_read_clk[n]),
      .idle     (memory_idle[n])
    );
  end

  dms_eye_gate_watch #(.PATH("u_plane_ingest.u_check.u_cg_stream_beat")) u_ingest_beat (
    .clk_core (clk_core),
    .gclk     (ingest_beat_clk),
    .idle     (ingest_idle)
  );

  dms_eye_gate_watch #(.PATH("u_plane_ingest.u_cg_ingest_word")) u_ingest_word (
    .clk_core (clk_core),
    .gclk     (ingest_word_clk),
    .idle     (ingest_idle)
  );

  dms_eye_gate_watch #(.PATH("u_eye_resampler.u_check.u_cg_stream_beat")) u_resampler_beat (
    .clk_core (clk_core),
    .gclk     (resampler_beat_clk),
    .idle     (resampler_idle)
  );

  dms_eye_gate_watch #(.PATH("u_eye_resampler.u_cg_resampler_region")) u_resampler_region (
    .clk_core (clk_core),
    .gclk     (resampler_region_clk),
    .idle     (resampler_idle)
  );

  dms_eye_gate_watch #(.PATH("u_eye_resampler.u_cg_resampler_word")) u_resampler_word (
    .clk_core (clk_core),
    .gclk     (resampler_word_clk),
    .idle     (resampler_idle)
  );

endmodule

// One gate: its clock edges, the unit's idle cycles and the edges among them.
module dms_eye_gate_watch #(
  parameter string PATH = ""
) (
  input wire clk_core,
  input wire gclk,
  input wire idle
);

  longint idle_cycles = 0;
  longint edges = 0;
  longint idle_edges = 0;

  always @(posedge clk_core)
    if (idle) idle_cycles++;

  always @(posedge gclk) begin
    edges++;
    if (idle) begin
      idle_edges++;
      if (idle_edges <= 5) $error("%s: clock edge while its unit is idle", PATH);
    end
  end

  final $display("gate_checker: %s %0d clock edges, %0d idle cycles, %0d edges while idle", PATH, edges, idle_cycles,
                 idle_edges);

endmodule

// Bound only in the lane runs, which may watch nets inside the design.
bind dms_eye dms_eye_gate_checker_mem gate_checker_mem (
  .clk_core               (clk_core),
  .rst_n                  (rst_n),
  .scan_en                (scan_en),
  .memory_req             ({u_feat1.req, u_feat0.req, u_int1.req, u_int0.req, u_eye.req,
                            u_plane4.req, u_plane3.req, u_plane2.req, u_plane1.req, u_plane0.req}),
  .memory_men             ({u_feat1.men_q, u_feat0.men_q, u_int1.men_q, u_int0.men_q, u_eye.men_q,
                            u_plane4.men_q, u_plane3.men_q, u_plane2.men_q, u_plane1.men_q, u_plane0.men_q}),
  .memory_request_clk     ({u_feat1.request_clk, u_feat0.request_clk, u_int1.request_clk, u_int0.request_clk,
                            u_eye.request_clk, u_plane4.request_clk, u_plane3.request_clk, u_plane2.request_clk,
                            u_plane1.request_clk, u_plane0.request_clk}),
  .memory_read_clk        ({u_feat1.read_clk, u_feat0.read_clk, u_int1.read_clk, u_int0.read_clk,
                            u_eye.read_clk, u_plane4.read_clk, u_plane3.read_clk, u_plane2.read_clk,
                            u_plane1.read_clk, u_plane0.read_clk}),
  .ingest_in_valid        (u_plane_ingest.u_check.in_valid_q),
  .ingest_beat_valid      (u_plane_ingest.u_check.beat_valid),
  .ingest_plane_req       (u_plane_ingest.plane_req),
  .ingest_beat_clk        (u_plane_ingest.u_check.beat_clk),
  .ingest_word_clk        (u_plane_ingest.word_clk),
  .resampler_in_valid     (u_eye_resampler.u_check.in_valid_q),
  .resampler_beat_valid   (u_eye_resampler.u_check.beat_valid),
  .resampler_region_valid (u_eye_resampler.region_valid),
  .resampler_extra_push   (u_eye_resampler.extra_push),
  .resampler_odd_pending  (u_eye_resampler.odd_pending),
  .resampler_eye_req      (u_eye_resampler.eye_req),
  .resampler_beat_clk     (u_eye_resampler.u_check.beat_clk),
  .resampler_region_clk   (u_eye_resampler.region_clk),
  .resampler_word_clk     (u_eye_resampler.word_clk)
);
