// Eyelid rows and openness from the row profile of the vertical gradients.
module iris_projection (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       start,
  input  wire       grad_valid,
  input  wire [7:0] grad_y,
  output wire [3:0] openness
);

  // PROJECTION CLOCK
  // Every register loads only on start or on a gradient, so the clock runs
  // on those cycles alone. It also runs during reset, so that a simulator
  // which sees no reset edge at time zero still loads the reset values.
  wire projection_clk;

  clock_gate u_cg_projection (
    .clk     (clk),
    .en      (start | grad_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (projection_clk)
  );

  // ROW PROFILE
  reg  [4:0]  column;
  reg  [3:0]  row;
  reg  [11:0] profile;

  wire [7:0]  magnitude = grad_y[7] ? 8'd0 - grad_y : grad_y;
  wire [11:0] row_sum   = profile + {4'd0, magnitude};
  wire        row_end   = grad_valid & (column == 5'd23);

  always @(posedge projection_clk or negedge rst_n) begin
    if (!rst_n) begin
      column  <= 5'd0;
      row     <= 4'd0;
      profile <= 12'd0;
    end else if (start) begin
      column  <= 5'd0;
      row     <= 4'd0;
      profile <= 12'd0;
    end else if (grad_valid) begin
      if (row_end) begin
        column  <= 5'd0;
        row     <= row + 4'd1;
        profile <= 12'd0;
      end else begin
        column  <= column + 5'd1;
        profile <= row_sum;
      end
    end
  end

  // EYELID ROWS
  // The first row with the largest sum is kept, so only a larger sum replaces it.
  reg [11:0] upper_best;
  reg [2:0]  upper_row;
  reg [11:0] lower_best;
  reg [2:0]  lower_row;

  always @(posedge projection_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_best <= 12'd0;
      upper_row  <= 3'd0;
      lower_best <= 12'd0;
      lower_row  <= 3'd0;
    end else if (start) begin
      upper_best <= 12'd0;
      upper_row  <= 3'd0;
      lower_best <= 12'd0;
      lower_row  <= 3'd0;
    end else if (row_end) begin
      if (!row[3] && row_sum > upper_best) begin
        upper_best <= row_sum;
        upper_row  <= row[2:0];
      end
      if (row[3] && row_sum > lower_best) begin
        lower_best <= row_sum;
        lower_row  <= row[2:0];
      end
    end
  end

  assign openness = {1'b1, lower_row} - {1'b0, upper_row};

endmodule
