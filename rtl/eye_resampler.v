// Eye band resampler: stream checks and the 96x32 bilinear band into EYE words 0-383.
module eye_resampler (
  input  wire        clk,
  input  wire        band_clk,          // gated clk for the line buffer
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] s_tdata,
  input  wire        s_tvalid,
  input  wire        s_tready,
  input  wire        s_tlast,
  input  wire        s_tuser,
  input  wire        capture_ok,
  input  wire [7:0]  last_x,
  input  wire [6:0]  last_y,
  output wire        sof,
  output wire        done,
  output wire        error,
  output wire        band_clock_enable,
  output reg         eye_req,           // whole-word write
  output reg  [8:0]  eye_addr,
  output reg  [63:0] eye_wdata
);

  // STREAM CHECK
  wire        beat_valid;
  wire [15:0] beat_data;
  wire [7:0]  beat_index;
  wire [7:0]  line_index;
  wire        frame_done;

  stream_frame_check #(
    .BEATS     (160),
    .LINES     (240),
    .BEAT_BITS (8),
    .LINE_BITS (8)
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

  // REGION OF THE FRAME
  // The region spans beats Lx to Lx + 24 (the last one for its left pixel only)
  // and frame rows 2 Ly + 8 to 2 Ly + 24.
  wire [7:0] column   = beat_index - last_x;
  wire [7:0] row_base = {last_y, 1'b0} + 8'd8;
  wire [7:0] row      = line_index - row_base;
  wire       in_cols  = (beat_index >= last_x) & (column <= 8'd24);
  wire       in_rows  = (line_index >= row_base) & (row <= 8'd16);
  wire       region_beat = beat_valid & capturing & capture_ok & in_cols & in_rows;

  reg        region_valid;
  reg        region_edge;     // region beat is the line's last beat
  reg [4:0]  region_column;
  reg [4:0]  region_row;
  reg [15:0] region_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
    end else begin
      region_valid <= region_beat;
    end
  end

  // The region registers load only with region_beat, which needs beat_valid.
  // The compares behind region_beat are too deep to time the gate from.
  wire region_clk;

  clock_gate u_cg_resampler_region (
    .clk     (clk),
    .en      (beat_valid),
    .scan_en (scan_en),
    .gclk    (region_clk)
  );

  always @(posedge region_clk) begin
    if (region_beat) begin
      region_edge   <= (beat_index == 8'd159);
      region_column <= column[4:0];
      region_row    <= row[4:0];
      region_data   <= beat_data;
    end
  end

  // RIGHT EDGE
  // At Lx = 136 the frame ends at region column 23. A second push follows with
  // pixel 319 as its left pixel, which is the clamped x + 1 of the last band column.
  reg extra_push;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extra_push <= 1'b0;
    end else begin
      extra_push <= region_valid & region_edge & (region_column == 5'd23);
    end
  end

  wire       push        = region_valid | extra_push;
  wire [4:0] push_column = extra_push ? 5'd24 : region_column;
  wire [7:0] push_left   = extra_push ? region_data[15:8] : region_data[7:0];
  wire [7:0] push_right  = region_data[15:8];

  assign band_clock_enable = push;

  // LINE BUFFER
  // 27 beats: the current row's last two beats in entries 0 and 1, the
  // previous row's beats at the same and the two earlier columns in 24 to 26.
  reg [15:0] line_buffer [0:26];
  integer    n;

  always @(posedge band_clk) begin
    line_buffer[0] <= {push_right, push_left};
    for (n = 1; n < 27; n = n + 1) begin
      line_buffer[n] <= line_buffer[n - 1];
    end
  end

  // PIXELS OF ONE BAND WORD
  wire [7:0] cur0 = line_buffer[1][7:0];
  wire [7:0] cur1 = line_buffer[1][15:8];
  wire [7:0] cur2 = line_buffer[0][7:0];
  wire [7:0] cur3 = line_buffer[0][15:8];
  wire [7:0] cur4 = push_left;
  wire [7:0] pre0 = line_buffer[26][7:0];
  wire [7:0] pre1 = line_buffer[26][15:8];
  wire [7:0] pre2 = line_buffer[25][7:0];
  wire [7:0] pre3 = line_buffer[25][15:8];
  wire [7:0] pre4 = line_buffer[24][7:0];

  // EVEN BAND ROW
  // (a + b + 1) >> 1 is written as a div 2 + b div 2 + (a or b odd).
  wire [7:0] even_mid1 = {1'b0, cur0[7:1]} + {1'b0, cur1[7:1]} + {7'd0, cur0[0] | cur1[0]};
  wire [7:0] even_mid3 = {1'b0, cur1[7:1]} + {1'b0, cur2[7:1]} + {7'd0, cur1[0] | cur2[0]};
  wire [7:0] even_mid5 = {1'b0, cur2[7:1]} + {1'b0, cur3[7:1]} + {7'd0, cur2[0] | cur3[0]};
  wire [7:0] even_mid7 = {1'b0, cur3[7:1]} + {1'b0, cur4[7:1]} + {7'd0, cur3[0] | cur4[0]};

  wire [63:0] even_word = {even_mid7, cur3, even_mid5, cur2, even_mid3, cur1, even_mid1, cur0};

  // ODD BAND ROW
  // (s + 1) >> 1 of a vertical sum s, and (s + t + 2) >> 2 of two of them as
  // s div 4 + t div 4 + (sum of the remainders + 2) div 4.
  wire [8:0] vert0 = {1'b0, pre0} + {1'b0, cur0};
  wire [8:0] vert1 = {1'b0, pre1} + {1'b0, cur1};
  wire [8:0] vert2 = {1'b0, pre2} + {1'b0, cur2};
  wire [8:0] vert3 = {1'b0, pre3} + {1'b0, cur3};
  wire [8:0] vert4 = {1'b0, pre4} + {1'b0, cur4};

  wire [7:0] odd_pixel0 = vert0[8:1] + {7'd0, vert0[0]};
  wire [7:0] odd_pixel2 = vert1[8:1] + {7'd0, vert1[0]};
  wire [7:0] odd_pixel4 = vert2[8:1] + {7'd0, vert2[0]};
  wire [7:0] odd_pixel6 = vert3[8:1] + {7'd0, vert3[0]};
  wire [2:0] odd_rest1  = {1'b0, vert0[1:0]} + {1'b0, vert1[1:0]};
  wire [7:0] odd_pixel1 = {1'b0, vert0[8:2]} + {1'b0, vert1[8:2]} + {6'd0, odd_rest1 >= 3'd6, (odd_rest1 >= 3'd2) & (odd_rest1 < 3'd6)};
  wire [2:0] odd_rest3  = {1'b0, vert1[1:0]} + {1'b0, vert2[1:0]};
  wire [7:0] odd_pixel3 = {1'b0, vert1[8:2]} + {1'b0, vert2[8:2]} + {6'd0, odd_rest3 >= 3'd6, (odd_rest3 >= 3'd2) & (odd_rest3 < 3'd6)};
  wire [2:0] odd_rest5  = {1'b0, vert2[1:0]} + {1'b0, vert3[1:0]};
  wire [7:0] odd_pixel5 = {1'b0, vert2[8:2]} + {1'b0, vert3[8:2]} + {6'd0, odd_rest5 >= 3'd6, (odd_rest5 >= 3'd2) & (odd_rest5 < 3'd6)};
  wire [2:0] odd_rest7  = {1'b0, vert3[1:0]} + {1'b0, vert4[1:0]};
  wire [7:0] odd_pixel7 = {1'b0, vert3[8:2]} + {1'b0, vert4[8:2]} + {6'd0, odd_rest7 >= 3'd6, (odd_rest7 >= 3'd2) & (odd_rest7 < 3'd6)};

  wire [63:0] odd_word = {odd_pixel7, odd_pixel6, odd_pixel5, odd_pixel4,
                          odd_pixel3, odd_pixel2, odd_pixel1, odd_pixel0};

  // WORD ADDRESSES
  // Band row 2k has words 24k to 24k + 11, band row 2k - 1 words 24k - 12 to 24k - 1.
  wire       word_event = push & ~push_column[0] & (push_column != 5'd0);
  wire [3:0] word       = push_column[4:1] - 4'd1;
  wire       even_row   = (region_row != 5'd16);
  wire       odd_row    = (region_row != 5'd0);
  wire [8:0] row_start  = {region_row, 4'd0} + {1'b0, region_row, 3'd0};
  wire [8:0] even_addr  = row_start + {5'd0, word};
  wire [8:0] odd_addr   = row_start + {5'd0, word} - 9'd12;

  // WRITE PORT
  // A push with both rows writes the even word at once and the odd word in the
  // next cycle. Word events are at least two cycles apart.
  reg        odd_pending;
  reg [63:0] odd_data;
  reg [8:0]  odd_addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eye_req     <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      eye_req     <= word_event | odd_pending;
      odd_pending <= word_event & even_row & odd_row;
    end
  end

  // The write registers load only with a word event, which needs a push, or
  // with odd_pending.
  wire word_clk;

  clock_gate u_cg_resampler_word (
    .clk     (clk),
    .en      (push | odd_pending),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge word_clk) begin
    if (word_event) begin
      eye_addr   <= even_row ? even_addr : odd_addr;
      eye_wdata  <= even_row ? even_word : odd_word;
      odd_addr_q <= odd_addr;
      odd_data   <= odd_word;
    end else if (odd_pending) begin
      eye_addr  <= odd_addr_q;
      eye_wdata <= odd_data;
    end
  end

  // DONE
  // done pulses with the frame's last beat, in the cycle of its beat_valid.
  assign done = frame_done;

endmodule
