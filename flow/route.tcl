set ::clock_tree_built 1
source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers

# LATE-CHANGE REGION
# With eco_low_units, the nets of the late-change region stay on Metal2 to
# Metal4, so that a metal-only change there leaves Metal5 as it is.
if {[llength $eco_low_units]} {
  source [file join [file dirname [info script]] eco_region.tcl]
  set low_nets [region_nets [$block getNets] 1]
  set_net_routing -layers Metal2-Metal4 $low_nets
  puts "route: [llength $low_nets] nets of the late-change region ([region_text]) kept below Metal5"
}

# GLOBAL ROUTE
# Metal2 takes the pin access of the rows, so it is kept lighter than the
# layers above it.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router prints its overflow on its own only when some is left, so it
# runs verbose, and its log always gives the figure.
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/congestion.rpt -verbose
write_guides $reports/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR AT GLOBAL ROUTE
repair_timing -setup -setup_margin $setup_margin_clocked -max_utilization $max_utilisation
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization $max_utilisation
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt -verbose
repair_antennas -ratio_margin $antenna_margin

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
if {[catch {check_antennas -report_file $reports/antenna.rpt} message]} { puts $message }

# FILL
# Filler cells only: decap cells break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts "route: $markers markers after detailed routing"
write_verilog [file rootname $::env(STAGE_OUT)].v
write_stage route
