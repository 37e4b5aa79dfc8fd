source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# READ NETS
# Where the read registers stand under their pins, a buffer on A_DOUT would
# only add its delay to the read, so repair leaves those nets as they are.
if {$read_nets_unbuffered} {
  set read_nets 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      [$iterm getNet] setDoNotTouch 1
      incr read_nets
    }
  }
  puts "place_detail: $read_nets SRAM read nets left unbuffered"
}

# PORT BUFFERS AND DESIGN RULES
# scan_en and test_mode are constants under case analysis, so they are named
# for repair on their own; scan_en reaches every flop and needs a full tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin

# LEGALISATION
detailed_placement
set overlap [catch {check_placement -verbose} message]
if {$overlap} { stage_fail "placement is not legal: $message" }

# TIMING REPAIR
# The paths as the RTL gives them, before repair, go to a report of their own.
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 > $reports/place_before_repair.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $reports/place_before_repair.rpt
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilisation
# Setup repair can leave a net over the fanout limit where the layout's
# constraints are tighter than the sign-off's (repair_design_again).
if {[info exists repair_design_again] && $repair_design_again} {
  estimate_parasitics -placement
  repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
}
detailed_placement
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }

# The read registers were held for placement only.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# CONSTRAINT COVERAGE
# The timer lists as unconstrained an endpoint that only a set_max_delay from
# an asynchronous input reaches; such an endpoint has a bounded path and passes.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set gaps [string trim [utl::teeStringEnd]]
if {$gaps ne ""} { stage_fail "check_setup: [lindex [split $gaps \n] 0]" }
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match *unconstrained* $name]} continue
  set found [get_pins -quiet $name]
  if {![llength $found]} { set found [get_ports -quiet $name] }
  if {![llength $found]} { stage_fail "check_setup named $name, which was not found" }
  with_output_to_variable path [list report_checks -to $found -path_delay max -format end]
  if {![regexp {(MET|VIOLATED)} $path]} { lappend unconstrained $name }
}
if {[llength $unconstrained]} {
  puts "Unconstrained endpoints:\n  [join $unconstrained "\n  "]"
  stage_fail "[llength $unconstrained] endpoints are unconstrained"
}

# REPORTS
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area

write_verilog [file rootname $::env(STAGE_OUT)].v
write_stage place_detail
