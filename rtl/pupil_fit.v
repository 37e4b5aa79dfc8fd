// Pupil fit: gradient feed, PUPIL_LANES candidate lanes and the best-candidate scan.
module pupil_fit #(
  parameter PUPIL_LANES = 8
) (
  input  wire              clk,
  input  wire              lane_clk,            // gated clk for the lanes and the score bank
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              start,
  input  wire [6:0]        patch_x,
  input  wire [4:0]        patch_y,
  output reg               done,
  output wire              lane_clock_enable,
  output reg               eye_req,             // read of a gradient word
  output reg  [8:0]        eye_addr,
  input  wire [63:0]       eye_rdata,
  output reg  [6:0]        pupil_x,
  output reg  [4:0]        pupil_y,
  output reg  signed [3:0] offset_x,
  output reg  signed [2:0] offset_y
);

  // PASS PLAN
  // 64 div L whole passes. When L does not divide 64, the last whole pass takes
  // the REST remaining candidates too: cycle t gives lane l the pair p = L t + l,
  // candidate p mod MERGED and gradient p div MERGED.
  localparam LANES         = PUPIL_LANES;
  localparam WHOLE         = 64 / LANES;
  localparam REST          = 64 % LANES;
  localparam MERGED        = LANES + REST;
  localparam PLAIN         = (REST == 0) ? WHOLE : WHOLE - 1;
  localparam MERGED_CYCLES = (MERGED * 384 + LANES - 1) / LANES;
  localparam BANK          = (REST == 0) ? LANES : MERGED;
  localparam ROTATION      = (LANES * MERGED_CYCLES) % MERGED;
  localparam LANE_DELAY    = 7;                      // lane inputs to score update

  localparam MERGED_FIRST  = 64 - MERGED;
  localparam PLAIN_FINAL   = PLAIN - 1;
  localparam WHOLE_FINAL   = WHOLE - 1;

  localparam [4:0] REST_STEP    = REST[4:0];
  localparam [4:0] LANE_STEP    = LANES[4:0];
  localparam [4:0] BANK_COUNT   = BANK[4:0];
  localparam [5:0] LANE_COUNT   = LANES[5:0];
  localparam [5:0] MERGED_COUNT = MERGED[5:0];
  localparam [5:0] MERGED_BASE  = MERGED_FIRST[5:0];
  localparam [3:0] PLAIN_LAST   = PLAIN_FINAL[3:0];
  localparam [3:0] WHOLE_LAST   = WHOLE_FINAL[3:0];

  // START AND PREFETCH
  // Gradient words 0 to 3 are read before the stream starts. Afterwards each
  // entry of the stream into word w reads word w + 3 into the slot of word w - 1.
  reg       busy;
  reg [2:0] prefetch;
  reg       streaming;
  reg       stream_end;

  wire prefetch_read  = busy & ~prefetch[2];
  wire stream_begin   = busy & (prefetch == 3'd7) & ~streaming & ~stream_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      prefetch <= 3'd0;
    end else if (start) begin
      busy     <= 1'b1;
      prefetch <= 3'd0;
    end else if (done) begin
      busy <= 1'b0;
    end else if (busy & (prefetch != 3'd7)) begin
      prefetch <= prefetch + 3'd1;
    end
  end

  // FIT CLOCK
  // The gate opens with start and closes SETTLE cycles after done or after a
  // reset. Every register behind it loads under start or on an EYE read
  // return, or follows the unit's own state, which stands still by then.
  // SETTLE covers the zeros that the hold chain shifts in at any lane count.
  localparam [4:0] SETTLE = 5'd31;

  wire      fit_clk;
  reg [4:0] settle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= SETTLE;
    end else if (start | busy) begin
      settle <= SETTLE;
    end else if (settle != 5'd0) begin
      settle <= settle - 5'd1;
    end
  end

  clock_gate u_cg_fit (
    .clk     (clk),
    .en      (start | busy | (settle != 5'd0)),
    .scan_en (scan_en),
    .gclk    (fit_clk)
  );

  // STREAM POSITION
  reg       merged;           // the merged last pass runs
  reg       pass_start;
  reg [3:0] pass_count;       // whole passes finished
  reg [8:0] gradient;         // g0, first gradient of the pair window
  reg [4:0] column;
  reg [3:0] row;
  reg [4:0] offset;           // c0 = (L t) mod MERGED in the merged pass
  reg [5:0] candidate_base;   // first candidate of a whole pass

  wire [5:0] offset_less   = {1'b0, offset} - {1'b0, REST_STEP};
  wire       offset_wrap   = ~offset_less[5];
  wire       gradient_step = merged ? offset_wrap : 1'b1;
  wire       pass_end      = streaming & (gradient == 9'd383) & gradient_step;
  wire       next_merged   = (REST != 0) & (pass_count == PLAIN_LAST);
  wire       final_pass    = merged | ((REST == 0) & (pass_count == WHOLE_LAST));
  wire       stream_last   = pass_end & final_pass;
  wire [8:0] gradient_next = pass_end ? 9'd0 : gradient + {8'd0, gradient_step};
  wire       word_entry    = streaming & gradient_step & (gradient_next[1:0] == 2'd0);

  always @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming      <= 1'b0;
      stream_end     <= 1'b0;
      merged         <= 1'b0;
      pass_start     <= 1'b0;
      pass_count     <= 4'd0;
      gradient       <= 9'd0;
      column         <= 5'd0;
      row            <= 4'd0;
      offset         <= 5'd0;
      candidate_base <= 6'd0;
    end else if (start) begin
      streaming      <= 1'b0;
      stream_end     <= 1'b0;
      merged         <= 1'b0;
      pass_count     <= 4'd0;
      gradient       <= 9'd0;
      column         <= 5'd0;
      row            <= 4'd0;
      offset         <= 5'd0;
      candidate_base <= 6'd0;
    end else if (stream_begin) begin
      streaming  <= 1'b1;
      pass_start <= 1'b1;
    end else if (streaming) begin
      pass_start <= pass_end & ~final_pass;
      gradient   <= gradient_next;
      if (pass_end) begin
        column         <= 5'd0;
        row            <= 4'd0;
        offset         <= 5'd0;
        pass_count     <= pass_count + 4'd1;
        candidate_base <= candidate_base + LANE_COUNT;
        merged         <= next_merged;
        if (final_pass) begin
          streaming  <= 1'b0;
          stream_end <= 1'b1;
        end
      end else begin
        if (gradient_step) begin
          column <= (column == 5'd23) ? 5'd0 : column + 5'd1;
          row    <= (column == 5'd23) ? row + 4'd1 : row;
        end
        if (merged) begin
          offset <= offset_wrap ? offset_less[4:0] : offset + LANE_STEP;
        end
      end
    end
  end

  // GRADIENT WORD READS
  wire [6:0] entry_word = gradient_next[8:2] + 7'd3;
  wire [6:0] fetch_word = prefetch_read ? {5'd0, prefetch[1:0]} :
                          ((entry_word >= 7'd96) ? entry_word - 7'd96 : entry_word);

  reg [2:0] return_valid;
  reg [5:0] return_slot;

  always @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      eye_req      <= 1'b0;
      return_valid <= 3'd0;
    end else begin
      eye_req      <= prefetch_read | word_entry;
      return_valid <= {return_valid[1:0], eye_req};
    end
  end

  always @(posedge fit_clk) begin
    eye_addr    <= 9'd384 + {2'd0, fetch_word};
    return_slot <= {return_slot[3:0], eye_addr[1:0]};
  end

  // GRADIENT RING
  // Sixteen gradients, slot g mod 16, loaded a word at a time.
  reg [63:0] ring [0:3];

  always @(posedge fit_clk) begin
    if (return_valid[2]) begin
      ring[return_slot[5:4]] <= eye_rdata;
    end
  end

  wire [3:0]  second_slot   = gradient[3:0] + 4'd1;
  wire [63:0] first_word    = ring[gradient[3:2]];
  wire [63:0] second_word   = ring[second_slot[3:2]];
  wire [15:0] first_pair    = first_word[{gradient[1:0], 4'd0} +: 16];
  wire [15:0] second_pair   = second_word[{second_slot[1:0], 4'd0} +: 16];
  wire [4:0]  second_column = (column == 5'd23) ? 5'd0 : column + 5'd1;
  wire [3:0]  second_row    = (column == 5'd23) ? row + 4'd1 : row;

  // LANE INPUTS
  reg [15:0] lane_first_pair;
  reg [4:0]  lane_first_column;
  reg [3:0]  lane_first_row;
  reg [15:0] lane_second_pair;
  reg [4:0]  lane_second_column;
  reg [3:0]  lane_second_row;

  always @(posedge fit_clk) begin
    lane_first_pair    <= first_pair;
    lane_first_column  <= column;
    lane_first_row     <= row;
    lane_second_pair   <= second_pair;
    lane_second_column <= second_column;
    lane_second_row    <= second_row;
  end

  reg [LANES-1:0]   lane_valid;
  reg [LANES-1:0]   lane_select;
  reg [5*LANES-1:0] lane_candidate_x;
  reg [4*LANES-1:0] lane_candidate_y;

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_issue
      // candidate of lane l in this cycle
      localparam [5:0] LANE_NUMBER = l;

      wire [5:0] merged_sum  = {1'b0, offset} + LANE_NUMBER;
      wire [6:0] merged_less = {1'b0, merged_sum} - {1'b0, MERGED_COUNT};
      wire       merged_wrap = ~merged_less[6];
      wire [5:0] merged_slot = merged_wrap ? merged_less[5:0] : merged_sum;
      wire [5:0] candidate   = merged ? MERGED_BASE + merged_slot : candidate_base + LANE_NUMBER;
      wire       select      = merged & merged_wrap;

      always @(posedge fit_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_valid[l] <= 1'b0;
        end else begin
          lane_valid[l] <= streaming & ~(select & (gradient == 9'd383));
        end
      end

      always @(posedge fit_clk) begin
        lane_select[l]              <= select;
        lane_candidate_x[5*l +: 5] <= {1'b0, candidate[2:0], 1'b1} + 5'd4;
        lane_candidate_y[4*l +: 4] <= {1'b0, candidate[5:3]} + 4'd4;
      end
    end
  endgenerate

  // SCORE CONTROL PIPELINE
  reg [LANE_DELAY-1:0] active_pipe;
  reg [LANE_DELAY-1:0] first_pipe;
  reg [LANE_DELAY-1:0] carry_pipe;     // first term of a pass after the first one
  reg [LANE_DELAY-1:0] rotate_pipe;
  reg [LANE_DELAY:0]   last_pipe;

  always @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_pipe <= {LANE_DELAY{1'b0}};
      first_pipe  <= {LANE_DELAY{1'b0}};
      carry_pipe  <= {LANE_DELAY{1'b0}};
      rotate_pipe <= {LANE_DELAY{1'b0}};
      last_pipe   <= {(LANE_DELAY + 1){1'b0}};
    end else begin
      active_pipe <= {active_pipe[LANE_DELAY-2:0], streaming};
      first_pipe  <= {first_pipe[LANE_DELAY-2:0], streaming & pass_start};
      carry_pipe  <= {carry_pipe[LANE_DELAY-2:0], streaming & pass_start & (pass_count != 4'd0)};
      rotate_pipe <= {rotate_pipe[LANE_DELAY-2:0], streaming & merged};
      last_pipe   <= {last_pipe[LANE_DELAY-1:0], stream_last};
    end
  end

  wire lane_first   = first_pipe[LANE_DELAY-2];
  wire lane_rotate  = rotate_pipe[LANE_DELAY-2];
  wire hold_whole   = carry_pipe[LANE_DELAY-1];
  wire hold_final   = last_pipe[LANE_DELAY];

  assign lane_clock_enable = |active_pipe;

  // LANES AND SCORE BANK
  // In the merged pass the bank of MERGED sums turns by REST places a cycle,
  // so the sum at position q always belongs to the candidate of lane q.
  wire [24*BANK-1:0] bank_score;
  wire [24*BANK-1:0] bank_sum;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      localparam SOURCE = (l - REST + BANK) % BANK;

      pupil_lane u_lane (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .in_valid      (lane_valid[l]),
        .in_select     (lane_select[l]),
        .candidate_x   (lane_candidate_x[5*l +: 5]),
        .candidate_y   (lane_candidate_y[4*l +: 4]),
        .first_gx      (lane_first_pair[7:0]),
        .first_gy      (lane_first_pair[15:8]),
        .first_column  (lane_first_column),
        .first_row     (lane_first_row),
        .second_gx     (lane_second_pair[7:0]),
        .second_gy     (lane_second_pair[15:8]),
        .second_column (lane_second_column),
        .second_row    (lane_second_row),
        .score_first   (lane_first),
        .score_rotate  (lane_rotate),
        .score_in      (bank_sum[24*SOURCE +: 24]),
        .score_sum     (bank_sum[24*l +: 24]),
        .score         (bank_score[24*l +: 24])
      );
    end

    for (l = LANES; l < BANK; l = l + 1) begin : g_extra
      localparam SOURCE = (l - REST + BANK) % BANK;

      reg [23:0] extra_score;

      assign bank_score[24*l +: 24] = extra_score;
      assign bank_sum[24*l +: 24]   = first_pipe[LANE_DELAY-1] ? 24'd0 : extra_score;

      always @(posedge lane_clk) begin
        if (rotate_pipe[LANE_DELAY-1]) begin
          extra_score <= bank_sum[24*SOURCE +: 24];
        end
      end
    end
  endgenerate

  // HOLD CHAIN
  // The finished scores of a pass are held in candidate order and shifted out
  // through one comparator while the next pass runs. After the merged pass,
  // position q holds candidate (L T + q) mod MERGED, T the pass cycles.
  wire [24*BANK-1:0] hold;

  generate
    for (l = 0; l < BANK; l = l + 1) begin : g_hold
      localparam PLACE = (REST == 0) ? l : (l - ROTATION + MERGED) % MERGED;

      reg  [23:0] entry;
      wire [23:0] shifted = (l == BANK - 1) ? 24'd0 : hold[24*((l + 1) % BANK) +: 24];
      wire [23:0] whole   = (l < LANES) ? bank_score[24*(l % LANES) +: 24] : 24'd0;

      assign hold[24*l +: 24] = entry;

      // Each entry has its own copy of the load controls to keep their fan-out low.
      reg load_final;
      reg load_whole;

      always @(posedge fit_clk or negedge rst_n) begin
        if (!rst_n) begin
          load_final <= 1'b0;
          load_whole <= 1'b0;
        end else begin
          load_final <= last_pipe[LANE_DELAY-1];
          load_whole <= carry_pipe[LANE_DELAY-2];
        end
      end

      always @(posedge fit_clk) begin
        if (load_final) begin
          entry <= bank_score[24*PLACE +: 24];
        end else if (load_whole) begin
          entry <= whole;
        end else begin
          entry <= shifted;
        end
      end
    end
  endgenerate

  // BEST CANDIDATE
  reg [4:0]  scan_count;
  reg        scan_final;
  reg [5:0]  scan_candidate;
  reg [5:0]  scan_base;
  reg [23:0] best_score;
  reg [5:0]  best_candidate;

  wire scanning  = (scan_count != 5'd0);
  wire scan_done = scan_final & (scan_count == 5'd1);

  always @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_count     <= 5'd0;
      scan_final     <= 1'b0;
      scan_candidate <= 6'd0;
      scan_base      <= 6'd0;
      best_score     <= 24'd0;
      best_candidate <= 6'd0;
    end else if (start) begin
      scan_count     <= 5'd0;
      scan_final     <= 1'b0;
      scan_base      <= 6'd0;
      best_score     <= 24'd0;
      best_candidate <= 6'd0;
    end else if (hold_final | hold_whole) begin
      scan_count     <= hold_final ? BANK_COUNT : LANE_STEP;
      scan_final     <= hold_final;
      scan_candidate <= scan_base;
      scan_base      <= scan_base + LANE_COUNT;
    end else if (scanning) begin
      scan_count     <= scan_count - 5'd1;
      scan_candidate <= scan_candidate + 6'd1;
      if (hold[23:0] > best_score) begin
        best_score     <= hold[23:0];
        best_candidate <= scan_candidate;
      end
    end
  end

  // RESULT
  // cx = 5 + 2 a and cy = 4 + b for candidate k = 8 b + a.
  wire [5:0] final_candidate = (hold[23:0] > best_score) ? scan_candidate : best_candidate;
  wire [4:0] centre_x        = {1'b0, final_candidate[2:0], 1'b1} + 5'd4;
  wire [3:0] centre_y        = {1'b0, final_candidate[5:3]} + 4'd4;

  always @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      done     <= 1'b0;
      pupil_x  <= 7'd0;
      pupil_y  <= 5'd0;
      offset_x <= 4'sd0;
      offset_y <= 3'sd0;
    end else begin
      done <= scan_done;
      if (scan_done) begin
        pupil_x  <= patch_x + {2'd0, centre_x};
        pupil_y  <= patch_y + {1'b0, centre_y};
        offset_x <= {~final_candidate[2], final_candidate[1:0], 1'b1};
        offset_y <= {~final_candidate[5], final_candidate[4:3]};
      end
    end
  end

endmodule
