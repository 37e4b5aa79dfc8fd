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

# EXTRACTION
# The platform's extraction rules are nominal; sign-off scales their
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, and so does
# this stage, so that its hold figures are sign-off's.
set spef [file rootname $::env(STAGE_OUT)].spef
set scaled [file rootname $::env(STAGE_OUT)]
set spef_scale [file join [file dirname [info script]] spef_scale.py]
# The place-and-route tool's own extraction reads clock nets up to 0.1 ns
# apart from the sign-off's, which is OpenROAD's; so the layout goes out as
# DEF to OpenROAD's extraction, with the same rules.
proc extract_corners {} {
  global spef scaled spef_scale
  set ::env(EXTRACT_DEF) $scaled.extract.def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec $::env(EXTRACT_TOOL) -exit -no_splash [file join [file dirname $spef_scale] extract.tcl] > $scaled.extract.log 2>@1
  file delete $::env(EXTRACT_DEF)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $spef_scale $spef $scaled.$corner.spef $factor
    read_spef -corner $corner $scaled.$corner.spef
  }
}
proc worst_hold {} {
  with_output_to_variable text { report_worst_slack -min -digits 4 }
  if {![regexp {worst slack min ([-0-9.]+)} $text -> slack]} { stage_fail "no hold slack in '$text'" }
  return $slack
}
extract_corners
set hold [worst_hold]
puts [format "finish: hold %.3f ns on the extracted layout at the sign-off's corners" $hold]

# HOLD ECO
# Hold between gated branches of the two streets, at the fast corner with
# minimum RC, can read below the estimate that the repair after global
# routing used. Below the margin, hold buffers go in on the routed block by
# script: only they are placed, their nets are routed again, and the layout
# is filled and extracted anew.
if {$hold < $hold_eco_margin} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_eco_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $max_utilisation
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set touched [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/hold_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
  set category [$block findMarkerCategory DRC]
  set markers [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
  filler_placement $fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal after the hold ECO: $message" }
  check_antennas -report_file $reports/final_antenna.rpt
  extract_corners
  set repaired [worst_hold]
  puts [format "finish: hold ECO added %d cells, %d nets routed again, %d markers, hold %.3f ns after" \
    [llength $added] [dict size $touched] $markers $repaired]
  if {$markers} { stage_fail "$markers routing markers after the hold ECO" }
}

# TIMING
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_design_area

write_verilog [file rootname $::env(STAGE_OUT)].v
write_stage finish
