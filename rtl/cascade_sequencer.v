// Cascade sequencer: window-group scan, feature slots, table reads and stage-exit decisions.
module cascade_sequencer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         pass_eye,
  input  wire [7:0]   face_box_x,
  input  wire [6:0]   face_box_y,
  input  wire [7:0]   last_box_x,
  input  wire [6:0]   last_box_y,
  input  wire         eng_stop,
  output reg          done,
  output reg          cut,
  output reg          build_fill,
  output reg          build_turn,
  input  wire         build_busy,
  input  wire         build_release,
  input  wire         build_done,
  output reg          int0_req,
  output reg  [8:0]   int0_addr,
  output reg          int1_req,
  output reg  [8:0]   int1_addr,
  output reg          feat0_req,
  output reg  [8:0]   feat0_addr,
  input  wire [63:0]  feat0_rdata,
  output reg          feat1_req,
  output reg  [8:0]   feat1_addr,
  input  wire [63:0]  feat1_rdata,
  output wire         corner_swap,
  output reg          corner_blank,
  output wire [1:0]   corner_shift,
  output wire [1:0]   corner_column,
  output wire         take_top_left,
  output wire         take_top,
  output wire         take_top_right,
  output wire         take_left,
  output wire         take_centre,
  output wire         take_right,
  output wire         take_mask,
  output wire         take_bottom_left,
  output wire         take_bottom,
  output wire         take_bottom_right,
  output reg  [255:0] subset_mask,
  output wire         take_pass,
  output wire         take_leaf,
  output wire         update,
  output reg          update_clear,
  output wire         clear_sums,
  output wire         sum_group,
  output wire [9:0]   leaf0,
  output wire [9:0]   leaf1,
  output reg  [15:0]  stage_threshold_q,
  input  wire [3:0]   lane_pass,
  output reg  [3:0]   candidate_lanes,
  output reg  [7:0]   candidate_x0,
  output reg  [6:0]   candidate_y,
  input  wire         select_busy,
  output wire         eng_pair_cycle,
  output wire         eng_pair_slot,
  output wire         eng_turn_cycle,
  output wire         eng_tail_cycle
);

  // LANE WINDOWS OF A GROUP
  function [3:0] window_lanes;
    input [7:0] x0;
    input [7:0] x_first;
    input [7:0] x_final;
    integer l;
    reg [8:0] x;
    begin
      for (l = 0; l < 4; l = l + 1) begin
        x = {1'b0, x0} + l[8:0];
        window_lanes[l] = (x >= {1'b0, x_first}) && (x <= {1'b0, x_final});
      end
    end
  endfunction

  // PASS STATE
  localparam [2:0] S_IDLE   = 3'd0;
  localparam [2:0] S_BOX    = 3'd1;
  localparam [2:0] S_RANGE  = 3'd2;
  localparam [2:0] S_SCAN   = 3'd3;
  localparam [2:0] S_FINISH = 3'd4;

  reg [2:0]  state;
  reg signed [10:0] box_dx;          // face box origin in band columns
  reg signed [10:0] box_dy;          // and band rows
  reg [7:0]  x_low;
  reg [7:0]  x_high;
  reg [6:0]  y_low;
  reg [6:0]  y_high;
  reg [6:0]  row_y;
  reg [8:0]  row_base;               // INT address of integral row row_y
  reg [7:0]  launch_x0;

  wire [8:0] row_step   = pass_eye ? 9'd12 : 9'd20;
  wire [8:0] band_words = pass_eye ? 9'd204 : 9'd500;
  wire [7:0] first_feature = {pass_eye, 7'd0};
  wire [7:0] x0_first = {x_low[7:2], 2'b00};
  wire [7:0] x0_final = {x_high[7:2], 2'b00};
  wire       more_groups = launch_x0 <= x0_final;
  wire [3:0] lanes_next  = window_lanes(launch_x0, x_low, x_high);

  // box limits before clamping
  wire signed [11:0] box_left   = {box_dx[10], box_dx};
  wire signed [11:0] box_right  = {box_dx[10], box_dx} + 12'sd72;
  wire signed [11:0] box_top    = {box_dy[10], box_dy};
  wire signed [11:0] box_bottom = {box_dy[10], box_dy} + 12'sd80;
  wire signed [11:0] clamp_left   = (box_left < 12'sd0) ? 12'sd0 : box_left;
  wire signed [11:0] clamp_right  = (box_right > 12'sd72) ? 12'sd72 : box_right;
  wire signed [11:0] clamp_top    = (box_top < 12'sd0) ? 12'sd0 : box_top;
  wire signed [11:0] clamp_bottom = (box_bottom > 12'sd16) ? 12'sd16 : box_bottom;
  wire               box_empty = (clamp_left > clamp_right) || (clamp_top > clamp_bottom);

  // GROUPS
  reg  [1:0] group_active;
  reg  [7:0] group_x0      [0:1];
  reg  [3:0] group_lanes   [0:1];
  reg  [7:0] group_feature [0:1];       // feature of the group's next slot
  reg  [4:0] group_stage   [0:1];
  reg  [1:0] group_end;                 // the last slot issued ends the cascade

  // SLOTS
  // A slot is prepared in the next-slot registers, issued to the corner
  // generator, runs its 16 reads as the current slot (ages 0 to 15) and
  // takes its decision as the previous slot (ages 16 to 22).
  reg        next_valid;
  reg  [2:0] next_phase;
  reg        next_owner;
  reg        next_pair;
  reg  [7:0] next_feature;
  reg  [4:0] next_stage;
  reg  [4:0] next_bx;
  reg  [4:0] next_by;
  reg  [3:0] next_bw;
  reg  [3:0] next_bh;
  reg  [9:0] next_leaf0;
  reg  [9:0] next_leaf1;
  reg        next_stage_end;
  reg        next_cascade_end;
  reg  [8:0] next_col;
  reg  [10:0] next_row_sum;
  reg  [8:0] next_row;
  reg  [7:0] next_step;
  reg        launch;

  reg        read_valid;
  reg  [3:0] read_age;
  reg        read_owner;
  reg        read_pair;
  reg  [7:0] read_feature;
  reg  [4:0] read_stage;
  reg  [9:0] read_leaf0;
  reg  [9:0] read_leaf1;
  reg        read_stage_end;
  reg        read_cascade_end;

  reg        prior_valid;
  reg  [4:0] prior_age;
  reg        prior_owner;
  reg  [9:0] prior_leaf0;
  reg  [9:0] prior_leaf1;
  reg        prior_stage_end;
  reg        prior_cascade_end;

  wire       prior_open = prior_valid & (prior_age <= 5'd21);
  wire       decision   = prior_valid & (prior_age == 5'd21);

  // BUILDER HANDSHAKE
  wire       build_free  = ~build_busy & ~build_done & ~build_fill & ~build_turn;
  wire       build_clear = (~build_busy | build_release) & ~build_fill & ~build_turn;

  // NEXT SLOT OWNER
  wire [1:0] pending_read;
  wire [1:0] pending_prior;
  wire [1:0] owner_free;
  wire [1:0] owner_predict;

  genvar g;
  generate
    for (g = 0; g < 2; g = g + 1) begin : g_owner
      assign pending_read[g]  = read_valid & (read_owner == g);
      assign pending_prior[g] = prior_open & (prior_owner == g);
      assign owner_free[g]    = group_active[g] & ~pending_read[g] & ~pending_prior[g];
      // a lone group issues again before its decision, on a predicted continue
      assign owner_predict[g] = group_active[g] & ~group_active[1-g] & ~group_end[g] & pending_read[g] & ~pending_prior[g];
    end
  endgenerate

  wire       owner_ok   = (|owner_free) | (|owner_predict);
  wire       owner_sel  = owner_free[0] ? 1'b0 : (owner_free[1] ? 1'b1 : ~owner_predict[0]);
  wire       scanning   = (state == S_SCAN) & ~eng_stop;
  wire       fetch      = scanning & ~next_valid & owner_ok & (~read_valid | ((read_age >= 4'd7) & (read_age != 4'd15)));
  wire       next_ready = next_valid & (next_phase == 3'd7);
  wire       issue      = next_ready & ~launch & scanning & build_clear & (~read_valid | (read_age == 4'd14));

  // STAGE-EXIT DECISION
  wire       decision_owner  = prior_owner;
  wire       decision_stage  = prior_stage_end | prior_cascade_end;
  wire [3:0] decision_lanes  = decision_stage ? (group_lanes[decision_owner] & lane_pass) : group_lanes[decision_owner];
  wire       decision_finish = prior_cascade_end | (decision_stage & ~(|decision_lanes));
  wire       decision_refill = decision_finish & more_groups & ~eng_stop;
  wire       squash          = decision & decision_finish & read_valid & (read_owner == decision_owner);

  // ROW CONTROL
  wire       slots_idle = ~next_valid & ~launch & ~read_valid & ~prior_open;
  wire       row_done   = slots_idle & ~(|group_active);
  wire       row_end    = (state == S_SCAN) & build_free & (eng_stop ? slots_idle : row_done);
  wire       last_row   = row_y == y_high;
  wire       next_turn  = row_end & ~eng_stop & ~last_row;
  wire [6:0] turn_y     = row_y + 7'd1;
  wire       fill_go    = (state == S_RANGE) & ~(pass_eye & box_empty);
  wire       row_open   = fill_go ? (y_low == 7'd0) : (turn_y >= y_low);
  wire [9:0] row_base_sum = {1'b0, row_base} + {1'b0, row_step};

  reg  turn_wait;
  reg  row_live;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      done       <= 1'b0;
      cut        <= 1'b0;
      box_dx     <= 11'sd0;
      box_dy     <= 11'sd0;
      x_low      <= 8'd0;
      x_high     <= 8'd0;
      y_low      <= 7'd0;
      y_high     <= 7'd0;
      row_y      <= 7'd0;
      row_base   <= 9'd0;
      build_fill <= 1'b0;
      build_turn <= 1'b0;
      turn_wait  <= 1'b0;
    end else begin
      done       <= 1'b0;
      build_fill <= 1'b0;
      build_turn <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state  <= S_BOX;
            cut    <= 1'b0;
            box_dx <= $signed({1'b0, face_box_x, 2'b00}) - $signed({1'b0, last_box_x, 2'b00});
            box_dy <= $signed({2'b00, face_box_y, 2'b00}) - $signed({2'b00, last_box_y, 2'b00}) - 11'sd16;
          end
        end
        S_BOX: begin
          state <= S_RANGE;
          if (pass_eye) begin
            x_low  <= clamp_left[7:0];
            x_high <= clamp_right[7:0];
            y_low  <= clamp_top[6:0];
            y_high <= clamp_bottom[6:0];
          end else begin
            x_low  <= 8'd0;
            x_high <= 8'd136;
            y_low  <= 7'd0;
            y_high <= 7'd96;
          end
        end
        S_RANGE: begin
          row_y    <= 7'd0;
          row_base <= 9'd0;
          if (pass_eye && box_empty) begin
            state <= S_FINISH;
          end else begin
            state      <= S_SCAN;
            build_fill <= 1'b1;
            turn_wait  <= 1'b1;
          end
        end
        S_SCAN: begin
          if (launch) begin
            turn_wait <= 1'b0;
          end
          if (next_turn) begin
            build_turn <= 1'b1;
            turn_wait  <= 1'b1;
            row_y      <= turn_y;
            row_base   <= (row_base_sum >= {1'b0, band_words}) ? row_base_sum[8:0] - band_words : row_base_sum[8:0];
          end else if (row_end) begin
            state     <= S_FINISH;
            turn_wait <= 1'b0;
            cut       <= eng_stop & ~(row_done & last_row);
          end
        end
        S_FINISH: begin
          if (~prior_valid & ~select_busy & build_free) begin
            state <= S_IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // GROUP STATE
  // A table without a last-of-cascade mark ends at its last feature, which
  // also closes a stage.
  wire [37:0] geometry  = pass_eye ? feat1_rdata[37:0] : feat0_rdata[37:0];
  wire        table_end = pass_eye ? (next_feature[5:0] == 6'h3F) : (next_feature[6:0] == 7'h7F);
  wire        feat_cascade_end = geometry[37] | table_end;
  wire        feat_stage_end   = geometry[36] | feat_cascade_end;
  integer n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 2'b00;
      group_end    <= 2'b00;
      launch_x0    <= 8'd0;
      for (n = 0; n < 2; n = n + 1) begin
        group_x0[n]      <= 8'd0;
        group_lanes[n]   <= 4'd0;
        group_feature[n] <= 8'd0;
        group_stage[n]   <= 5'd0;
      end
    end else if (fill_go | next_turn) begin
      // two groups start each row that lies in the scan range
      group_x0[0]      <= x0_first;
      group_x0[1]      <= x0_first + 8'd4;
      group_lanes[0]   <= window_lanes(x0_first, x_low, x_high);
      group_lanes[1]   <= window_lanes(x0_first + 8'd4, x_low, x_high);
      group_feature[0] <= first_feature;
      group_feature[1] <= first_feature;
      group_stage[0]   <= 5'd0;
      group_stage[1]   <= 5'd0;
      group_end        <= 2'b00;
      group_active[0]  <= row_open;
      group_active[1]  <= row_open & (x0_first + 8'd4 <= x0_final);
      launch_x0        <= x0_first + 8'd8;
    end else begin
      if (fetch) begin
        group_feature[owner_sel] <= group_feature[owner_sel] + 8'd1;
      end
      if (next_valid && next_phase == 3'd4) begin
        group_stage[next_owner] <= group_stage[next_owner] + {4'd0, feat_stage_end};
        group_end[next_owner]   <= feat_cascade_end;
      end
      if (decision) begin
        if (decision_refill) begin
          group_x0[decision_owner]      <= launch_x0;
          group_lanes[decision_owner]   <= lanes_next;
          group_feature[decision_owner] <= first_feature;
          group_stage[decision_owner]   <= 5'd0;
          group_end[decision_owner]     <= 1'b0;
          launch_x0                     <= launch_x0 + 8'd4;
        end else if (decision_finish) begin
          group_active[decision_owner] <= 1'b0;
        end else begin
          group_lanes[decision_owner] <= decision_lanes;
        end
      end
    end
  end

  // NEXT SLOT
  wire [7:0]  next_x0 = group_x0[next_owner];
  wire [10:0] by_rows = pass_eye ? ({3'd0, next_by, 3'd0} + {4'd0, next_by, 2'd0}) : ({2'd0, next_by, 4'd0} + {4'd0, next_by, 2'd0});
  wire [7:0]  bh_rows = pass_eye ? ({1'b0, next_bh, 3'd0} + {2'd0, next_bh, 2'd0}) : ({next_bh, 4'd0} + {2'd0, next_bh, 2'd0});
  wire        row_over = next_row_sum >= {2'd0, band_words};
  wire [8:0]  row_wrap = next_row_sum[8:0] - band_words;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_phase <= 3'd0;
      next_owner <= 1'b0;
      next_pair  <= 1'b0;
      launch     <= 1'b0;
    end else begin
      launch <= issue;
      if (fetch) begin
        next_valid <= 1'b1;
        next_phase <= 3'd1;
        next_owner <= owner_sel;
        next_pair  <= &group_active;
      end else if (launch) begin
        next_valid <= 1'b0;
        next_phase <= 3'd0;
      end else if (eng_stop) begin
        next_valid <= 1'b0;
        next_phase <= 3'd0;
      end else if (next_valid && next_phase != 3'd7) begin
        next_phase <= next_phase + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (fetch) begin
      next_feature <= group_feature[owner_sel];
      next_stage   <= group_stage[owner_sel];
    end
    if (next_valid && next_phase == 3'd4) begin
      next_bx          <= geometry[4:0];
      next_by          <= geometry[9:5];
      next_bw          <= {1'b0, geometry[12:10]} + 4'd1;
      next_bh          <= {1'b0, geometry[15:13]} + 4'd1;
      next_leaf0       <= geometry[25:16];
      next_leaf1       <= geometry[35:26];
      next_stage_end   <= feat_stage_end;
      next_cascade_end <= feat_cascade_end;
    end
    if (next_valid && next_phase == 3'd5) begin
      next_col     <= {1'b0, next_x0} + {4'd0, next_bx} - 9'd1;
      next_row_sum <= {2'd0, row_base} + by_rows;
      next_step    <= bh_rows;
    end
    if (next_valid && next_phase == 3'd6) begin
      next_row <= row_over ? row_wrap : next_row_sum[8:0];
    end
  end

  // CORNER READER
  reg        reader_valid;
  reg  [3:0] reader_count;
  reg  [8:0] reader_col;              // column of the corner minus one
  reg  [8:0] reader_row;
  reg  [8:0] reader_row_next;
  reg  [8:0] reader_col_first;
  reg  [3:0] reader_bw;
  reg  [7:0] reader_step;

  wire [9:0] reader_row_sum  = {1'b0, reader_row} + {2'd0, reader_step};
  wire [9:0] reader_row_wrap = reader_row_sum - {1'b0, band_words};
  wire [8:0] col_word1       = {{3{reader_col[8]}}, reader_col[8:3]};
  wire [5:0] col_next        = reader_col[8:3] + {5'd0, reader_col[2]};
  wire [8:0] col_word0       = {{3{col_next[5]}}, col_next};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_valid <= 1'b0;
      reader_count <= 4'd0;
    end else if (issue) begin
      reader_valid <= 1'b1;
      reader_count <= 4'd0;
    end else if (squash) begin
      reader_valid <= 1'b0;
    end else if (reader_valid) begin
      reader_count <= reader_count + 4'd1;
      if (reader_count == 4'd15) begin
        reader_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    reader_row_next <= reader_row_wrap[9] ? reader_row_sum[8:0] : reader_row_wrap[8:0];
    if (issue) begin
      reader_col       <= next_col;
      reader_col_first <= next_col;
      reader_row       <= next_row;
      reader_bw        <= next_bw;
      reader_step      <= next_step;
    end else if (reader_valid) begin
      if (reader_count[1:0] == 2'd3) begin
        reader_col <= reader_col_first;
        reader_row <= reader_row_next;
      end else begin
        reader_col <= reader_col + {5'd0, reader_bw};
      end
    end
  end

  // INT READS
  // Word k of the row holds columns 4k+1 to 4k+4. The corner reads word k
  // from one memory and word k+1 from the other.
  reg  [5:0] corner_tag [0:2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int0_req <= 1'b0;
      int1_req <= 1'b0;
    end else begin
      int0_req <= reader_valid;
      int1_req <= reader_valid & (reader_col != 9'h1FF);
    end
  end

  always @(posedge clk) begin
    if (reader_valid) begin
      int0_addr <= reader_row + col_word0;
      int1_addr <= reader_row + col_word1;
    end
    corner_tag[0] <= {reader_count[1:0], reader_col == 9'h1FF, reader_col[2], reader_col[1:0]};
    corner_tag[1] <= corner_tag[0];
    corner_tag[2] <= corner_tag[1];
    corner_blank  <= corner_tag[2][3];
  end

  // the lanes register the rest of the last tag stage themselves
  assign corner_column = corner_tag[2][5:4];
  assign corner_swap   = corner_tag[2][2];
  assign corner_shift  = corner_tag[2][1:0];

  // READ AND PRIOR SLOTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_age    <= 4'd0;
      read_owner  <= 1'b0;
      read_pair   <= 1'b0;
      prior_valid <= 1'b0;
      prior_age   <= 5'd0;
      prior_owner <= 1'b0;
    end else begin
      if (prior_valid) begin
        prior_age <= prior_age + 5'd1;
        if (prior_age == 5'd22) begin
          prior_valid <= 1'b0;
        end
      end
      if (read_valid && read_age == 4'd15 && !squash) begin
        prior_valid <= 1'b1;
        prior_age   <= 5'd16;
        prior_owner <= read_owner;
      end
      if (launch) begin
        read_valid <= 1'b1;
        read_age   <= 4'd0;
        read_owner <= next_owner;
        read_pair  <= next_pair;
      end else if (squash || (read_valid && read_age == 4'd15)) begin
        read_valid <= 1'b0;
      end else if (read_valid) begin
        read_age <= read_age + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      read_feature     <= next_feature;
      read_stage       <= next_stage;
      read_leaf0       <= next_leaf0;
      read_leaf1       <= next_leaf1;
      read_stage_end   <= next_stage_end;
      read_cascade_end <= next_cascade_end;
    end
    if (read_valid && read_age == 4'd15) begin
      prior_leaf0       <= read_leaf0;
      prior_leaf1       <= read_leaf1;
      prior_stage_end   <= read_stage_end;
      prior_cascade_end <= read_cascade_end;
    end
  end

  // FEATURE TABLE READS
  // Mask words at ages 4 and 5, the stage threshold at age 16 and the
  // geometry of the next slot from age 8 on never share a cycle.
  wire mask_low  = read_valid & (read_age == 4'd3);
  wire mask_high = read_valid & (read_age == 4'd4);
  wire threshold_read = read_valid & (read_age == 4'd15);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feat0_req <= 1'b0;
      feat1_req <= 1'b0;
    end else begin
      feat0_req <= mask_low | mask_high | (fetch & ~pass_eye);
      feat1_req <= mask_low | mask_high | threshold_read | (fetch & pass_eye);
    end
  end

  always @(posedge clk) begin
    if (mask_low | mask_high) begin
      feat0_addr <= {read_feature, mask_high};
      feat1_addr <= {read_feature, mask_high};
    end else if (threshold_read) begin
      feat1_addr <= {3'b111, pass_eye, read_stage};
    end else if (fetch) begin
      feat0_addr <= {2'b11, group_feature[owner_sel][6:0]};
      feat1_addr <= {2'b11, group_feature[owner_sel][6:0]};
    end
  end

  // SUBSET MASK AND STAGE THRESHOLD
  // Both load straight from the FEAT read registers. The threshold has a
  // register of its own, loaded one cycle before the pass compare.
  always @(posedge clk) begin
    if (read_valid && read_age == 4'd7) begin
      subset_mask[63:0]    <= feat0_rdata;
      subset_mask[191:128] <= feat1_rdata;
    end
    if (read_valid && read_age == 4'd8) begin
      subset_mask[127:64]  <= feat0_rdata;
      subset_mask[255:192] <= feat1_rdata;
    end
    if (prior_valid && prior_age == 5'd19) begin
      stage_threshold_q <= feat1_rdata[15:0];
    end
  end

  // LANE STROBES
  assign take_top_left     = read_valid & (read_age == 4'd10);
  assign take_top          = read_valid & (read_age == 4'd11);
  assign take_top_right    = read_valid & (read_age == 4'd12);
  assign take_left         = read_valid & (read_age == 4'd14);
  assign take_centre       = read_valid & (read_age == 4'd15);
  assign take_right        = prior_valid & (prior_age == 5'd16);
  assign take_mask         = prior_valid & (prior_age == 5'd17);
  assign take_bottom_left  = prior_valid & (prior_age == 5'd18);
  assign take_bottom       = prior_valid & (prior_age == 5'd19);
  assign take_bottom_right = prior_valid & (prior_age == 5'd20);
  assign take_pass         = prior_valid & (prior_age == 5'd20);
  assign take_leaf         = decision;
  assign update            = prior_valid & (prior_age == 5'd22);
  assign clear_sums        = state == S_BOX;
  assign sum_group         = prior_owner;
  assign leaf0             = prior_leaf0;
  assign leaf1             = prior_leaf1;

  // DECISION RECORD
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_clear <= 1'b0;
      candidate_lanes   <= 4'd0;
    end else if (decision) begin
      update_clear <= decision_stage;
      candidate_lanes <= prior_cascade_end ? decision_lanes : 4'd0;
    end
  end

  always @(posedge clk) begin
    if (decision) begin
      candidate_x0 <= group_x0[decision_owner];
      candidate_y  <= row_y;
    end
  end

  // PERFORMANCE EVENTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_live <= 1'b0;
    end else if (launch) begin
      row_live <= 1'b1;
    end else if (row_end) begin
      row_live <= 1'b0;
    end
  end

  assign eng_pair_cycle = read_valid & read_pair;
  assign eng_pair_slot  = read_valid & read_pair & (read_age == 4'd0);
  assign eng_turn_cycle = turn_wait;
  assign eng_tail_cycle = row_live & ~(read_valid & read_pair);

endmodule
