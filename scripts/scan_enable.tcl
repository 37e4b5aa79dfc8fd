# The scan enable tree of a routed, extracted layout in shift mode, one corner
# a session: every scan enable pin that the scan_en port reaches, the latest
# arrival there from the port, and the worst setup and hold slack of the paths
# from scan_en, for the integration notes.
source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "scan_enable: FAIL $message"
  exit 1
}

foreach name {FIG_DEF FIG_SPEF FIG_CORNER SDC_SHIFT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
foreach name {FIG_DEF FIG_SPEF SDC_SHIFT} {
  if {![file readable $::env($name)]} { give_up "no readable $name $::env($name)" }
}
set corner $::env(FIG_CORNER)
if {![dict exists $view_libs $corner]} { give_up "no corner $corner" }

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach file [dict get $view_libs $corner] { read_liberty $file }
read_def $::env(FIG_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
read_spef $::env(FIG_SPEF)

# SCAN ENABLE TREE
# Every input pin that the scan_en port reaches through buffers and inverters.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { give_up "no scan_en net" }
set queue [list [$port getNet]]
set sinks {}
set buffers 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set out [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} { give_up "[$inst getName] drives nothing" }
      lappend queue [$out getNet]
      incr buffers
    } else {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {![llength $sinks]} { give_up "scan_en reaches no pin" }
# The late arrival of the rising edge at each pin, less the port's own, both
# against the clock that the timer reports them against.
# A first report brings the timing up to date; its output is not read.
report_worst_slack -max -digits 3
set arrival_pattern {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)}
with_output_to_variable text [list report_arrival -digits 4 [get_ports scan_en]]
if {![regexp $arrival_pattern $text -> start_clock early start_late]} { give_up "scan_en has no arrival: $text" }
set latest 0.0
set unread {}
foreach name $sinks {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $name]]
  if {![regexp $arrival_pattern $text -> clock early late] || $clock ne $start_clock} {
    lappend unread $name
    continue
  }
  set delay [expr {$late - $start_late}]
  if {$delay > $latest} { set latest $delay }
}
if {[llength $unread]} { give_up "[llength $unread] scan enable pins have no arrival, such as [lindex $unread 0]" }
set pins [get_pins $sinks]
set setup [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0] slack]
if {![string is double -strict $setup] || ![string is double -strict $hold]} { give_up "no slack from scan_en" }
puts [format "scan_enable: %s scan_en reaches %d pins through %d buffers and inverters" $corner [llength $sinks] $buffers]
puts [format "scan_enable: %s scan_en latest arrival %.3f ns from the pin" $corner $latest]
puts [format "scan_enable: %s scan_en worst setup slack %.3f ns, worst hold slack %.3f ns (shift mode)" $corner $setup $hold]
exit 0
