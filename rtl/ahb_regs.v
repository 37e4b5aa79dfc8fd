// AHB-Lite register file, interrupt and core-space bridge.
module ahb_regs (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,

  input  wire         hsel,
  input  wire [15:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire         hreadyout,
  output wire         hresp,
  output reg  [31:0]  hrdata,
  output wire         irq,

  input  wire         core_idle,
  input  wire         core_quiet,
  input  wire         core_ready,
  output wire         enable,

  output wire         access_send,
  output wire [44:0]  access_data,
  output wire         access_abort,
  input  wire         access_free,
  input  wire         access_done,
  input  wire [32:0]  access_response,

  output wire         commit_send,
  output wire [97:0]  commit_data,
  output wire         commit_abort,
  input  wire         commit_free,
  input  wire         commit_busy,

  input  wire         record_load,
  input  wire [64:0]  record_data
);

  // ADDRESS MAP
  localparam [5:0] A_CTRL        = 6'h00;
  localparam [5:0] A_COMMIT      = 6'h01;
  localparam [5:0] A_STATUS      = 6'h02;
  localparam [5:0] A_IRQ_STATUS  = 6'h03;
  localparam [5:0] A_IRQ_ENABLE  = 6'h04;
  localparam [5:0] A_BUDGET_ING  = 6'h05;
  localparam [5:0] A_BUDGET_FACE = 6'h06;
  localparam [5:0] A_BUDGET_EYE  = 6'h07;
  localparam [5:0] A_GAZE_X      = 6'h08;
  localparam [5:0] A_GAZE_Y      = 6'h09;
  localparam [5:0] A_RECORD_LO   = 6'h0C;
  localparam [5:0] A_RECORD_HI   = 6'h0D;

  // STATES
  localparam [2:0] S_IDLE        = 3'd0;
  localparam [2:0] S_ERROR       = 3'd1;
  localparam [2:0] S_ERROR_END   = 3'd2;
  localparam [2:0] S_CORE_SEND   = 3'd3;
  localparam [2:0] S_CORE_WAIT   = 3'd4;
  localparam [2:0] S_COMMIT_WAIT = 3'd5;

  reg  [2:0]  state_q;
  reg  [2:0]  state_next;
  reg         dp_valid_q;
  reg         dp_write_q;
  reg         dp_reg_q;
  reg         dp_core_q;
  reg  [11:0] dp_addr_q;
  reg  [31:0] core_rdata_q;
  reg  [2:0]  irq_status_q;
  reg         irq_q;
  reg         record_valid_q;
  reg  [63:0] record_q;
  reg  [31:0] record_hold_q;

  reg         enable_q;
  reg  [2:0]  irq_enable_q;
  reg  [21:0] budget_ingest_q;
  reg  [21:0] budget_face_q;
  reg  [21:0] budget_eye_q;
  reg  [23:0] gaze_x_q;
  reg  [7:0]  gaze_y_q;

  wire ready_sync;
  wire idle_sync;
  wire quiet_sync;

  // STATUS FROM THE CORE
  sync_bit #(.RESET_VALUE(1'b0)) u_sync_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_idle (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_idle),
    .q     (idle_sync)
  );

  // While enable is clear, STATUS.idle shows the core's idle-and-disabled
  // bit, so a 1 there cannot predate the core seeing the enable fall.
  sync_bit #(.RESET_VALUE(1'b0)) u_sync_quiet (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_quiet),
    .q     (quiet_sync)
  );

  wire status_idle = enable_q ? idle_sync : quiet_sync;

  // ADDRESS PHASE DECODE
  wire        take        = hsel & hready & htrans[1];
  wire        bad_size    = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  wire        in_regs     = (haddr[15:8] == 8'h00);
  wire        in_core     = (haddr[15:14] == 2'b00) & (haddr[13:8] != 6'h00) & (haddr[13:12] != 2'b11);
  wire [5:0]  word        = haddr[7:2];
  wire        is_commit   = in_regs & (word == A_COMMIT);
  wire        is_set      = in_regs & ((word == A_BUDGET_ING) | (word == A_BUDGET_FACE) | (word == A_BUDGET_EYE) |
                                       (word == A_GAZE_X) | (word == A_GAZE_Y));

  // DATA PHASE
  wire        dp_done     = dp_valid_q & (state_q == S_IDLE);
  wire        dp_reg_wr   = dp_done & dp_write_q & dp_reg_q;
  wire [5:0]  dp_word     = dp_addr_q[5:0];
  wire        dp_commit   = dp_reg_q & (dp_word == A_COMMIT);
  wire        dp_set      = dp_reg_q & ((dp_word == A_BUDGET_ING) | (dp_word == A_BUDGET_FACE) |
                                        (dp_word == A_BUDGET_EYE) | (dp_word == A_GAZE_X) | (dp_word == A_GAZE_Y));
  wire        commit_now  = dp_reg_wr & (dp_word == A_COMMIT) & hwdata[0];
  wire        commit_wait = commit_busy | commit_now;

  // A COMMIT access waits for a free channel, a set register only for a
  // commit in flight. Core-space and COMMIT accesses judge the core's ready
  // flag only once their channel is free, which after hresetn is later than
  // the flag's own synchroniser has settled.
  wire        dp_blocked  = dp_commit ? ~commit_free : commit_busy;

  always @(*) begin
    state_next = state_q;
    case (state_q)
      S_IDLE, S_ERROR_END: begin
        if (!take) begin
          state_next = S_IDLE;
        end else if (bad_size) begin
          state_next = S_ERROR;
        end else if (in_core) begin
          state_next = S_CORE_SEND;
        end else if ((is_commit & (commit_wait | ~commit_free | (hwrite & ~ready_sync))) | (is_set & commit_wait)) begin
          state_next = S_COMMIT_WAIT;
        end else begin
          state_next = S_IDLE;
        end
      end
      S_ERROR: begin
        state_next = S_ERROR_END;
      end
      S_CORE_SEND: begin
        if (access_free) begin
          state_next = ready_sync ? S_CORE_WAIT : S_ERROR;
        end
      end
      S_CORE_WAIT: begin
        if (access_done) begin
          state_next = access_response[32] ? S_ERROR : S_IDLE;
        end else if (!ready_sync) begin
          state_next = S_ERROR;
        end
      end
      S_COMMIT_WAIT: begin
        if (!dp_blocked) begin
          state_next = (dp_commit & dp_write_q & ~ready_sync) ? S_ERROR : S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q    <= S_IDLE;
      dp_valid_q <= 1'b0;
      dp_write_q <= 1'b0;
      dp_reg_q   <= 1'b0;
      dp_core_q  <= 1'b0;
      dp_addr_q  <= 12'd0;
    end else begin
      state_q <= state_next;
      if ((state_q == S_IDLE) | (state_q == S_ERROR_END)) begin
        dp_valid_q <= take;
        if (take) begin
          dp_write_q <= hwrite;
          dp_reg_q   <= in_regs;
          dp_core_q  <= in_core;
          dp_addr_q  <= haddr[13:2];
        end
      end
    end
  end

  assign hreadyout = (state_q == S_IDLE) | (state_q == S_ERROR_END);
  assign hresp     = (state_q == S_ERROR) | (state_q == S_ERROR_END);

  // CORE-SPACE ACCESS
  assign access_send  = (state_q == S_CORE_SEND) & ready_sync;
  assign access_data  = {dp_write_q, dp_addr_q, hwdata};
  assign access_abort = ~ready_sync;

  // Read data of the core shares the record's gated clock, further down.
  wire read_data_clk;

  always @(posedge read_data_clk or negedge hresetn) begin
    if (!hresetn) begin
      core_rdata_q <= 32'd0;
    end else if (access_done) begin
      core_rdata_q <= access_response[31:0];
    end
  end

  // COMMIT
  assign commit_send  = commit_now;
  assign commit_data  = {gaze_y_q, gaze_x_q, budget_eye_q, budget_face_q, budget_ingest_q};
  assign commit_abort = ~ready_sync;

  // REGISTER FILE
  wire regfile_clk;
  wire regfile_write = dp_reg_wr & ((dp_word == A_CTRL) | (dp_word == A_IRQ_ENABLE) | dp_set);

  // The clock also runs during reset, so that a simulator which sees no
  // reset edge at time zero still loads the reset values.
  clock_gate u_cg_regfile (
    .clk     (hclk),
    .en      (regfile_write | ~hresetn),
    .scan_en (scan_en),
    .gclk    (regfile_clk)
  );

  always @(posedge regfile_clk or negedge hresetn) begin
    if (!hresetn) begin
      enable_q        <= 1'b0;
      irq_enable_q    <= 3'd0;
      budget_ingest_q <= 22'd2000000;
      budget_face_q   <= 22'd3400000;
      budget_eye_q    <= 22'd3780000;
      gaze_x_q        <= 24'h0600FA;
      gaze_y_q        <= 8'h00;
    end else begin
      if (dp_word == A_CTRL) begin
        enable_q <= hwdata[0];
      end
      if (dp_word == A_IRQ_ENABLE) begin
        irq_enable_q <= hwdata[2:0];
      end
      if (dp_word == A_BUDGET_ING) begin
        budget_ingest_q <= hwdata[21:0];
      end
      if (dp_word == A_BUDGET_FACE) begin
        budget_face_q <= hwdata[21:0];
      end
      if (dp_word == A_BUDGET_EYE) begin
        budget_eye_q <= hwdata[21:0];
      end
      if (dp_word == A_GAZE_X) begin
        gaze_x_q <= hwdata[23:0];
      end
      if (dp_word == A_GAZE_Y) begin
        gaze_y_q <= hwdata[7:0];
      end
    end
  end

  assign enable = enable_q;

  // RECORDS AND INTERRUPTS
  wire record_error = record_data[54] | record_data[55];
  wire [2:0] irq_set   = {record_load & record_data[64], record_load & record_error, record_load};
  wire [2:0] irq_clear = (dp_reg_wr & (dp_word == A_IRQ_STATUS)) ? hwdata[2:0] : 3'd0;
  wire       lo_read   = dp_done & ~dp_write_q & dp_reg_q & (dp_word == A_RECORD_LO);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status_q   <= 3'd0;
      irq_q          <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_q        <= |(irq_status_q & irq_enable_q);
      if (record_load) begin
        record_valid_q <= 1'b1;
      end
    end
  end

  // The read data of the core, the record and its held high word load only
  // when a core access is done, a record arrives or the low word is read.
  // The clock also runs during reset, as the register file's does.
  clock_gate u_cg_ahb_read_data (
    .clk     (hclk),
    .en      (access_done | record_load | lo_read | ~hresetn),
    .scan_en (scan_en),
    .gclk    (read_data_clk)
  );

  always @(posedge read_data_clk or negedge hresetn) begin
    if (!hresetn) begin
      record_q      <= 64'd0;
      record_hold_q <= 32'd0;
    end else begin
      if (record_load) begin
        record_q <= record_data[63:0];
      end
      if (lo_read) begin
        record_hold_q <= record_q[63:32];
      end
    end
  end

  assign irq = irq_q;

  // READ DATA
  always @(*) begin
    hrdata = 32'd0;
    if (dp_core_q) begin
      hrdata = core_rdata_q;
    end else if (dp_reg_q) begin
      case (dp_word)
        A_CTRL:        hrdata = {31'd0, enable_q};
        A_STATUS:      hrdata = {28'd0, commit_busy, record_valid_q, ready_sync, status_idle};
        A_IRQ_STATUS:  hrdata = {29'd0, irq_status_q};
        A_IRQ_ENABLE:  hrdata = {29'd0, irq_enable_q};
        A_BUDGET_ING:  hrdata = {10'd0, budget_ingest_q};
        A_BUDGET_FACE: hrdata = {10'd0, budget_face_q};
        A_BUDGET_EYE:  hrdata = {10'd0, budget_eye_q};
        A_GAZE_X:      hrdata = {8'd0, gaze_x_q};
        A_GAZE_Y:      hrdata = {24'd0, gaze_y_q};
        A_RECORD_LO:   hrdata = record_q[31:0];
        A_RECORD_HI:   hrdata = record_hold_q;
        default:       hrdata = 32'd0;
      endcase
    end
  end

endmodule
