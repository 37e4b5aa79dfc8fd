// One pupil candidate scored against the gradient stream, one gradient a cycle.
module pupil_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_select,        // take the second gradient of the pair
  input  wire [4:0]  candidate_x,      // cx, 5 to 19
  input  wire [3:0]  candidate_y,      // cy, 4 to 11
  input  wire [7:0]  first_gx,
  input  wire [7:0]  first_gy,
  input  wire [4:0]  first_column,
  input  wire [3:0]  first_row,
  input  wire [7:0]  second_gx,
  input  wire [7:0]  second_gy,
  input  wire [4:0]  second_column,
  input  wire [3:0]  second_row,
  input  wire        score_first,      // first term of a pass, one cycle ahead
  input  wire        score_rotate,     // merged pass, one cycle ahead
  input  wire [23:0] score_in,
  output wire [23:0] score_sum,
  output reg  [23:0] score
);

  // STAGE 1: OFFSETS AND DISTANCE FROM THE CANDIDATE
  wire signed [7:0] gx     = in_select ? second_gx : first_gx;
  wire signed [7:0] gy     = in_select ? second_gy : first_gy;
  wire        [4:0] column = in_select ? second_column : first_column;
  wire        [3:0] row    = in_select ? second_row : first_row;

  wire signed [5:0] dx = {1'b0, column} - {1'b0, candidate_x};
  wire signed [4:0] dy = {1'b0, row} - {1'b0, candidate_y};
  wire        [4:0] distance_x = (column >= candidate_x) ? column - candidate_x : candidate_x - column;
  wire        [3:0] distance_y = (row >= candidate_y) ? row - candidate_y : candidate_y - row;
  wire        [5:0] distance   = {1'b0, distance_x} + {2'b00, distance_y};

  reg               s1_valid;
  reg signed [7:0]  s1_gx;
  reg signed [7:0]  s1_gy;
  reg signed [5:0]  s1_dx;
  reg signed [4:0]  s1_dy;
  reg        [5:0]  s1_distance;

  always @(posedge clk) begin
    s1_gx         <= gx;
    s1_gy         <= gy;
    s1_dx         <= dx;
    s1_dy         <= dy;
    s1_distance   <= distance;
  end

  // STAGE 2: PRODUCTS AND RECIPROCAL
  wire signed [13:0] product_x = s1_dx * s1_gx;
  wire signed [12:0] product_y = s1_dy * s1_gy;

  reg [12:0] reciprocal;

  always @(*) begin
    case (s1_distance)
      6'd1:    reciprocal = 13'd4096;
      6'd2:    reciprocal = 13'd2048;
      6'd3:    reciprocal = 13'd1365;
      6'd4:    reciprocal = 13'd1024;
      6'd5:    reciprocal = 13'd819;
      6'd6:    reciprocal = 13'd682;
      6'd7:    reciprocal = 13'd585;
      6'd8:    reciprocal = 13'd512;
      6'd9:    reciprocal = 13'd455;
      6'd10:   reciprocal = 13'd409;
      6'd11:   reciprocal = 13'd372;
      6'd12:   reciprocal = 13'd341;
      6'd13:   reciprocal = 13'd315;
      6'd14:   reciprocal = 13'd292;
      6'd15:   reciprocal = 13'd273;
      6'd16:   reciprocal = 13'd256;
      6'd17:   reciprocal = 13'd240;
      6'd18:   reciprocal = 13'd227;
      6'd19:   reciprocal = 13'd215;
      6'd20:   reciprocal = 13'd204;
      6'd21:   reciprocal = 13'd195;
      6'd22:   reciprocal = 13'd186;
      6'd23:   reciprocal = 13'd178;
      6'd24:   reciprocal = 13'd170;
      6'd25:   reciprocal = 13'd163;
      6'd26:   reciprocal = 13'd157;
      6'd27:   reciprocal = 13'd151;
      6'd28:   reciprocal = 13'd146;
      6'd29:   reciprocal = 13'd141;
      6'd30:   reciprocal = 13'd136;
      6'd31:   reciprocal = 13'd132;
      6'd32:   reciprocal = 13'd128;
      6'd33:   reciprocal = 13'd124;
      6'd34:   reciprocal = 13'd120;
      6'd35:   reciprocal = 13'd117;
      6'd36:   reciprocal = 13'd113;
      6'd37:   reciprocal = 13'd110;
      6'd38:   reciprocal = 13'd107;
      default: reciprocal = 13'd0;
    endcase
  end

  reg               s2_valid;
  reg signed [13:0] s2_product_x;
  reg signed [12:0] s2_product_y;
  reg        [12:0] s2_reciprocal;

  always @(posedge clk) begin
    s2_product_x  <= product_x;
    s2_product_y  <= product_y;
    s2_reciprocal <= reciprocal;
  end

  // STAGE 3: DOT PRODUCT
  // Only a positive dot can give t > 0, and |dot| <= 128 d keeps it below 3,841.
  wire signed [13:0] dot = s2_product_x + s2_product_y;

  reg        s3_positive;
  reg [11:0] s3_dot;
  reg [12:0] s3_reciprocal;

  always @(posedge clk) begin
    s3_dot        <= dot[11:0];
    s3_reciprocal <= s2_reciprocal;
  end

  // STAGE 4: PARTIAL PRODUCTS
  // dot * R(d) is split at bit 6 of R, so the 12x13 product takes two cycles.
  // The upper half keeps 14 bits because the whole product is below 2^20.
  reg [13:0] s4_upper;
  reg [17:0] s4_lower;
  reg        s4_positive;

  always @(posedge clk) begin
    s4_upper <= s3_dot * s3_reciprocal[12:6];
    s4_lower <= s3_dot * s3_reciprocal[5:0];
  end

  // STAGE 5: SCALED ALIGNMENT
  // t = (upper * 64 + lower) >> 12, with the carry out of the twelve fraction
  // bits found by a compare. The product stays below 2^19 + 1, so t fits eight bits.
  wire       fraction_carry = (s4_lower[11:0] > ~{s4_upper[5:0], 6'd0});
  wire [7:0] alignment      = s4_upper[13:6] + {2'd0, s4_lower[17:12]} + {7'd0, fraction_carry};

  reg [7:0] s5_t;

  always @(posedge clk) begin
    s5_t <= s4_positive ? alignment : 8'd0;
  end

  // STAGE 6: SQUARE
  reg [14:0] s6_term;

  always @(posedge clk) begin
    s6_term <= s5_t * s5_t;
  end

  // VALID PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s3_positive <= 1'b0;
      s4_positive <= 1'b0;
    end else begin
      s1_valid    <= in_valid;
      s2_valid    <= s1_valid;
      s3_positive <= s2_valid & ~dot[13] & (dot != 14'd0);
      s4_positive <= s3_positive;
    end
  end

  // SCORE
  // The controls are registered here, so each lane drives its own 24 selects.
  reg score_start;
  reg score_turn;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_start <= 1'b0;
      score_turn  <= 1'b0;
    end else begin
      score_start <= score_first;
      score_turn  <= score_rotate;
    end
  end

  wire [23:0] score_add = score + {9'd0, s6_term};

  assign score_sum = score_start ? {9'd0, s6_term} : score_add;

  always @(posedge clk) begin
    score <= score_turn ? score_in : score_sum;
  end

endmodule
