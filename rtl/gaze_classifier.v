// Gaze region from the pupil offsets of the eyes found.
module gaze_classifier (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              start,
  input  wire              left_valid,
  input  wire signed [3:0] left_offset_x,
  input  wire signed [2:0] left_offset_y,
  input  wire              right_valid,
  input  wire signed [3:0] right_offset_x,
  input  wire signed [2:0] right_offset_y,
  input  wire [23:0]       gaze_x,
  input  wire [7:0]        gaze_y,
  output reg  [2:0]        region,
  output reg               done
);

  // OFFSET SUMS
  // With one eye its offsets count twice.
  wire signed [3:0] first_x  = left_valid ? left_offset_x : right_offset_x;
  wire signed [2:0] first_y  = left_valid ? left_offset_y : right_offset_y;
  wire signed [3:0] second_x = right_valid ? right_offset_x : left_offset_x;
  wire signed [2:0] second_y = right_valid ? right_offset_y : left_offset_y;

  wire signed [7:0] sum_x = {{4{first_x[3]}}, first_x} + {{4{second_x[3]}}, second_x};
  wire signed [7:0] sum_y = {{5{first_y[2]}}, first_y} + {{5{second_y[2]}}, second_y};

  // BOUNDARIES
  wire signed [7:0] bound_x0 = gaze_x[7:0];
  wire signed [7:0] bound_x1 = gaze_x[15:8];
  wire signed [7:0] bound_x2 = gaze_x[23:16];
  wire signed [7:0] bound_y0 = gaze_y;

  wire [1:0] column = {1'b0, sum_x >= bound_x0}
                    + {1'b0, sum_x >= bound_x1}
                    + {1'b0, sum_x >= bound_x2};
  wire       row    = (sum_y >= bound_y0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= 3'd0;
      done   <= 1'b0;
    end else begin
      done <= start;
      if (start) begin
        region <= (left_valid | right_valid) ? {row, column} : 3'd0;
      end
    end
  end

endmodule
