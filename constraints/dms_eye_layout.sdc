source [file join [file dirname [info script]] func.sdc]

# READ-BACK MARGIN
# The glint and bias changes OR their read data in ahead of hrdata, and the
# closure change adds a spare multiplexer and buffer behind each port buffer.
# With the register file's region below Metal5, as at 135 MHz, the closure
# revision missed the AHB-Lite budget by 0.052 ns at sign-off (hrdata[1], run
# r25) on a base that kept 1.3 ns there. The layout therefore times hrdata
# 2.5 ns tighter than the budget, so that the base keeps that much for them;
# the sign-off and the hand-off views use func.sdc. At 3.0 ns tighter, as at
# 135 MHz, repair could not reach the target (-0.40 ns) and stopped short of
# its 0.95 ns margin on the SRAM reads (+0.79 ns).
set_output_delay {*}$bus_edge -max 7.5 [get_ports {hrdata[*]}]
