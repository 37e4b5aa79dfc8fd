// Frame parser of one video stream, with line length and start-of-frame checks.
module stream_frame_check #(
  parameter BEATS     = 80,
  parameter LINES     = 120,
  parameter BEAT_BITS = 7,
  parameter LINE_BITS = 7
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] s_tdata,
  input  wire        s_tvalid,
  input  wire        s_tready,
  input  wire        s_tlast,
  input  wire        s_tuser,
  output reg         beat_valid,   // beat of a frame that is still correct
  output reg  [15:0] beat_data,
  output reg  [BEAT_BITS-1:0] beat_index,
  output reg  [LINE_BITS-1:0] line_index,
  output reg         frame_sof,
  output reg         frame_done,
  output reg         frame_error
);

  // INPUT REGISTERS
  reg        in_valid_q;
  reg [15:0] in_data_q;
  reg        in_last_q;
  reg        in_user_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= s_tvalid & s_tready;
    end
  end

  always @(posedge clk) begin
    in_data_q <= s_tdata;
    in_last_q <= s_tlast;
    in_user_q <= s_tuser;
  end

  // BEAT CLOCK
  // Frame state, beat position and beat data change only with a beat in
  // in_valid_q. beat_data alone loads at every edge without the gate, but
  // the parents read it only with beat_valid, which follows an edge that had
  // a beat and so loaded it.
  wire beat_clk;

  clock_gate u_cg_stream_beat (
    .clk     (clk),
    .en      (in_valid_q),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  // FRAME STATE
  localparam BEAT_FINAL = BEATS - 1;
  localparam LINE_FINAL = LINES - 1;
  localparam [BEAT_BITS-1:0] BEAT_LAST = BEAT_FINAL[BEAT_BITS-1:0];
  localparam [LINE_BITS-1:0] LINE_LAST = LINE_FINAL[LINE_BITS-1:0];
  localparam [BEAT_BITS-1:0] BEAT_ONE  = 1;
  localparam [LINE_BITS-1:0] LINE_ONE  = 1;

  reg                 in_frame;    // inside a frame that is still correct
  reg                 ended;       // the last frame ended correctly and no beat followed
  reg [BEAT_BITS-1:0] beat_count;
  reg [LINE_BITS-1:0] line_count;

  wire starts    = in_valid_q & in_user_q;
  wire continues = in_valid_q & ~in_user_q & in_frame;
  wire stray     = in_valid_q & ~in_user_q & ~in_frame & ended;
  wire intrudes  = starts & in_frame;
  wire framed    = starts | continues;

  wire [BEAT_BITS-1:0] beat_now = starts ? {BEAT_BITS{1'b0}} : beat_count;
  wire [LINE_BITS-1:0] line_now = starts ? {LINE_BITS{1'b0}} : line_count;
  wire                 line_end = (beat_now == BEAT_LAST);
  wire       last_bad = framed & (in_last_q != line_end);
  wire       good     = framed & ~last_bad;
  wire       last     = good & line_end & (line_now == LINE_LAST);

  always @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      ended      <= 1'b0;
      beat_count <= {BEAT_BITS{1'b0}};
      line_count <= {LINE_BITS{1'b0}};
    end else if (in_valid_q) begin
      in_frame <= good & ~last;
      ended    <= last;
      if (good) begin
        beat_count <= line_end ? {BEAT_BITS{1'b0}} : beat_now + BEAT_ONE;
        line_count <= line_end ? line_now + LINE_ONE : line_now;
      end
    end
  end

  // OUTPUTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      frame_sof   <= 1'b0;
      frame_done  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      beat_valid  <= good;
      frame_sof   <= starts;
      frame_done  <= last;
      frame_error <= last_bad | stray | intrudes;
    end
  end

  always @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= {BEAT_BITS{1'b0}};
      line_index <= {LINE_BITS{1'b0}};
    end else if (good) begin
      beat_index <= beat_now;
      line_index <= line_now;
    end
  end

  always @(posedge beat_clk) begin
    beat_data <= in_data_q;
  end

endmodule
