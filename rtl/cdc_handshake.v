// Four-phase request/acknowledge crossing with held request and response data.
module cdc_handshake #(
  parameter DATA_WIDTH     = 32,
  parameter RESPONSE_WIDTH = 1,
  parameter STALE_GUARD    = 1
) (
  input  wire                      src_clk,
  input  wire                      src_rst_n,
  input  wire                      scan_en,
  input  wire                      src_send,
  input  wire [DATA_WIDTH-1:0]     src_data,
  input  wire                      src_abort,
  output wire                      src_free,
  output wire                      src_busy,
  output wire                      src_done,
  output wire [RESPONSE_WIDTH-1:0] src_response,

  input  wire                      dst_clk,
  input  wire                      dst_rst_n,
  output wire                      dst_load,
  output wire [DATA_WIDTH-1:0]     dst_data,
  input  wire                      dst_reply,
  input  wire [RESPONSE_WIDTH-1:0] dst_response
);

  // The acknowledge rises when the destination takes the data and falls once
  // the request is gone and the response is ready. The response is held from
  // then until the next request is taken.

  reg                  req_q;
  reg                  wait_low_q;
  reg  [1:0]           ack_low_q;
  reg  [DATA_WIDTH-1:0] hold_q;
  wire                 ack_sync;
  reg                  req_seen_q;
  reg                  ack_q;
  reg                  replied_q;
  wire                 req_sync;

  // SOURCE SIDE
  // Reset to 1: after a source reset no request goes out until the
  // acknowledge has been seen low at three edges in a row. A destination that
  // sampled a request just before the reset cut it raises the acknowledge two
  // of its cycles later, and three source edges span more than that.
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  assign src_busy = req_q | wait_low_q;
  assign src_free = ~src_busy & ~ack_sync & (&ack_low_q);
  assign src_done = wait_low_q & ~ack_sync & ~src_abort;

  always @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_q      <= 1'b0;
      wait_low_q <= 1'b0;
      ack_low_q  <= 2'b00;
    end else begin
      ack_low_q <= {ack_low_q[0], ~ack_sync};
      if (src_abort) begin
        req_q      <= 1'b0;
        wait_low_q <= 1'b0;
      end else if (src_send & src_free) begin
        req_q <= 1'b1;
      end else if (req_q & ack_sync) begin
        req_q      <= 1'b0;
        wait_low_q <= 1'b1;
      end else if (wait_low_q & ~ack_sync) begin
        wait_low_q <= 1'b0;
      end
    end
  end

  // Held data has no reset, so a source reset cannot change it while the
  // destination may still be taking it. It loads when a request goes out,
  // and the gate on its clock is that load enable.
  wire hold_clk;

  clock_gate u_cg_cdc_hold (
    .clk     (src_clk),
    .en      (src_send & src_free),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_q <= src_data;
  end

  assign src_response = dst_response;

  // DESTINATION SIDE
  // With STALE_GUARD set, a request that is already high when the destination
  // leaves reset is never taken, because its source has given up on it.
  sync_bit #(.RESET_VALUE(STALE_GUARD[0])) u_sync_req (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  assign dst_load = req_sync & ~req_seen_q;
  assign dst_data = hold_q;

  always @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      req_seen_q <= STALE_GUARD[0];
      ack_q      <= 1'b0;
      replied_q  <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      if (dst_load) begin
        ack_q     <= 1'b1;
        replied_q <= 1'b0;
      end else begin
        if (dst_reply) begin
          replied_q <= 1'b1;
        end
        if (ack_q & replied_q & ~req_sync) begin
          ack_q <= 1'b0;
        end
      end
    end
  end

endmodule
