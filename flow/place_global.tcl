source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# READ REGISTERS
# The registers on A_DOUT are placed first, in rows right under each pin edge
# and in the order of the pins, and held while the rest is placed.
set site_width [expr {round($track_pitch_x * $dbu)}]
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set macro_box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] eq "R0"}]

  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      set flop [$load getInst]
      if {![[$flop getMaster] isSequential]} continue
      set pin_box [$iterm getBBox]
      lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $flop]
    }
  }
  if {![llength $registers]} continue

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} continue
    if {$pins_south && [$box yMax] <= [$macro_box yMin]} {
      lappend rows [list [expr {[$macro_box yMin] - [$box yMax]}] $row]
    } elseif {!$pins_south && [$box yMin] >= [$macro_box yMax]} {
      lappend rows [list [expr {[$box yMin] - [$macro_box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$read_register_rows - 1}]]
  if {[llength $rows] < $read_register_rows} {
    stage_fail "no rows under the pin edge of [$inst getName]"
  }

  set registers [lsort -integer -index 0 $registers]
  set per_row [expr {([llength $registers] + $read_register_rows - 1) / $read_register_rows}]
  set index 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set row_lx [expr {max([$box xMin], [$macro_box xMin])}]
    set row_ux [expr {min([$box xMax], [$macro_box xMax])}]
    set next $row_lx
    set group [lrange $registers [expr {$index * $per_row}] [expr {($index + 1) * $per_row - 1}]]
    set width 0
    foreach item $group { incr width [[[lindex $item 1] getMaster] getWidth] }
    set slack [expr {$row_ux - $row_lx - $width}]
    if {$slack < 0} { stage_fail "read registers of [$inst getName] do not fit in a row" }
    foreach item $group {
      lassign $item pin_x flop
      set flop_width [[$flop getMaster] getWidth]
      set x [expr {max($next, min($pin_x - $flop_width / 2, $row_ux - $width))}]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
      if {$x < $next} { incr x $site_width }
      $flop setOrient [$row getOrient]
      $flop setLocation $x [$box yMin]
      $flop setPlacementStatus FIRM
      lappend held $flop
      set next [expr {$x + $flop_width}]
      incr width [expr {-$flop_width}]
    }
    incr index
  }
}
puts "place_global: [llength $held] read registers placed under the SRAM pin edges"

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -skip_io
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -density $place_density -timing_driven -routability_driven -skip_io -incremental

estimate_parasitics -placement
report_wns
report_tns

write_stage place_global
