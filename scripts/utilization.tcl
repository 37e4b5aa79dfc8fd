source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "utilization: FAIL $message"
  exit 1
}

if {![info exists ::env(PLACED_DEF)] || ![file readable $::env(PLACED_DEF)]} {
  give_up "no readable DEF in PLACED_DEF"
}
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $::env(PLACED_DEF)
} message]} {
  give_up "the design could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no design in $::env(PLACED_DEF)" }
set dbu [$block getDbUnitsPerMicron]

# CELLS THAT COUNT
# Logic cells, scan flops, tie cells, buffers and delay cells count with the
# macros. Fillers, decaps (spacers in the kit's LEF), antenna diodes and taps
# carry no function and do not.
set logic_area 0.0
set logic_count 0
set flop_area 0.0
set flop_count 0
set macro_area 0.0
set macro_count 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    set logic_area [expr {$logic_area + $area}]
    incr logic_count
    if {[$inst findITerm SCD] ne "NULL"} {
      set flop_area [expr {$flop_area + $area}]
      incr flop_count
    }
  } else {
    incr left_out
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $logic_count == 0} { give_up "no core rows or no cells in $::env(PLACED_DEF)" }
if {$macro_count != 10} { give_up "$macro_count macros, the design has ten" }

puts [format "utilization: %d cells %.0f um2 (%d scan flops %.0f um2), %d macros %.0f um2, %d physical cells left out" \
  $logic_count $logic_area $flop_count $flop_area $macro_count $macro_area $left_out]
puts [format "utilization: core %.1f x %.1f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "utilization_pct %.1f" [expr {100.0 * ($logic_area + $macro_area) / $core_area}]]
