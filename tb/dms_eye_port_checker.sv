`timescale 1ns / 1ps

module dms_eye_port_checker (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        plane_tready,
  input  logic        frame_tready,

  input  logic [63:0] res_data,
  input  logic        res_valid,
  input  logic        res_ready,

  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq,

  output int          violations = 0
);

  // Every check reads the ports as they were just before a rising edge.

  // CORE SIDE
  int core_up_edges;                     // clk_core edges since rst_core_n rose

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) core_up_edges <= 0;
    else if (core_up_edges < 1000) core_up_edges <= core_up_edges + 1;
  end

  // The ports close combinationally, so check right after the falling edge of the reset.
  always @(negedge rst_core_n) begin
    #0.001;
    if (!rst_core_n && (plane_tready !== 1'b0 || frame_tready !== 1'b0 || res_valid !== 1'b0)) begin
      violations++;
      $error("port: rst_core_n fell but tready %b/%b res_valid %b did not fall at once",
             plane_tready, frame_tready, res_valid);
    end
  end

  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (plane_tready !== 1'b0 || frame_tready !== 1'b0 || res_valid !== 1'b0) begin
        violations++;
        $error("port: tready %b/%b or res_valid %b high while rst_core_n is low",
               plane_tready, frame_tready, res_valid);
      end
      held_valid = 1'b0;
    end else begin
      if (core_up_edges >= 2 && (plane_tready !== 1'b1 || frame_tready !== 1'b1)) begin
        violations++;
        $error("port: tready plane %b frame %b low outside reset (%0d edges after release)",
               plane_tready, frame_tready, core_up_edges);
      end
      if (core_up_edges >= 2 && ($isunknown(res_valid) || (res_valid && $isunknown(res_data)))) begin
        violations++;
        $error("port: res_valid %b or res_data %h unknown", res_valid, res_data);
      end
      if (held_valid && (res_valid !== 1'b1 || res_data !== held_data)) begin
        violations++;
        $error("port: record changed while res_ready was low: %h -> valid %b data %h",
               held_data, res_valid, res_data);
      end
      held_valid = res_valid && !res_ready;
      held_data = res_data;
    end
  end

  assert property (@(posedge clk_core) disable iff (!rst_core_n)
                   res_valid && !res_ready |=> res_valid && $stable(res_data))
    else $error("port: res_valid/res_data not held under back-pressure");

  // AHB SIDE
  // The data phase owned by the slave is followed from the bus itself.
  logic data_phase = 1'b0;
  logic error_first = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        violations++;
        $error("ahb: hreadyout %b hresp %b during hresetn (must be ready and OKAY)", hreadyout, hresp);
      end
      data_phase = 1'b0;
      error_first = 1'b0;
    end else begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq)) begin
        violations++;
        $error("ahb: hreadyout %b hresp %b irq %b unknown", hreadyout, hresp, irq);
      end
      if (!data_phase) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          violations++;
          $error("ahb: hreadyout %b hresp %b without a data phase", hreadyout, hresp);
        end
      end else begin
        if (error_first && !(hresp && hreadyout)) begin
          violations++;
          $error("ahb: ERROR response without its second cycle (hresp %b hreadyout %b)", hresp, hreadyout);
        end
        if (hresp && hreadyout && !error_first) begin
          violations++;
          $error("ahb: one-cycle ERROR response");
        end
      end
      error_first = data_phase && hresp && !hreadyout;
      if (hready) data_phase = hsel && htrans[1];
    end
  end

endmodule
