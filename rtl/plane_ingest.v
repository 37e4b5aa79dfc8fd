// Search plane ingest: stream checks and eight-pixel words into PLANE0-PLANE4.
module plane_ingest (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] s_tdata,
  input  wire        s_tvalid,
  input  wire        s_tready,
  input  wire        s_tlast,
  input  wire        s_tuser,
  input  wire        capture_ok,
  output wire        sof,
  output wire        done,
  output wire        error,
  output reg  [4:0]  plane_req,    // one-hot PLANE select, whole-word write
  output reg  [8:0]  plane_addr,
  output reg  [63:0] plane_wdata
);

  // STREAM CHECK
  wire        beat_valid;
  wire [15:0] beat_data;
  wire [6:0]  beat_index;
  wire [6:0]  line_index;
  wire        frame_done;

  stream_frame_check #(
    .BEATS     (80),
    .LINES     (120),
    .BEAT_BITS (7),
    .LINE_BITS (7)
  ) u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s_tdata     (s_tdata),
    .s_tvalid    (s_tvalid),
    .s_tready    (s_tready),
    .s_tlast     (s_tlast),
    .s_tuser     (s_tuser),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .line_index  (line_index),
    .frame_sof   (sof),
    .frame_done  (frame_done),
    .frame_error (error)
  );

  // CAPTURE DECISION
  // capture_ok is sampled in the cycle after the sof pulse, so core_ctrl may
  // register its decision on sof. Dropping it later stops the frame's writes.
  reg sof_seen;
  reg capturing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_seen  <= 1'b0;
      capturing <= 1'b0;
    end else begin
      sof_seen <= sof;
      if (sof | error) begin
        capturing <= 1'b0;
      end else if (sof_seen) begin
        capturing <= capture_ok;
      end else if (!capture_ok) begin
        capturing <= 1'b0;
      end
    end
  end

  // WORD CLOCK
  // The packing and write registers load only with beat_valid.
  wire word_clk;

  clock_gate u_cg_ingest_word (
    .clk     (clk),
    .en      (beat_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  // WORD PACKING
  reg [47:0] pack;
  wire       word_end = beat_valid & (beat_index[1:0] == 2'd3);

  always @(posedge word_clk) begin
    if (beat_valid) begin
      pack <= {beat_data, pack[47:16]};
    end
  end

  // PLANE ADDRESS
  // Row r goes to PLANE(r div 24) at word (r mod 24) x 20 + beat div 4. The
  // row in its memory is taken modulo 32, which is exact below 24.
  wire       plane_high = (line_index >= 7'd96);
  wire [4:0] plane_onehot;

  assign plane_onehot[4] = plane_high;
  assign plane_onehot[3] = (line_index >= 7'd72) & ~plane_high;
  assign plane_onehot[2] = (line_index >= 7'd48) & (line_index < 7'd72);
  assign plane_onehot[1] = (line_index >= 7'd24) & (line_index < 7'd48);
  assign plane_onehot[0] = (line_index < 7'd24);

  wire [4:0] plane_base = ({5{plane_onehot[1]}} & 5'd24)
                        | ({5{plane_onehot[2]}} & 5'd16)
                        | ({5{plane_onehot[3]}} & 5'd8);
  wire [4:0] plane_row  = line_index[4:0] - plane_base;
  wire [8:0] word_addr  = {plane_row, 4'd0} + {2'd0, plane_row, 2'd0} + {4'd0, beat_index[6:2]};

  // WRITE PORT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_req <= 5'd0;
    end else begin
      plane_req <= (word_end & capturing & capture_ok) ? plane_onehot : 5'd0;
    end
  end

  always @(posedge word_clk) begin
    if (word_end) begin
      plane_addr  <= word_addr;
      plane_wdata <= {beat_data, pack};
    end
  end

  // DONE
  // done pulses with the frame's last beat, in the cycle of its beat_valid.
  assign done = frame_done;

endmodule
