module dms_eye_gate_checker_ctrl (
  input wire       clk_core,
  input wire       rst_n,
  input wire       hclk,
  input wire       hresetn,
  input wire       scan_en,

  // CORE CONTROL
  input wire [2:0] phase,
  input wire       plane_sof,
  input wire       frame_sof,
  input wire       pair_open,
  input wire       frame_dropped,
  input wire       record_dropped,
  input wire [1:0] error_events,
  input wire [1:0] table_state,
  input wire       access_load,
  input wire       analysis_clk,
  input wire       frame_clk,
  input wire       table_clk,

  // RESULT QUEUE
  input wire       result_push,
  input wire       slot_clk,

  // CROSSINGS
  input wire       access_send,
  input wire       commit_send,
  input wire       record_send,
  input wire       access_hold_clk,
  input wire       commit_hold_clk,
  input wire       record_hold_clk,

  // AHB REGISTERS
  input wire [2:0] ahb_state,
  input wire       ahb_data_phase,
  input wire       record_load,
  input wire       read_data_clk
);

  // IDLE STATES
  // A unit is idle when its state machine waits and no start, request or
  // event is there. Phase codes are those of core_ctrl, and state 4 of the
  // AHB slave waits for a core access. Reset and scan shift are left out,
  // because both open every gate.
  wire core_run  = rst_n === 1'b1 && scan_en === 1'b0;
  wire hclk_run  = hresetn === 1'b1 && scan_en === 1'b0;
  wire no_sof    = plane_sof === 1'b0 && frame_sof === 1'b0;
  wire waiting   = phase === 3'd0 && no_sof;
  wire ingesting = phase === 3'd1;
  wire no_event  = {frame_dropped, record_dropped, error_events} === 4'b0000;

  wire analysis_idle = core_run && (waiting || ingesting);
  wire frame_idle    = core_run && no_sof && pair_open === 1'b0 && phase !== 3'd7 && no_event;
  wire table_idle    = core_run && table_state === 2'd0 && access_load === 1'b0;
  wire slots_idle    = core_run && result_push === 1'b0;
  wire access_idle   = hclk_run && access_send === 1'b0;
  wire commit_idle   = hclk_run && commit_send === 1'b0;
  wire record_idle   = core_run && record_send === 1'b0;
  wire bus_idle      = hclk_run && ahb_state !== 3'd4 && record_load === 1'b0 && ahb_data_phase === 1'b0;

  // COUNTS
  localparam int GATES = 8;
  localparam string NAMES [GATES] = '{
    "u_core_ctrl.u_cg_ctrl_analysis", "u_core_ctrl.u_cg_ctrl_frame", "u_core_ctrl.u_cg_ctrl_table",
    "u_result_port.u_cg_result_slots", "u_cdc_access.u_cg_cdc_hold", "u_cdc_commit.u_cg_cdc_hold",
    "u_cdc_record.u_cg_cdc_hold", "u_ahb_regs.u_cg_ahb_read_data"};

  wire [GATES-1:0] idle_now = {bus_idle, record_idle, commit_idle, access_idle, slots_idle, table_idle, frame_idle,
                               analysis_idle};
  wire [GATES-1:0] gated    = {read_data_clk, record_hold_clk, commit_hold_clk, access_hold_clk, slot_clk, table_clk,
                               frame_clk, analysis_clk};
  wire [GATES-1:0] on_hclk  = 8'b1011_0000;

  logic [GATES-1:0] idle = '0;
  longint idle_cycles [GATES];
  longint edges [GATES];
  longint idle_edges [GATES];
  longint core_cycles = 0;
  longint bus_cycles = 0;

  // The latch of a gate takes its enable while the clock is low, so the
  // state at the falling edge decides whether the next rising edge passes.
  always @(negedge clk_core)
    for (int i = 0; i < GATES; i++)
      if (!on_hclk[i]) idle[i] <= idle_now[i];

  always @(negedge hclk)
    for (int i = 0; i < GATES; i++)
      if (on_hclk[i]) idle[i] <= idle_now[i];

  always @(posedge clk_core) begin
    if (core_run) core_cycles++;
    for (int i = 0; i < GATES; i++)
      if (!on_hclk[i] && idle[i]) idle_cycles[i]++;
  end

  always @(posedge hclk) begin
    if (hclk_run) bus_cycles++;
    for (int i = 0; i < GATES; i++)
      if (on_hclk[i] && idle[i]) idle_cycles[i]++;
  end

  initial
    for (int i = 0; i < GATES; i++) begin
      idle_cycles[i] = 0;
      edges[i] = 0;
      idle_edges[i] = 0;
    end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    always @(posedge gated[g]) begin
      edges[g]++;
      if (idle[g]) begin
        idle_edges[g]++;
        if (idle_edges[g] <= 5) $error("%s: clock edge while its unit is idle", NAMES[g]);
      end
    end
  end

  final begin
    for (int i = 0; i < GATES; i++)
      $display("gate_checker: %s %0d clock edges, %0d idle cycles, %0d edges while idle", NAMES[i], edges[i],
               idle_cycles[i], idle_edges[i]);
    $display("gate_checker_ctrl: %0d clk_core cycles and %0d hclk cycles out of reset and shift", core_cycles,
             bus_cycles);
  end

endmodule

// Only the lane runs bind the checker, because it watches nets inside the design.
bind dms_eye dms_eye_gate_checker_ctrl gate_checker_ctrl (
  .clk_core        (clk_core),
  .rst_n           (rst_n),
  .hclk            (hclk),
  .hresetn         (hresetn),
  .scan_en         (scan_en),
  .phase           (u_core_ctrl.phase_q),
  .plane_sof       (u_core_ctrl.plane_sof),
  .frame_sof       (u_core_ctrl.frame_sof),
  .pair_open       (u_core_ctrl.pair_open_q),
  .frame_dropped   (u_core_ctrl.frame_dropped_q),
  .record_dropped  (u_core_ctrl.record_dropped_q),
  .error_events    (u_core_ctrl.error_events_q),
  .table_state     (u_core_ctrl.table_state_q),
  .access_load     (u_core_ctrl.access_load),
  .analysis_clk    (u_core_ctrl.analysis_clk),
  .frame_clk       (u_core_ctrl.frame_clk),
  .table_clk       (u_core_ctrl.table_clk),
  .result_push     (u_result_port.push),
  .slot_clk        (u_result_port.slot_clk),
  .access_send     (u_cdc_access.src_send),
  .commit_send     (u_cdc_commit.src_send),
  .record_send     (u_cdc_record.src_send),
  .access_hold_clk (u_cdc_access.hold_clk),
  .commit_hold_clk (u_cdc_commit.hold_clk),
  .record_hold_clk (u_cdc_record.hold_clk),
  .ahb_state       (u_ahb_regs.state_q),
  .ahb_data_phase  (u_ahb_regs.dp_valid_q),
  .record_load     (u_ahb_regs.record_load),
  .read_data_clk   (u_ahb_regs.read_data_clk)
);
