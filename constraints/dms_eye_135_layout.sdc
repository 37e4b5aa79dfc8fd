source [file join [file dirname [info script]] func.sdc]

# READ-BACK MARGIN
# At 135 MHz the register file's region keeps its nets below Metal5, so the
# read data reach hrdata over slower wires, which the glint and bias changes
# lengthen with their OR gates and the closure change with a spare
# multiplexer and buffer behind each port buffer. The layout times hrdata
# 2.0 ns tighter than the AHB-Lite budget, so that the base keeps that much
# for them; the sign-off and the hand-off views use func.sdc.
set_output_delay {*}$bus_edge -max 7.0 [get_ports {hrdata[*]}]
