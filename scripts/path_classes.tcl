source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "path_classes: FAIL $message"
  exit 1
}

foreach name {PATHS_DEF PATHS_SPEF PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
foreach name {PATHS_DEF PATHS_SPEF} {
  if {![file readable $::env($name)]} { give_up "no readable $::env($name)" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach file [dict get $corner_libs slow] { read_liberty $file }
read_def $::env(PATHS_DEF)

# The parasitics go in before the constraints, because the port budgets count
# from the register nearest the mean clock arrival, which the constraints pick
# as they are read.
read_spef $::env(PATHS_SPEF)

# Spare cells, unused inputs and an idle trunk buffer drive nets without
# wires, which the extraction leaves out. A driver with loads must be in it,
# with every load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set counts [dict create]
set names [dict create unannotated {} partially {}]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partially"}]
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend names $section $name
  } elseif {$section ne "partially" || ![regexp {^  +\S+$} $line]} {
    if {[string trim $line] ne ""} { give_up "unparsed line of the annotation report: $line" }
  }
}
foreach section {unannotated partially} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $names $section]]} {
    give_up "annotation report lacks its count of $section unannotated drivers, or names another number"
  }
}
set partial [dict get $names partially]
if {[llength $partial]} { give_up "[llength $partial] drivers have loads without parasitics, such as [lindex $partial 0]" }
set bare {}
foreach name [dict get $names unannotated] {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    give_up "annotation report names $name, which was not found"
  }
  if {$net eq "NULL" || ![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend bare $name }
}
if {[llength $bare]} { give_up "[llength $bare] drivers with loads have no parasitics, such as [lindex $bare 0]" }
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# PIN SETS
# Register clock and data pins by clock, the SRAMs' among them. A path from
# an SRAM clock pin starts at A_DOUT, the macro's clock-to-output arc.
set srams [get_cells -filter "ref_name == $sram_master" *]
if {![llength $srams]} { give_up "no $sram_master instances" }
set sram_names [lmap cell $srams { get_full_name $cell }]
proc on_sram {pin} {
  expr {[lsearch -exact $::sram_names [get_full_name [get_cells -of_objects $pin]]] >= 0}
}
foreach clock {clk_core hclk} {
  foreach kind {clock data} {
    set all($clock,$kind) [all_registers -clock $clock -${kind}_pins]
    set plain($clock,$kind) {}
    foreach pin $all($clock,$kind) {
      if {![on_sram $pin]} { lappend plain($clock,$kind) $pin }
    }
    if {![llength $plain($clock,$kind)]} { give_up "no register $kind pins on $clock" }
  }
}
set sram_clock_pins {}
set sram_inputs {}
foreach name $sram_names {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[string match */A_CLK [get_full_name $pin]]} {
      lappend sram_clock_pins $pin
    } else {
      lappend sram_inputs $pin
    }
  }
}
set read_registers {}
foreach pin $plain(clk_core,data) {
  if {[string first .rdata_q [get_full_name $pin]] >= 0} { lappend read_registers $pin }
}
if {![llength $read_registers]} { give_up "no rdata_q register data pins on clk_core" }

# WORST PATH OF EACH CLASS
# Setup checks at registers and SRAM inputs count, and so do output budgets,
# but not the recovery checks of the reset pins. The timer frees its path
# ends at the next search, so each is read out at once.
proc clock_name {end side} {
  set clock [get_property $end ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} { return - }
  get_name $clock
}
proc worst {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack {*}$args]
  foreach end $ends {
    if {[$end check_role] ni {setup "output setup"}} continue
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set path [dict create slack [expr {[$end slack] * 1e9}] start [get_full_name $start] end [get_full_name $finish] \
      launch [clock_name $end startpoint] capture [clock_name $end endpoint]]
    with_output_to_variable text [list report_checks -through $start -to $finish -path_delay max -format full -digits 4]
    return [dict replace $path report $text]
  }
  return {}
}
proc worse {a b} {
  if {![dict size $a]} { return $b }
  if {![dict size $b] || [dict get $a slack] <= [dict get $b slack]} { return $a }
  return $b
}
set classes [dict create]
dict set classes sram_read [worst -from $sram_clock_pins -to $read_registers]
dict set classes sram_write [worst -to $sram_inputs]
dict set classes logic [worse \
  [worst -from $plain(clk_core,clock) -to $plain(clk_core,data)] \
  [worst -from $plain(hclk,clock) -to $plain(hclk,data)]]
dict set classes ports [worse [worst -from [all_inputs -no_clocks]] [worst -to [all_outputs]]]
dict set classes crossings [worse \
  [worst -from $all(clk_core,clock) -to $all(hclk,data)] \
  [worst -from $all(hclk,clock) -to $all(clk_core,data)]]

