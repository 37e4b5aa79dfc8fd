set ::clock_tree_built 1
source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
global_connect

# CHECKS
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { stage_fail "power grid of $net: $message" }
}
check_antennas -report_file $reports/final_antenna.rpt

# EXTRACTION AND TIMING
# The platform's nominal extraction rules time both corners, so this checks
# the flow's own estimate; sign-off extracts again at maximum RC.
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef [file rootname $::env(STAGE_OUT)].spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_design_area

write_verilog [file rootname $::env(STAGE_OUT)].v
write_stage finish
