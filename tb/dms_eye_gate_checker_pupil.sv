module dms_eye_gate_watch_pupil #(
  parameter string GATE = ""
) (
  input wire clk_core,
  input wire gated_clk,
  input wire idle_now
);

  // The gate's latch takes its enable while clk_core is low, so the state at
  // the falling edge decides whether the next rising edge passes the gate.
  logic idle = 1'b0;
  longint idle_cycles = 0;
  longint gated_edges = 0;
  longint idle_edges = 0;

  always @(negedge clk_core)
    idle <= idle_now === 1'b1;

  always @(posedge clk_core)
    if (idle) idle_cycles++;

  always @(posedge gated_clk) begin
    gated_edges++;
    if (idle) begin
      idle_edges++;
      if (idle_edges <= 5) $error("%s: clock edge while its unit is idle", GATE);
    end
  end

  final $display("gate_checker: %s %0d clock edges, %0d idle cycles, %0d edges while idle", GATE, gated_edges,
                 idle_cycles, idle_edges);

endmodule

module dms_eye_gate_checker_pupil #(
  parameter LANE_DELAY = 7
) (
  input wire                  clk_core,
  input wire                  rst_n,
  input wire                  scan_en,

  input wire                  gradient_clk,
  input wire                  gradient_start,
  input wire                  gradient_read,
  input wire                  gradient_walk,
  input wire [2:0]            gradient_return,
  input wire [3:0]            gradient_stages,   // window, Sobel, scale and output valid
  input wire                  gradient_request,
  input wire                  gradient_last,
  input wire                  gradient_done,
  input wire [2:0]            gradient_settle,

  input wire                  projection_clk,

  input wire                  fit_clk,
  input wire                  fit_start,
  input wire                  fit_busy,
  input wire                  fit_done,
  input wire                  fit_streaming,
  input wire [2:0]            fit_return,
  input wire                  fit_request,
  input wire [LANE_DELAY-1:0] fit_active,
  input wire [LANE_DELAY:0]   fit_last,
  input wire [4:0]            fit_scan,
  input wire [4:0]            fit_settle
);

  // IDLE STATES
  // Each unit is idle with no start, nothing in flight and its settling count
  // run out. Scan shift opens every gate, and reset is left out.
  wire running = rst_n === 1'b1 && scan_en === 1'b0;

  wire gradient_flow = gradient_read | gradient_walk | (|gradient_stages);

  wire gradient_idle = running && !gradient_start && !gradient_flow && gradient_return == 3'd0 && !gradient_request
                       && !gradient_last && !gradient_done && gradient_settle == 3'd0;

  wire projection_idle = running && !gradient_start && !gradient_flow;

  wire fit_idle = running && !fit_start && !fit_busy && !fit_done && !fit_streaming && fit_return == 3'd0
                  && !fit_request && fit_active == '0 && fit_last == '0 && fit_scan == 5'd0 && fit_settle == 5'd0;

  // GATES
  dms_eye_gate_watch_pupil #(.GATE("u_pupil_gradient.u_cg_gradient")) u_watch_gradient (
    .clk_core  (clk_core),
    .gated_clk (gradient_clk),
    .idle_now  (gradient_idle)
  );

  dms_eye_gate_watch_pupil #(.GATE("u_iris_projection.u_cg_projection")) u_watch_projection (
    .clk_core  (clk_core),
    .gated_clk (projection_clk),
    .idle_now  (projection_idle)
  );

  dms_eye_gate_watch_pupil #(.GATE("u_pupil_fit.u_cg_fit")) u_watch_fit (
    .clk_core  (clk_core),
    .gated_clk (fit_clk),
    .idle_now  (fit_idle)
  );

endmodule

// Bound in the lane runs only, because it watches nets inside the design.
bind dms_eye dms_eye_gate_checker_pupil gate_checker_pupil (
  .clk_core         (clk_core),
  .rst_n            (rst_n),
  .scan_en          (scan_en),
  .gradient_clk     (u_pupil_gradient.clk),
  .gradient_start   (u_pupil_gradient.start),
  .gradient_read    (u_pupil_gradient.read_active),
  .gradient_walk    (u_pupil_gradient.walk_active),
  .gradient_return  (u_pupil_gradient.return_valid),
  .gradient_stages  ({u_pupil_gradient.win_valid, u_pupil_gradient.sobel_valid, u_pupil_gradient.scale_valid,
                      u_pupil_gradient.grad_valid}),
  .gradient_request (u_pupil_gradient.eye_req),
  .gradient_last    (u_pupil_gradient.last_write),
  .gradient_done    (u_pupil_gradient.done),
  .gradient_settle  (u_pupil_gradient.settle),
  .projection_clk   (u_iris_projection.projection_clk),
  .fit_clk          (u_pupil_fit.fit_clk),
  .fit_start        (u_pupil_fit.start),
  .fit_busy         (u_pupil_fit.busy),
  .fit_done         (u_pupil_fit.done),
  .fit_streaming    (u_pupil_fit.streaming),
  .fit_return       (u_pupil_fit.return_valid),
  .fit_request      (u_pupil_fit.eye_req),
  .fit_active       (u_pupil_fit.active_pipe),
  .fit_last         (u_pupil_fit.last_pipe),
  .fit_scan         (u_pupil_fit.scan_count),
  .fit_settle       (u_pupil_fit.settle)
);
