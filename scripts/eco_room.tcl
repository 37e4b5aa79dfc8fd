source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "eco_room: FAIL $message"
  exit 1
}

if {![info exists ::env(ECO_DEF)] || ![file readable $::env(ECO_DEF)]} {
  give_up "no readable DEF in ECO_DEF"
}
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $::env(ECO_DEF)
} message]} {
  give_up "the design could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no design in $::env(ECO_DEF)" }
set dbu [$block getDbUnitsPerMicron]

# The requirement can be raised from the environment to see the check fail.
set needed $eco_flops_min
if {[info exists ::env(ECO_ROOM_MIN)] && $::env(ECO_ROOM_MIN) ne ""} { set needed $::env(ECO_ROOM_MIN) }

# After both changes, only the spare flops left at each site are counted; the
# whitespace then holds the changes' cells.
set after [expr {[info exists ::env(ECO_AFTER)] && $::env(ECO_AFTER) eq "1"}]
set free_needed $eco_free_flops_min
if {[info exists ::env(ECO_FREE_MIN)] && $::env(ECO_FREE_MIN) ne ""} { set free_needed $::env(ECO_FREE_MIN) }

# Clock gate ahead of a clock pin, through the tree's buffers and inverters.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} { return [$inst getName] }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { set next [$inst findITerm A] }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

# FREE AREA NEAR THE SITES
# A change of the full 300 cells, at the mean area of the block's cells, must
# find free row area within the reach of the site's centre.
set eco_cells_max 300
if {[info exists ::env(ECO_CELLS_MAX)] && $::env(ECO_CELLS_MAX) ne ""} { set eco_cells_max $::env(ECO_CELLS_MAX) }
set cell_count 0
set cell_sum 0.0
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [$master isBlock]} continue
  set box [$inst getBBox]
  incr cell_count
  set cell_sum [expr {$cell_sum + double([$box getDX]) * [$box getDY]}]
  lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {!$cell_count} { give_up "no standard cells in $::env(ECO_DEF)" }
set free_area_needed [expr {$eco_cells_max * $cell_sum / $cell_count / ($dbu * $dbu)}]
proc overlap {lx ly ux uy box} {
  lassign $box blx bly bux buy
  set dx [expr {min($ux, $bux) - max($lx, $blx)}]
  set dy [expr {min($uy, $buy) - max($ly, $bly)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
proc free_area {x y reach} {
  set lx [expr {$x - $reach}]
  set ly [expr {$y - $reach}]
  set ux [expr {$x + $reach}]
  set uy [expr {$y + $reach}]
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [overlap $lx $ly $ux $uy [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
  }
  foreach cell $::placed {
    set area [expr {$area - [overlap $lx $ly $ux $uy $cell]}]
  }
  expr {$area / ($::dbu * $::dbu)}
}

# SITE REGISTERS, SPARES AND LEAVES
set failures 0
foreach {site kind pattern} $eco_sites {
  set registers {}
  set spares {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm D] eq "NULL"} continue
    set name [$inst getName]
    if {[string match "spare_${site}_flop_*" $name]} {
      lappend spares $inst
    } elseif {$kind eq "gate" && [clock_gate_of [$clock getNet]] eq $pattern} {
      lappend registers $inst
    } elseif {$kind eq "registers" && [string match $pattern $name]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    puts "eco_room: FAIL $site: no registers found ($kind $pattern)"
    incr failures
    continue
  }

  set leaves {}
  foreach inst [concat $registers $spares] {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { give_up "[$inst getName] has an unconnected clock pin" }
    dict set leaves [$net getName] $net
  }
  set free 0
  set full 0
  dict for {name net} $leaves {
    set sinks 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr sinks } }
    incr sinks [llength [$net getBTerms]]
    if {$sinks >= $clock_fanout_max} { incr full }
    incr free [expr {max(0, $clock_fanout_max - $sinks)}]
  }
  set room [expr {$free + [llength $spares]}]

  # Whitespace: the reserved box nearest the site must hold no cell but fill.
  set sum_x 0.0
  set sum_y 0.0
  set members [concat $registers $spares]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set nearest ""
  set distance [expr {$eco_whitespace_reach * $dbu}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box getDX] - $eco_whitespace * $dbu) > 0.1 * $eco_whitespace * $dbu || abs([$box getDY] - $eco_whitespace * $dbu) > 0.1 * $eco_whitespace * $dbu} continue
    set d [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $box
    }
  }
  set free_room [free_area $centre_x $centre_y [expr {$eco_whitespace_reach * $dbu}]]
  set box_area 0.0
  set occupied 0
  if {$nearest ne ""} {
    set box $nearest
    set box_area [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match sg13g2_fill* [$master getName]] || [$master isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        incr occupied
      }
    }
  }

  if {$after} {
    set ok [expr {[llength $spares] >= $free_needed && $free_room >= $free_area_needed}]
    if {!$ok} { incr failures }
    puts [format "eco_room: %s %s after the changes: %d registers, %d spare flops left (need %d), %.0f um2 free within %.0f um (need %.0f)" \
      [expr {$ok ? "PASS" : "FAIL"}] $site [llength $registers] [llength $spares] $free_needed $free_room $eco_whitespace_reach $free_area_needed]
    continue
  }
  set ok [expr {$room >= $needed && $box_area >= 0.9 * $eco_whitespace * $eco_whitespace && !$occupied && $free_room >= $free_area_needed}]
  if {!$ok} { incr failures }
  puts [format "eco_room: %s %s: %d registers on %d leaves (%d full), %d free sinks + %d spare flops = %d (need %d), whitespace %.0f um2 with %d cells in it, %.0f um2 free within %.0f um (need %.0f)" \
    [expr {$ok ? "PASS" : "FAIL"}] $site [llength $registers] [dict size $leaves] $full $free [llength $spares] $room $needed $box_area $occupied $free_room $eco_whitespace_reach $free_area_needed]
}

puts "eco_room: [expr {$failures ? "FAIL, $failures sites" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
