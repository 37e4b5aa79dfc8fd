// Sobel gradients of a 24x16 eye patch, normalised and written to EYE words 384-479.
module pupil_gradient (
  input  wire        clk_free,          // free-running, for the unit clock gate
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [6:0]  patch_x,
  input  wire [4:0]  patch_y,
  output reg         done,
  output reg         eye_req,
  output reg         eye_we,
  output reg  [8:0]  eye_addr,
  output reg  [63:0] eye_wdata,
  input  wire [63:0] eye_rdata,
  output reg         grad_valid,
  output reg  [7:0]  grad_y
);

  // UNIT CLOCK
  // The gate opens with start and closes SETTLE cycles after done or reset.
  // Every register behind it loads under start, a read return or a walk step,
  // or follows the unit's own pipeline, which has settled by then. Only
  // eye_addr would follow patch_y while idle, and EYE takes it only in the
  // gradient phase, whose first cycle carries no request.
  localparam [2:0] SETTLE = 3'd7;

  wire      clk;      // gated, for every register below
  reg       busy;
  reg [2:0] settle;

  always @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      settle <= SETTLE;
    end else if (start | busy) begin
      settle <= SETTLE;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  clock_gate u_cg_gradient (
    .clk     (clk_free),
    .en      (start | busy | (settle != 3'd0)),
    .scan_en (scan_en),
    .gclk    (clk)
  );

  // PATCH WORD RANGE
  // A patch row reads band columns ex - 1 to ex + 24, clamped to 0 and 95,
  // so words (ex - 1) div 8 to (ex div 8) + 3, or 11 at the right edge.
  wire [3:0] patch_word  = patch_x[6:3];
  wire [3:0] first_word  = (patch_x[2:0] != 3'd0) ? patch_word :
                           ((patch_word == 4'd0) ? 4'd0 : patch_word - 4'd1);
  wire [3:0] final_word  = (patch_x > 7'd71) ? 4'd11 : patch_word + 4'd3;

  reg  [3:0] word_first;
  reg  [3:0] word_last;

  always @(posedge clk) begin
    if (start) begin
      word_first <= first_word;
      word_last  <= final_word;
    end
  end

  // WORD SLOTS
  // Each of the three band rows of a patch row has two word slots. Segment
  // number parity picks the slot, so the reader can fill one segment ahead.
  reg [1:0] slot_taken;   // reads issued or data present
  reg [1:0] slot_full;    // all three words present

  // READER
  reg       read_active;
  reg [3:0] read_row;
  reg [3:0] read_word;
  reg [1:0] read_part;    // 0 upper, 1 middle, 2 lower band row
  reg       read_slot;

  wire       read_wanted = read_active & ((read_part != 2'd0) | ~slot_taken[read_slot]);
  wire       write_now;
  wire       read_now    = read_wanted & ~write_now;
  wire       read_turn   = read_now & (read_part == 2'd2);
  wire       read_row_end = read_word == word_last;

  wire [5:0] band_row_raw = {1'b0, patch_y} + {2'b00, read_row} + {4'd0, read_part};
  wire [5:0] band_row_sub = band_row_raw - 6'd1;
  wire [4:0] band_row     = (band_row_raw == 6'd0) ? 5'd0 :
                            (band_row_sub[5] ? 5'd31 : band_row_sub[4:0]);
  wire [8:0] read_addr    = {band_row, 3'd0} + {1'b0, band_row, 2'd0} + {5'd0, read_word};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row    <= 4'd0;
      read_word   <= 4'd0;
      read_part   <= 2'd0;
      read_slot   <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
      read_row    <= 4'd0;
      read_word   <= first_word;
      read_part   <= 2'd0;
      read_slot   <= 1'b0;
    end else if (read_now) begin
      read_part <= (read_part == 2'd2) ? 2'd0 : read_part + 2'd1;
      if (read_turn) begin
        read_slot <= ~read_slot;
        if (read_row_end) begin
          read_word <= word_first;
          read_row  <= read_row + 4'd1;
          if (read_row == 4'd15) begin
            read_active <= 1'b0;
          end
        end else begin
          read_word <= read_word + 4'd1;
        end
      end
    end
  end

  // READ RETURN
  // Read data is valid three cycles after the request cycle.
  reg       request_read;
  reg [1:0] request_part;
  reg       request_slot;
  reg [2:0] return_valid;
  reg [5:0] return_part;
  reg [2:0] return_slot;

  wire [1:0] landing_part = return_part[5:4];
  wire       landing_slot = return_slot[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      return_valid <= 3'd0;
    end else begin
      request_read <= read_now;
      return_valid <= {return_valid[1:0], request_read};
    end
  end

  always @(posedge clk) begin
    request_part <= read_part;
    request_slot <= read_slot;
    return_part  <= {return_part[3:0], request_part};
    return_slot  <= {return_slot[1:0], request_slot};
  end

  reg [63:0] word_upper  [0:1];
  reg [63:0] word_middle [0:1];
  reg [63:0] word_lower  [0:1];

  always @(posedge clk) begin
    if (return_valid[2]) begin
      case (landing_part)
        2'd0:    word_upper[landing_slot]  <= eye_rdata;
        2'd1:    word_middle[landing_slot] <= eye_rdata;
        default: word_lower[landing_slot]  <= eye_rdata;
      endcase
    end
  end

  // COLUMN WALK
  // position is ex - 1 + column before clamping, from -1 to 96.
  reg       walk_active;
  reg [3:0] walk_row;
  reg [4:0] walk_column;
  reg [7:0] position;
  reg       walk_slot;

  wire [7:0] position_next = position + 8'd1;
  wire [6:0] x      = position[7] ? 7'd0 : ((position > 8'd95) ? 7'd95 : position[6:0]);
  wire [3:0] word_next = (position_next > 8'd95) ? 4'd11 : position_next[6:3];
  wire       row_end = (walk_column == 5'd25);
  wire       step    = walk_active & slot_full[walk_slot];
  wire       leave   = step & (row_end | (word_next != x[6:3]));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_row    <= 4'd0;
      walk_column <= 5'd0;
      position    <= 8'd0;
      walk_slot   <= 1'b0;
    end else if (start) begin
      walk_active <= 1'b1;
      walk_row    <= 4'd0;
      walk_column <= 5'd0;
      position    <= {1'b0, patch_x} - 8'd1;
      walk_slot   <= 1'b0;
    end else if (step) begin
      if (leave) begin
        walk_slot <= ~walk_slot;
      end
      if (row_end) begin
        walk_column <= 5'd0;
        position    <= {1'b0, patch_x} - 8'd1;
        walk_row    <= walk_row + 4'd1;
        if (walk_row == 4'd15) begin
          walk_active <= 1'b0;
        end
      end else begin
        walk_column <= walk_column + 5'd1;
        position    <= position_next;
      end
    end
  end

  // SLOT FLAGS
  wire [1:0] taken_set  = (read_now & (read_part == 2'd0)) ? (2'b01 << read_slot) : 2'b00;
  wire [1:0] full_set   = (return_valid[2] & (landing_part == 2'd2)) ? (2'b01 << landing_slot) : 2'b00;
  wire [1:0] slot_clear = leave ? (2'b01 << walk_slot) : 2'b00;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_taken <= 2'b00;
      slot_full  <= 2'b00;
    end else if (start) begin
      slot_taken <= 2'b00;
      slot_full  <= 2'b00;
    end else begin
      slot_taken <= (slot_taken | taken_set) & ~slot_clear;
      slot_full  <= (slot_full | full_set) & ~slot_clear;
    end
  end

  // 3x3 WINDOW
  // Pixel (r, c), r and c in 0 to 2, sits in win_q bits 8 (3 r + c) + 7 to 8 (3 r + c).
  wire [63:0] upper_word  = word_upper[walk_slot];
  wire [63:0] middle_word = word_middle[walk_slot];
  wire [63:0] lower_word  = word_lower[walk_slot];
  wire [7:0]  upper_pixel  = upper_word[{x[2:0], 3'd0} +: 8];
  wire [7:0]  middle_pixel = middle_word[{x[2:0], 3'd0} +: 8];
  wire [7:0]  lower_pixel  = lower_word[{x[2:0], 3'd0} +: 8];

  reg [71:0] win_q;
  reg        win_valid;

  always @(posedge clk) begin
    if (step) begin
      win_q <= {lower_pixel,  win_q[71:56],
                middle_pixel, win_q[47:32],
                upper_pixel,  win_q[23:8]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= step & (walk_column >= 5'd2);
    end
  end

  // SOBEL
  wire [7:0] p00 = win_q[7:0];
  wire [7:0] p01 = win_q[15:8];
  wire [7:0] p02 = win_q[23:16];
  wire [7:0] p10 = win_q[31:24];
  wire [7:0] p12 = win_q[47:40];
  wire [7:0] p20 = win_q[55:48];
  wire [7:0] p21 = win_q[63:56];
  wire [7:0] p22 = win_q[71:64];

  wire [9:0]  right_sum  = {2'b00, p02} + {1'b0, p12, 1'b0} + {2'b00, p22};
  wire [9:0]  left_sum   = {2'b00, p00} + {1'b0, p10, 1'b0} + {2'b00, p20};
  wire [9:0]  lower_sum  = {2'b00, p20} + {1'b0, p21, 1'b0} + {2'b00, p22};
  wire [9:0]  upper_sum  = {2'b00, p00} + {1'b0, p01, 1'b0} + {2'b00, p02};

  reg signed [10:0] sobel_x;
  reg signed [10:0] sobel_y;
  reg               sobel_valid;

  always @(posedge clk) begin
    sobel_x <= {1'b0, right_sum} - {1'b0, left_sum};
    sobel_y <= {1'b0, lower_sum} - {1'b0, upper_sum};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sobel_valid <= 1'b0;
    end else begin
      sobel_valid <= win_valid;
    end
  end

  // SHIFT FROM THE LARGER MAGNITUDE
  // bitlength(max(|gx|, |gy|)) equals bitlength(|gx| | |gy|). Only bits 9 to 4
  // of the magnitudes matter, and those of a negation are ~g + 1 with the carry
  // out of the low four bits.
  wire [5:0] magnitude_x = sobel_x[10] ? ~sobel_x[9:4] + {5'd0, sobel_x[3:0] == 4'd0} : sobel_x[9:4];
  wire [5:0] magnitude_y = sobel_y[10] ? ~sobel_y[9:4] + {5'd0, sobel_y[3:0] == 4'd0} : sobel_y[9:4];
  wire [5:0] magnitude   = magnitude_x | magnitude_y;

  reg signed [10:0] scale_x;
  reg signed [10:0] scale_y;
  reg        [5:0]  scale_shift;   // one-hot: right 3, 2, 1, none, left 1, left 2
  reg               scale_valid;

  always @(posedge clk) begin
    scale_x        <= sobel_x;
    scale_y        <= sobel_y;
    scale_shift[5] <= magnitude[5];
    scale_shift[4] <= (magnitude[5] == 1'b0) & magnitude[4];
    scale_shift[3] <= (magnitude[5:4] == 2'd0) & magnitude[3];
    scale_shift[2] <= (magnitude[5:3] == 3'd0) & magnitude[2];
    scale_shift[1] <= (magnitude[5:2] == 4'd0) & magnitude[1];
    scale_shift[0] <= (magnitude[5:1] == 5'd0) & magnitude[0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= sobel_valid;
    end
  end

  // NORMALISED GRADIENT
  // The shifted values fit eight bits, so a shift is a slice of the sum.
  wire [7:0] shifted_x = ({8{scale_shift[5]}} & scale_x[10:3])
                       | ({8{scale_shift[4]}} & scale_x[9:2])
                       | ({8{scale_shift[3]}} & scale_x[8:1])
                       | ({8{scale_shift[2]}} & scale_x[7:0])
                       | ({8{scale_shift[1]}} & {scale_x[6:0], 1'b0})
                       | ({8{scale_shift[0]}} & {scale_x[5:0], 2'b00});
  wire [7:0] shifted_y = ({8{scale_shift[5]}} & scale_y[10:3])
                       | ({8{scale_shift[4]}} & scale_y[9:2])
                       | ({8{scale_shift[3]}} & scale_y[8:1])
                       | ({8{scale_shift[2]}} & scale_y[7:0])
                       | ({8{scale_shift[1]}} & {scale_y[6:0], 1'b0})
                       | ({8{scale_shift[0]}} & {scale_y[5:0], 2'b00});

  reg [7:0] grad_x;

  always @(posedge clk) begin
    grad_x <= shifted_x;
    grad_y <= shifted_y;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
    end else begin
      grad_valid <= scale_valid;
    end
  end

  // GRADIENT WORDS
  reg [1:0]  pack_count;
  reg [47:0] pack;
  reg [8:0]  write_addr;

  assign write_now = grad_valid & (pack_count == 2'd3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= 2'd0;
      write_addr <= 9'd384;
    end else if (start) begin
      pack_count <= 2'd0;
      write_addr <= 9'd384;
    end else if (grad_valid) begin
      pack_count <= pack_count + 2'd1;
      if (write_now) begin
        write_addr <= write_addr + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (grad_valid) begin
      pack <= {grad_y, grad_x, pack[47:16]};
    end
  end

  // EYE PORT
  // Gradient writes take the port first; they come at most every fourth cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eye_req <= 1'b0;
      eye_we  <= 1'b0;
    end else begin
      eye_req <= write_now | read_now;
      eye_we  <= write_now;
    end
  end

  always @(posedge clk) begin
    eye_addr  <= write_now ? write_addr : read_addr;
    eye_wdata <= {grad_y, grad_x, pack};
  end

  // DONE
  reg last_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      last_write <= write_now & (write_addr == 9'd479);
      done       <= last_write;
    end
  end

endmodule
