// Two-entry result record queue towards the safety monitor.
module result_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [63:0] push_data,
  output wire        dropped,
  output wire        valid,
  output wire [63:0] data,
  input  wire        ready
);

  // A push that finds both entries held is dropped, even if one leaves in
  // the same cycle, so that ready reaches only the pointers and the count.
  reg  [63:0] slot0_q;
  reg  [63:0] slot1_q;
  reg         write_q;
  reg         read_q;
  reg  [1:0]  count_q;

  wire full   = count_q[1];
  wire accept = push & ~full;
  wire pop    = valid & ready;

  assign dropped = push & full;
  assign valid   = count_q[1] | count_q[0];
  assign data    = read_q ? slot1_q : slot0_q;

  // The slots load only on an accepted push, and their clock also runs
  // during reset so that a simulator without a reset edge at time zero still
  // clears them.
  wire slot_clk;

  clock_gate u_cg_result_slots (
    .clk     (clk),
    .en      (accept | ~rst_n),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_q <= 64'd0;
      slot1_q <= 64'd0;
    end else if (accept) begin
      if (write_q) begin
        slot1_q <= push_data;
      end else begin
        slot0_q <= push_data;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      count_q <= 2'd0;
    end else begin
      write_q <= write_q ^ accept;
      read_q  <= read_q ^ pop;
      count_q <= count_q + {1'b0, accept} - {1'b0, pop};
    end
  end

endmodule
