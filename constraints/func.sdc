source /opt/signoff/sdc.tcl

# CLOCKS
# The speed grade sets the core period in ns: the product's build gives
# CORE_PERIOD from its limits, and each sign-off mode names it.
set core_period $::env(CORE_PERIOD)
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable and the reset-synchroniser bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS, LOADS AND DESIGN RULES
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# CLK_CORE: ISP STREAMS
set core_edge [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_plane_tdata[*] s_axis_plane_tvalid s_axis_plane_tlast s_axis_plane_tuser
                              s_axis_frame_tdata[*] s_axis_frame_tvalid s_axis_frame_tlast s_axis_frame_tuser}]
set stream_outputs [get_ports {s_axis_plane_tready s_axis_frame_tready}]
set_input_delay {*}$core_edge -max 4.3 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 4.3 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# CLK_CORE: RESULT RECORD
set_input_delay {*}$core_edge -max 4.8 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 4.8 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_data[*] res_valid}]

# CLK_CORE: RESET
# rst_core_n may change at any time, and the core's reset synchroniser takes
# it at the D pin of its first stage, so it has no input delay. Its paths are
# bounded to one core period instead: into that D pin, and through the
# combinational gating of the stream tready and res_valid outputs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# HCLK: AHB-LITE AND INTERRUPT
set bus_edge [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus_edge -max 4.5 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 5.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# TEST PORTS
# The scan ports carry no data in this mode, since every scan flop selects its
# functional input, so they have no budget. Their paths are only bounded to one
# core period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# Every path between the two clocks ends in a sync_bit or reset_sync first
# stage, or in a register that loads data held under a cdc_handshake request.
# Each is bounded to one period of the capturing clock and has no hold check,
# because the synchroniser, not the clock edge, decides when the value is taken.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
