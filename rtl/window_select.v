// Best-window selection: the face window, or the best window of each eye.
module window_select (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        pass_eye,
  input  wire        take,
  input  wire [3:0]  lanes,
  input  wire [7:0]  x0,
  input  wire [6:0]  y,
  input  wire [63:0] scores,          // lane l in bits 16l+15 to 16l
  output wire        busy,
  output reg         face_valid,
  output reg  [7:0]  face_x,
  output reg  [6:0]  face_y,
  output reg         left_valid,
  output reg  [6:0]  left_x,
  output reg  [4:0]  left_y,
  output reg         right_valid,
  output reg  [6:0]  right_x,
  output reg  [4:0]  right_y
);

  // CANDIDATE QUEUE
  // The passing lanes of one decision are compared one a cycle, lane 0
  // first, long before the next decision.
  reg [3:0]  queue_valid;
  reg [63:0] queue_score;
  reg [7:0]  queue_x;
  reg [6:0]  queue_y;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
    end else if (take) begin
      queue_valid <= lanes;
    end else begin
      queue_valid <= {1'b0, queue_valid[3:1]};
    end
  end

  always @(posedge clk) begin
    if (take) begin
      queue_score <= scores;
      queue_x     <= x0;
      queue_y     <= y;
    end else begin
      queue_score <= {16'd0, queue_score[63:16]};
      queue_x     <= queue_x + 8'd1;
    end
  end

  assign busy = |queue_valid;

  // BEST SO FAR
  reg  [15:0] face_score;
  reg  [15:0] left_score;
  reg  [15:0] right_score;

  wire        to_left    = queue_x <= 8'd35;
  wire        best_valid = ~pass_eye ? face_valid : (to_left ? left_valid : right_valid);
  wire [15:0] best_score = ~pass_eye ? face_score : (to_left ? left_score : right_score);
  wire [14:0] best_place = ~pass_eye ? {face_y, face_x} : (to_left ? {2'd0, left_y, 1'b0, left_x} : {2'd0, right_y, 1'b0, right_x});
  wire [15:0] score      = queue_score[15:0];
  wire [14:0] place      = {queue_y, queue_x};
  wire        higher     = $signed(score) > $signed(best_score);
  wire        earlier    = (score == best_score) && (place < best_place);
  wire        better     = queue_valid[0] & (~best_valid | higher | earlier);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      face_valid  <= 1'b0;
      left_valid  <= 1'b0;
      right_valid <= 1'b0;
    end else if (start) begin
      if (!pass_eye) begin
        face_valid <= 1'b0;
      end
      left_valid  <= 1'b0;
      right_valid <= 1'b0;
    end else if (better) begin
      if (!pass_eye) begin
        face_valid <= 1'b1;
      end else if (to_left) begin
        left_valid <= 1'b1;
      end else begin
        right_valid <= 1'b1;
      end
    end
  end

  // A position is cleared with its valid bit, so a window not found reads as zero.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      face_score  <= 16'd0;
      face_x      <= 8'd0;
      face_y      <= 7'd0;
      left_score  <= 16'd0;
      left_x      <= 7'd0;
      left_y      <= 5'd0;
      right_score <= 16'd0;
      right_x     <= 7'd0;
      right_y     <= 5'd0;
    end else if (start) begin
      if (!pass_eye) begin
        face_x <= 8'd0;
        face_y <= 7'd0;
      end
      left_x  <= 7'd0;
      left_y  <= 5'd0;
      right_x <= 7'd0;
      right_y <= 5'd0;
    end else if (better) begin
      if (!pass_eye) begin
        face_score <= score;
        face_x     <= queue_x;
        face_y     <= queue_y;
      end else if (to_left) begin
        left_score <= score;
        left_x     <= queue_x[6:0];
        left_y     <= queue_y[4:0];
      end else begin
        right_score <= score;
        right_x     <= queue_x[6:0];
        right_y     <= queue_y[4:0];
      end
    end
  end

endmodule