# LATE CHANGE
# On a changed revision, PATHS_THROUGH names the change: cells:PATTERN for
# the cells it added, or nets:FILE for the nets it rewired, one a line. The
# worst path through them to a clk_core register and the worst to an output
# port are two more classes; a change with no path of one of them says so,
# but one with neither fails.
set optional {}
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
  if {[regexp {^cells:(\S+)$} $::env(PATHS_THROUGH) -> pattern]} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { give_up "no cells match $pattern" }
    set through [get_pins -of_objects $cells]
  } elseif {[regexp {^nets:(\S+)$} $::env(PATHS_THROUGH) -> file]} {
    if {[catch {open $file} handle]} { give_up "no readable $file" }
    set names [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
    close $handle
    set through {}
    foreach name $names {
      set net [get_nets -quiet [string map {\\ {}} $name]]
      if {![llength $net]} { give_up "net $name of $file was not found" }
      lappend through $net
    }
    if {![llength $through]} { give_up "$file names no nets" }
  } else {
    give_up "PATHS_THROUGH is neither cells:PATTERN nor nets:FILE: $::env(PATHS_THROUGH)"
  }
  dict set classes change_core [worst -through $through -to $all(clk_core,data)]
  dict set classes change_bus [worst -through $through -to [all_outputs]]
  if {![dict size [dict get $classes change_core]] && ![dict size [dict get $classes change_bus]]} {
    give_up "no setup path through the change"
  }
  set optional {change_core change_bus}
}

set rows {}
dict for {class path} $classes {
  if {![dict size $path] && $class in $optional} {
    lappend rows [join [list path_class $class none] \t]
    puts [format "path_classes: %-10s none" $class]
    continue
  }
  if {![dict size $path]} { give_up "no setup path of class $class" }
  lassign [lmap key {slack start end launch capture} { dict get $path $key }] slack start finish launch capture
  lappend rows [join [list path_class $class [format %.4f $slack] $start $finish $launch $capture] \t]
  puts [format "path_classes: %-10s %+.4f ns from %s to %s" $class $slack $start $finish]
}

# WORST SRAM READ BY STAGE
# The report's own lines of the read: launch clock at A_CLK, clock to A_DOUT,
# A_DOUT to the register, and the capture side. They must add up to its slack.
set text [dict get $classes sram_read report]
set edges [regexp -all -inline -line {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock clk_core \(rise edge\)$} $text]
set networks [regexp -all -inline -line {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $text]
if {[llength $edges] != 6 || [llength $networks] != 6} { give_up "read path report has no launch and capture clock lines" }
set launch_edge [lindex $edges 2]
set period [expr {[lindex $edges 5] - $launch_edge}]
set capture_clock [lindex $networks 4]
if {![regexp -line {^\s+-?[\d.]+\s+(-?[\d.]+) [v^] \S+/A_CLK } $text -> clock_pin] ||
    ![regexp -line {^\s+-?[\d.]+\s+(-?[\d.]+) [v^] \S+/A_DOUT\[\d+\] } $text -> dout] ||
    ![regexp -line {^\s+(-?[\d.]+)\s+data arrival time$} $text -> arrival] ||
    ![regexp -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$} $text -> uncertainty] ||
    ![regexp -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+library setup time$} $text -> setup] ||
    ![regexp -line {^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$} $text -> slack]} {
  give_up "read path report lacks a line of the read:\n$text"
}
# A report without a reconvergence line counts a credit of zero, which the
# sum below then has to bear out.
set credit 0.0
regexp -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism$} $text -> credit
set stages [dict create \
  launch_clock [expr {$clock_pin - $launch_edge}] \
  clock_to_dout [expr {$dout - $clock_pin}] \
  dout_to_register [expr {$arrival - $dout}] \
  capture_clock $capture_clock \
  setup_time [expr {-$setup}] \
  uncertainty [expr {-$uncertainty}] \
  reconvergence_credit $credit]
set sum [expr {$period + $capture_clock - [dict get $stages uncertainty] + $credit - [dict get $stages setup_time] \
  - [dict get $stages launch_clock] - [dict get $stages clock_to_dout] - [dict get $stages dout_to_register]}]
if {abs($sum - $slack) > 0.001} { give_up [format "read stages add up to %.4f ns, not to the slack %.4f ns" $sum $slack] }
dict for {stage value} $stages {
  lappend rows [join [list read_stage $stage [format %.4f $value]] \t]
  puts [format "path_classes: read %-20s %.4f ns" $stage $value]
}

# REPORT
set out [open $::env(PATHS_REPORT) w]
puts $out [join $rows \n]
dict for {class path} $classes {
  if {![dict size $path]} { puts $out "\n# $class\nno path"; continue }
  puts $out "\n# $class\n[string trimright [dict get $path report]]"
}
puts $out "\npath_classes: [dict size $classes] classes at the slow corner"
close $out
puts "path_classes: [dict size $classes] classes written to $::env(PATHS_REPORT)"
