source [file join [file dirname [info script]] func.sdc]

# READ-BACK MARGIN
# The glint and bias changes OR their read data in ahead of hrdata, and the
# closure change adds a spare multiplexer and buffer behind each port buffer.
# At 135 MHz the register file's region keeps its nets below Metal5, and the
# three changes took 2.6 ns of the hrdata path on a base that kept 2.63 ns.
# The layout therefore times hrdata 3.0 ns tighter than the AHB-Lite budget,
# so that the base keeps that much for them; the sign-off and the hand-off
# views use func.sdc.
set_output_delay {*}$bus_edge -max 8.0 [get_ports {hrdata[*]}]
