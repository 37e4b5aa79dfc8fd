// Integral band builder: modular 16-bit integral rows from the plane or the eye band into INT0/INT1.
module integral_builder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        fill,          // build rows 0 to B-1 of a new pass
  input  wire        turn,          // build the next row of the band
  input  wire        pass_eye,
  input  wire        stop,
  output wire        busy,
  output wire        int_release,   // no builder request after the next cycle
  output reg         done,
  output reg         int_req,
  output reg         int_we,
  output reg  [8:0]  int_addr,
  output reg  [63:0] int0_wdata,
  output reg  [63:0] int1_wdata,
  input  wire [63:0] int0_rdata,
  input  wire [63:0] int1_rdata,
  output reg         plane_req,
  output reg  [2:0]  plane_sel,
  output reg  [8:0]  plane_addr,
  input  wire [63:0] plane_rdata,
  output reg         eye_req,
  output reg  [8:0]  eye_addr,
  input  wire [63:0] eye_rdata
);

  // BAND SIZES
  // The image select runs from a copy of pass_eye taken at the fill, to keep
  // the input off the 64-bit data multiplexer.
  reg        band_eye;
  wire [4:0] row_words  = pass_eye ? 5'd12 : 5'd20;
  wire [8:0] row_step   = pass_eye ? 9'd12 : 9'd20;
  wire [8:0] band_words = pass_eye ? 9'd204 : 9'd500;
  wire [4:0] band_rows  = pass_eye ? 5'd17 : 5'd25;

  // READ SIDE
  // Each word takes two cycles: the image word is requested first and the
  // previous integral word one cycle later, so the INT port alternates
  // between reads and the writes of earlier words.
  reg        rd_run;
  reg        rd_int;                // next issue is the INT read
  reg [4:0]  rd_word;
  reg [4:0]  rd_rows;               // rows left in the command
  reg        rd_zero;               // row 0 of the band
  reg        rd_final;              // the row in progress ends the command
  reg [8:0]  rd_base;
  reg [8:0]  image_base;
  reg [2:0]  image_sel;

  wire       idle_start  = ~busy & ~done;
  wire       start_fill  = fill & idle_start;
  wire       start_turn  = turn & idle_start;
  wire       image_issue = (rd_run & ~rd_int) | start_turn;
  wire       int_issue   = rd_run & rd_int;
  wire       word_last   = rd_word == row_words - 5'd1;
  wire       row_final   = (rd_rows == 5'd1) | stop;

  wire [9:0] rd_base_sum  = {1'b0, rd_base} + {1'b0, row_step};
  wire [8:0] rd_base_next = (rd_base_sum >= {1'b0, band_words}) ? rd_base_sum[8:0] - band_words : rd_base_sum[8:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_run     <= 1'b0;
      rd_int     <= 1'b0;
      rd_word    <= 5'd0;
      rd_rows    <= 5'd0;
      rd_zero    <= 1'b0;
      rd_final   <= 1'b0;
      rd_base    <= 9'd0;
      image_base <= 9'd0;
      image_sel  <= 3'd0;
      band_eye   <= 1'b0;
    end else if (start_fill) begin
      rd_run     <= 1'b1;
      rd_int     <= 1'b0;
      rd_word    <= 5'd0;
      rd_rows    <= band_rows;
      rd_zero    <= 1'b1;
      rd_base    <= band_words - row_step;
      image_base <= 9'd0;
      image_sel  <= 3'd0;
      band_eye   <= pass_eye;
    end else if (image_issue) begin
      rd_run <= 1'b1;
      rd_int <= 1'b1;
      if (start_turn) begin
        rd_rows <= 5'd1;
      end
      if (word_last) begin
        rd_final <= row_final;
      end
    end else if (int_issue) begin
      rd_int <= 1'b0;
      if (word_last) begin
        rd_word <= 5'd0;
        rd_base <= rd_base_next;
        rd_zero <= 1'b0;
        rd_rows <= rd_rows - 5'd1;
        if (rd_final) begin
          rd_run <= 1'b0;
        end
        if (!rd_zero) begin
          if (band_eye) begin
            image_base <= image_base + 9'd12;
          end else if (image_base == 9'd460) begin
            image_base <= 9'd0;
            image_sel  <= image_sel + 3'd1;
          end else begin
            image_base <= image_base + 9'd20;
          end
        end
      end else begin
        rd_word <= rd_word + 5'd1;
      end
    end
  end

  // IMAGE AND INT READ REQUESTS
  // plane_sel changes only with a new image request. Rows follow each other
  // back to back only inside the fill, whose image rows all lie in PLANE0,
  // so plane_sel is stable until each read's data has been used.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_req <= 1'b0;
      eye_req   <= 1'b0;
      plane_sel <= 3'd0;
    end else begin
      plane_req <= image_issue & ~rd_zero & ~band_eye;
      eye_req   <= image_issue & ~rd_zero & band_eye;
      if (image_issue) begin
        plane_sel <= image_sel;
      end
    end
  end

  always @(posedge clk) begin
    if (image_issue) begin
      plane_addr <= image_base + {4'd0, rd_word};
      eye_addr   <= image_base + {4'd0, rd_word};
    end
  end

  // WORD TAGS
  // Stage 0 is the cycle of the image request. The image word is valid in
  // stage 3 and the integral word in stage 4; the write follows in stage 6.
  reg [5:0] tag_valid;
  reg [4:0] tag_zero;
  reg [5:0] tag_last;
  reg [5:0] tag_final;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 6'd0;
      tag_zero  <= 5'd0;
      tag_last  <= 6'd0;
      tag_final <= 6'd0;
    end else begin
      tag_valid <= {tag_valid[4:0], image_issue};
      tag_zero  <= {tag_zero[3:0], rd_zero};
      tag_last  <= {tag_last[4:0], word_last};
      tag_final <= {tag_final[4:0], word_last & row_final};
    end
  end

  // STAGE 3: PIXEL PREFIX SUMS
  wire [63:0] image_word = band_eye ? eye_rdata : plane_rdata;
  wire [8:0]  low_pair   = {1'b0, image_word[7:0]} + {1'b0, image_word[15:8]};
  wire [8:0]  high_pair  = {1'b0, image_word[39:32]} + {1'b0, image_word[47:40]};
  reg  [7:0]  low_one;               // pixel 0
  reg  [8:0]  low_two;               // pixels 0 to 1
  reg  [9:0]  low_three;
  reg  [9:0]  low_four;
  reg  [7:0]  high_one;              // pixel 4
  reg  [8:0]  high_two;              // pixels 4 to 5
  reg  [9:0]  high_three;
  reg  [9:0]  high_four;

  always @(posedge clk) begin
    if (tag_valid[3]) begin
      low_one    <= image_word[7:0];
      low_two    <= low_pair;
      low_three  <= {1'b0, low_pair} + {2'd0, image_word[23:16]};
      low_four   <= {1'b0, low_pair} + {2'd0, image_word[23:16]} + {2'd0, image_word[31:24]};
      high_one   <= image_word[39:32];
      high_two   <= high_pair;
      high_three <= {1'b0, high_pair} + {2'd0, image_word[55:48]};
      high_four  <= {1'b0, high_pair} + {2'd0, image_word[55:48]} + {2'd0, image_word[63:56]};
    end
  end

  // STAGE 4: INTEGRAL WORDS
  // The integral word is used in the one cycle where it is valid, because a
  // write to the same memory shows its data on the read port afterwards.
  // The carry returns to zero after the last word of a row.
  // Every sum is written whole, so that synthesis adds its rows in one tree.
  reg  [15:0] carry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 16'd0;
    end else if (tag_valid[4]) begin
      carry <= tag_last[4] ? 16'd0 : carry + {6'd0, low_four} + {6'd0, high_four};
    end
  end

  always @(posedge clk) begin
    if (tag_valid[4]) begin
      if (tag_zero[4]) begin
        int0_wdata <= 64'd0;
        int1_wdata <= 64'd0;
      end else begin
        int0_wdata[15:0]  <= int0_rdata[15:0] + carry + {8'd0, low_one};
        int0_wdata[31:16] <= int0_rdata[31:16] + carry + {7'd0, low_two};
        int0_wdata[47:32] <= int0_rdata[47:32] + carry + {6'd0, low_three};
        int0_wdata[63:48] <= int0_rdata[63:48] + carry + {6'd0, low_four};
        int1_wdata[15:0]  <= int1_rdata[15:0] + carry + {6'd0, low_four} + {8'd0, high_one};
        int1_wdata[31:16] <= int1_rdata[31:16] + carry + {6'd0, low_four} + {7'd0, high_two};
        int1_wdata[47:32] <= int1_rdata[47:32] + carry + {6'd0, low_four} + {6'd0, high_three};
        int1_wdata[63:48] <= int1_rdata[63:48] + carry + {6'd0, low_four} + {6'd0, high_four};
      end
    end
  end

  // WRITE SIDE
  // Writes go out in stage 6, between the reads of later words. The final
  // word of a command has no later read, so it goes out in stage 5.
  wire       write_final = tag_valid[4] & tag_final[4];
  wire       write_now   = (tag_valid[5] & ~tag_final[5]) | write_final;
  wire       write_last  = (tag_valid[5] & tag_last[5]) | write_final;
  reg        last_write;
  reg  [8:0] wr_base;
  reg  [4:0] wr_word;
  wire [9:0] wr_base_sum  = {1'b0, wr_base} + {1'b0, row_step};
  wire [8:0] wr_base_next = (wr_base_sum >= {1'b0, band_words}) ? wr_base_sum[8:0] - band_words : wr_base_sum[8:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_base <= 9'd0;
      wr_word <= 5'd0;
    end else if (start_fill) begin
      wr_base <= 9'd0;
      wr_word <= 5'd0;
    end else if (write_now) begin
      if (write_last) begin
        wr_word <= 5'd0;
        wr_base <= wr_base_next;
      end else begin
        wr_word <= wr_word + 5'd1;
      end
    end
  end

  // INT REQUESTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_req <= 1'b0;
      int_we  <= 1'b0;
    end else begin
      int_req <= (int_issue & ~rd_zero) | write_now;
      int_we  <= write_now;
    end
  end

  always @(posedge clk) begin
    if (int_issue) begin
      int_addr <= rd_base + {4'd0, rd_word};
    end else if (write_now) begin
      int_addr <= wr_base + {4'd0, wr_word};
    end
  end

  // COMMAND END
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      done       <= 1'b0;
    end else begin
      last_write <= write_final;
      done       <= last_write;
    end
  end

  assign busy        = rd_run | (|tag_valid) | last_write;
  assign int_release = write_final | last_write;

endmodule
