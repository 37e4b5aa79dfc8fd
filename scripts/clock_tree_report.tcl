source [file join [file dirname [info script]] .. flow settings.tcl]
set insertion_limit 3.0
set skew_limit 0.6
set sram_early_limit $clock_sram_early_limit

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach file [dict get $corner_libs slow] { read_liberty $file }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $rc_script
if {[info exists ::env(ESTIMATE_HOOK)] && $::env(ESTIMATE_HOOK) ne ""} { source $::env(ESTIMATE_HOOK) }
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # The tree stage's layout is routed globally, as the route stage will, and
  # timed on the estimate from those routes.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -congestion_iterations $route_congestion_iterations
  estimate_parasitics -global_routing
}

# SINKS OF CLK_CORE
# Every register clock pin and every SRAM clock pin that traces back to the
# clk_core port through buffers, inverters and clock gates.
set block [ord::get_db_block]
proc clock_port {net} {
  for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} { set next [$inst findITerm CLK] }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { set next [$inst findITerm A] }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    set pin A_CLK
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
    set pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [clock_port [$iterm getNet]] ne "clk_core"} continue
  lappend sinks [list [$inst getName]/$pin [$master isBlock]]
}

# ARRIVALS AT THE SLOW CORNER
# The late arrival of the rising edge, with the constraints' derates.
set missing {}
set registers {}
set srams {}
foreach sink $sinks {
  lassign $sink name is_sram
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $name]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend missing $name
    continue
  }
  set arrival $late
  if {$is_sram} { dict set srams $name $arrival } else { dict set registers $name $arrival }
}
if {[llength $missing]} {
  puts "clock_tree_report: FAIL, [llength $missing] clk_core sinks have no clock arrival, such as [lindex $missing 0]"
  exit 1
}
if {[dict size $srams] != 10 || ![dict size $registers]} {
  puts "clock_tree_report: FAIL, found [dict size $registers] register and [dict size $srams] SRAM clock pins on clk_core"
  exit 1
}

# FIGURES
set all [concat [dict values $registers] [dict values $srams]]
set latest [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
set sram_early [expr {$mean - [tcl::mathfunc::min {*}[dict values $srams]]}]
set register_skew [expr {[tcl::mathfunc::max {*}[dict values $registers]] - [tcl::mathfunc::min {*}[dict values $registers]]}]
foreach {name value} [lsort -stride 2 -index 1 -real $srams] {
  puts [format "clock_tree_report: %-28s %.3f ns (%+.3f from the register mean, planned %+.3f)" $name $value \
    [expr {$value - $mean}] [expr {-$sram_clock_early_target}]]
}
puts [format "clock_tree_report: %d register and %d SRAM clock pins of clk_core at the slow corner" [dict size $registers] [dict size $srams]]
puts [format "clock_tree_report: insertion delay %.3f ns (limit %.1f), earliest %.3f ns, register mean %.3f ns" $latest $insertion_limit $earliest $mean]
puts [format "clock_tree_report: skew %.3f ns over every sink (limit %.1f)" $skew $skew_limit]
puts [format "clock_tree_report: SRAM clock pins at most %.3f ns early (limit %.2f)" $sram_early $sram_early_limit]
if {$clock_register_skew_limit ne ""} {
  puts [format "clock_tree_report: skew %.3f ns over the registers alone (limit %.2f)" $register_skew $clock_register_skew_limit]
} else {
  puts [format "clock_tree_report: skew %.3f ns over the registers alone" $register_skew]
}
if {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "1"} {
  puts "clock_tree_report: tree stage, estimated from its global routes"
}
set pass [expr {$latest <= $insertion_limit && $skew <= $skew_limit && $sram_early <= $sram_early_limit}]
if {$clock_register_skew_limit ne "" && $register_skew > $clock_register_skew_limit} { set pass 0 }
puts "clock_tree_report: [expr {$pass ? "PASS" : "FAIL"}]"
exit [expr {$pass ? 0 : 1}]
