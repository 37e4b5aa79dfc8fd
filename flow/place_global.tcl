source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# READ REGISTERS
# The registers on A_DOUT are placed first, in rows right under each pin edge
# and in the order of the pins, and held while the rest is placed. In
# alternate order each row takes every other pin, so that every register
# stands under its own pin.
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
    if {$read_register_order eq "alternate"} {
      set group {}
      for {set k $index} {$k < [llength $registers]} {incr k $read_register_rows} {
        lappend group [lindex $registers $k]
      }
    } else {
      set group [lrange $registers [expr {$index * $per_row}] [expr {($index + 1) * $per_row - 1}]]
    }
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

# ECO ROOM
# Spare scan flops go on each site's own clock net and reset, beside its
# registers, so the tree builder puts them on the site's leaves and the stitch
# puts them in its chain. Each holds its value (D from Q). Spare gates have
# their inputs tied low and are kept from repair; the flops are left free,
# because the tree builder stops at a dont-touch sink.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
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
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
proc most_common {nets} {
  set count {}
  foreach net $nets { dict incr count $net }
  set best ""
  dict for {net n} $count { if {$best eq "" || $n > [dict get $count $best]} { set best $net } }
  return $best
}
proc overlaps {box boxes} {
  lassign $box lx ly ux uy
  foreach other $boxes {
    lassign $other olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} { return 1 }
  }
  return 0
}

set core [$block getCoreArea]
set keep_clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
    lappend keep_clear [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set side [expr {round($eco_whitespace * $dbu / $row_height) * $row_height}]

foreach {site kind pattern} $eco_sites {
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
    if {($kind eq "gate" && [clock_gate_of [$clock getNet]] eq $pattern)
        || ($kind eq "registers" && [string match $pattern [$inst getName]])} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} { stage_fail "ECO site $site: no registers match $kind $pattern" }

  set sum_x 0.0
  set sum_y 0.0
  set resets {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL" && ![tied $reset]} { lappend resets $reset }
  }
  set centre_x [expr {round($sum_x / [llength $registers])}]
  set centre_y [expr {round($sum_y / [llength $registers])}]
  set clock_net [[[lindex $registers 0] findITerm CLK] getNet]

  # A site whose registers have no reset takes the reset of its clock's other flops.
  if {![llength $resets]} {
    foreach iterm [$clock_net getITerms] {
      set reset [[$iterm getInst] findITerm RESET_B]
      if {$reset ne "NULL" && [$reset getNet] ne "NULL" && ![tied [$reset getNet]]} { lappend resets [$reset getNet] }
    }
  }
  if {![llength $resets]} { stage_fail "ECO site $site: no reset on its clock" }
  set reset_net [most_common $resets]

  # Spare flops
  set spare_flops [expr {[dict exists $eco_site_spare_flops $site] ? [dict get $eco_site_spare_flops $site] : $eco_spare_flops}]
  for {set k 0} {$k < $spare_flops} {incr k} {
    set flop [odb::dbInst_create $block [$db findMaster $eco_spare_flop] spare_${site}_flop_$k]
    set q [odb::dbNet_create $block spare_${site}_flop_${k}_q]
    [$flop findITerm Q] connect $q
    [$flop findITerm D] connect $q
    [$flop findITerm SCD] connect $q
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    $flop setLocation $centre_x $centre_y
    $flop setPlacementStatus PLACED
  }

  # Spare gates, eight tied inputs to a tie cell
  set inputs {}
  set gates 0
  set spare_gates {}
  set gate_sets [expr {[dict exists $eco_site_gate_sets $site] ? [dict get $eco_site_gate_sets $site] : 1}]
  foreach {master count} $eco_spare_gates {
    for {set k 0} {$k < $count * $gate_sets} {incr k} {
      set gate [odb::dbInst_create $block [$db findMaster $master] spare_${site}_[string map {sg13g2_ ""} $master]_$k]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      $gate setLocation $centre_x $centre_y
      $gate setPlacementStatus PLACED
      lappend spare_gates $gate
      incr gates
    }
  }
  for {set n 0} {$n * $clock_fanout_max < [llength $inputs]} {incr n} {
    set tie [odb::dbInst_create $block [$db findMaster $eco_tie_cell] spare_${site}_tie_$n]
    set net [odb::dbNet_create $block spare_${site}_tie_${n}_low]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$n * $clock_fanout_max}] [expr {($n + 1) * $clock_fanout_max - 1}]] {
      $iterm connect $net
    }
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  foreach gate $spare_gates { $gate setDoNotTouch 1 }

  # Whitespace: a placement blockage beside the site, clear of macros, their
  # halos, the held read registers and the other sites' boxes.
  set reserved ""
  foreach {dx dy} {1 0 -1 0 0 1 0 -1 2 0 -2 0 0 2 0 -2 1 1 -1 1 1 -1 -1 -1} {
    set lx [expr {$centre_x + $dx * $side - $side / 2}]
    set ly [expr {[$core yMin] + (($centre_y + $dy * $side - $side / 2 - [$core yMin]) / $row_height) * $row_height}]
    set box [list $lx $ly [expr {$lx + $side}] [expr {$ly + $side}]]
    if {$lx < [$core xMin] || $ly < [$core yMin] || $lx + $side > [$core xMax] || $ly + $side > [$core yMax]} continue
    if {[overlaps $box $keep_clear]} continue
    set reserved $box
    break
  }
  if {$reserved eq ""} { stage_fail "ECO site $site: no room for its whitespace" }
  odb::dbBlockage_create $block {*}$reserved
  lappend keep_clear $reserved
  dict set site_centres $site [list $centre_x $centre_y]
  puts [format "place_global: ECO site %s, %d registers, %d spare flops, %d spare gates, whitespace at %.1f %.1f" \
    $site [llength $registers] $spare_flops $gates [expr {[lindex $reserved 0] / double($dbu)}] [expr {[lindex $reserved 1] / double($dbu)}]]
}

# SPARE-CELL SEA
# Clusters of spare gates, tie cells and spare scan flops on a lattice over
# the standard-cell area, placed legally and held while the rest is placed
# again around them. Their gates are kept from repair like the sites' spares.
# Each cluster's flop holds its value on the clock leaf, gated or not, that
# most registers near it use, and clusters near the register file and the
# result logic add flops on free-running leaves of both clocks; all are
# stitched into their clock's chains. Free-running spares everywhere would
# cost their tap trees about 2.4 mW at the workload run.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} { set next [[$iterm getInst] findITerm CLK] }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { set next [[$iterm getInst] findITerm A] }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

set bucket [expr {round(100.0 * $dbu)}]
set sea_registers [dict create]
set sea_register_list {}
set sea_resets [dict create]
set rich_sum [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$clock getNet] eq "NULL"} continue
  set root [clock_root [$clock getNet]]
  if {$root ni $sea_clocks} continue
  lassign [$inst getLocation] x y
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset ne "NULL" && [tied $reset]} { set reset "NULL" }
  dict lappend sea_registers "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $x $y $root [$clock getNet] $reset]
  lappend sea_register_list [list $x $y]
  if {$reset ne "NULL"} { dict lappend sea_resets $root $reset }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit in $sea_rich_units} {
    dict lappend rich_sum $unit [list $x $y]
  }
}
foreach root $sea_clocks {
  if {![dict exists $sea_resets $root]} { stage_fail "spare-cell sea: no reset on $root" }
  dict set sea_reset_net $root [most_common [dict get $sea_resets $root]]
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stage_fail "spare-cell sea: no clock port $root" }
  dict set sea_clock_net $root [$bterm getNet]
}
set rich_centres {}
dict for {unit points} $rich_sum {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend rich_centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
# Clusters near the ports in sea_rich_ports take the full set of gates too,
# for a change that ends at an output port, but no flops on free-running
# leaves, which cost clock power in every cycle.
set port_centres {}
if {[info exists sea_rich_ports]} {
  foreach pattern $sea_rich_ports {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend port_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Registers within DISTANCE of a point, by clock.
proc registers_near {x y distance} {
  set counts [dict create]
  set reach [expr {int(ceil(double($distance) / $::bucket))}]
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
      if {![dict exists $::sea_registers "$i,$j"]} continue
      foreach register [dict get $::sea_registers "$i,$j"] {
        lassign $register rx ry root
        if {hypot($rx - $x, $ry - $y) <= $distance} { dict incr counts $root }
      }
    }
  }
  return $counts
}

# The clock leaf that most registers within DISTANCE of a point hang on,
# gated or not, with the reset that most of them take.
proc leaf_near {x y distance} {
  set counts [dict create]
  set resets [dict create]
  set reach [expr {int(ceil(double($distance) / $::bucket))}]
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
      if {![dict exists $::sea_registers "$i,$j"]} continue
      foreach register [dict get $::sea_registers "$i,$j"] {
        lassign $register rx ry root clock reset
        if {hypot($rx - $x, $ry - $y) > $distance} continue
        dict incr counts "$root $clock"
        if {$reset ne "NULL"} { dict lappend resets "$root $clock" $reset }
      }
    }
  }
  set best ""
  set most 0
  dict for {leaf n} $counts {
    if {$n > $most} { set best $leaf; set most $n }
  }
  if {$best eq ""} { return [list [dict get $::sea_clock_net clk_core] [dict get $::sea_reset_net clk_core]] }
  lassign $best root clock
  set reset [dict get $::sea_reset_net $root]
  if {[dict exists $resets $best]} { set reset [most_common [dict get $resets $best]] }
  return [list $clock $reset]
}

# Keep-outs: macros with their halos, placement blockages (halos and the
# sites' whitespace) and the held read registers.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set sea_clear $keep_clear
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend sea_clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edge [expr {round(10.0 * $dbu)}]
proc in_core {x y} {
  expr {$x >= [$::core xMin] + $::edge && $x <= [$::core xMax] - $::edge && $y >= [$::core yMin] + $::edge && $y <= [$::core yMax] - $::edge}
}
proc snap_out {x y} {
  set x [expr {min(max($x, [$::core xMin] + $::edge), [$::core xMax] - $::edge)}]
  set y [expr {min(max($y, [$::core yMin] + $::edge), [$::core yMax] - $::edge)}]
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set best ""
    foreach candidate [list [list [expr {$lx - $::edge}] $y] [list [expr {$ux + $::edge}] $y] [list $x [expr {$ly - $::edge}]] [list $x [expr {$uy + $::edge}]]] {
      lassign $candidate cx cy
      if {![in_core $cx $cy] || [overlaps [list $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]] $::macro_boxes]} continue
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    if {$best eq ""} { return "" }
    return [lrange $best 1 2]
  }
  if {![in_core $x $y]} { return "" }
  return [list $x $y]
}

# LATTICE
set pitch [expr {round($sea_pitch * $dbu)}]
set row_pitch [expr {round($sea_pitch * 0.866 * $dbu)}]
set keep [expr {$sea_keep * $dbu}]
set points {}
set lattice_row 0
for {set y [expr {[$core yMin] + $row_pitch / 2}]} {$y < [$core yMax]} {incr y $row_pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2 + ($lattice_row % 2) * $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set point [snap_out $x $y]
    if {$point eq ""} continue
    if {![dict size [registers_near {*}$point $keep]]} continue
    set near 0
    foreach other $points {
      if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) < $pitch / 2} { set near 1 }
    }
    if {!$near} { lappend points $point }
  }
  incr lattice_row
}
set lattice_points [llength $points]

# A register beyond reach of every lattice point gets a cluster of its own.
# Registers that the first placement left over a macro are not counted, nor,
# unless sea_halo_registers is set, those in its halo.
set reach [expr {([info exists sea_reach_placed] ? $sea_reach_placed : $sea_reach) * $dbu}]
set excluded $macro_boxes
if {[info exists sea_halo_registers] && $sea_halo_registers} {
  set excluded {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set placed_registers {}
foreach register $sea_register_list {
  lassign $register rx ry
  if {![overlaps [list $rx $ry [expr {$rx + 1}] [expr {$ry + 1}]] $excluded]} { lappend placed_registers $register }
}
set sea_register_list $placed_registers
set nearest {}
foreach register $sea_register_list {
  lassign $register rx ry
  set best 1e18
  foreach point $points { set best [expr {min($best, hypot($rx - [lindex $point 0], $ry - [lindex $point 1]))}] }
  lappend nearest $best
}
while 1 {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst} { set worst $distance; set worst_index $index }
    incr index
  }
  if {$worst <= $reach} break
  lassign [lindex $sea_register_list $worst_index] rx ry
  set point [snap_out $rx $ry]
  if {$point eq ""} { stage_fail "spare-cell sea: no room near a register at $rx $ry" }
  lappend points $point
  set updated {}
  foreach register $sea_register_list distance $nearest {
    lappend updated [expr {min($distance, hypot([lindex $register 0] - [lindex $point 0], [lindex $register 1] - [lindex $point 1]))}]
  }
  set nearest $updated
  if {[llength $points] > 4 * $lattice_points} { stage_fail "spare-cell sea: gap clusters do not converge ($lattice_points on the lattice, worst [expr {$worst / $dbu}] um at $rx $ry, point $point)" }
}

# CLUSTERS
# Each cluster's cells go in lines of up to sea_row_width in neighbouring
# rows, at the first legal spot near its point.
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set sea_boxes {}
proc row_at {x y width} {
  if {![dict exists $::rows_by_y $y]} { return "" }
  foreach segment [dict get $::rows_by_y $y] {
    lassign $segment lx ux orient
    if {$x >= $lx && $x + $width <= $ux} { return $orient }
  }
  return ""
}
proc find_spot {x y lines} {
  set row_height $::row_height
  set site $::site_width
  set base_y [expr {[$::core yMin] + (($y - [$::core yMin]) / $row_height) * $row_height}]
  foreach dy {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
    foreach dx {0 5 -5 10 -10 15 -15 20 -20 25 -25 30 -30 40 -40 50 -50 60 -60 80 -80 100 -100} {
      set ok 1
      set spot {}
      set line_y [expr {$base_y + $dy * $row_height}]
      foreach width $lines {
        set lx [expr {$x - $width / 2 + round($dx * $::dbu)}]
        set lx [expr {[$::core xMin] + (($lx - [$::core xMin]) / $site) * $site}]
        set box [list $lx $line_y [expr {$lx + $width}] [expr {$line_y + $row_height}]]
        set orient [row_at $lx $line_y $width]
        if {$orient eq "" || [overlaps $box $::sea_clear] || [overlaps $box $::sea_boxes]} { set ok 0; break }
        lappend spot [list $lx $line_y $orient $box]
        incr line_y $row_height
      }
      if {$ok} { return $spot }
    }
  }
  return ""
}

set sea_cells 0
set sea_flops 0
set sea_rich 0
set cluster 0
# A read-back change ORs its term in behind an output port's buffer and
# drives the port anew, so each port in sea_port_spares gets a multiplexer and
# a buffer of its own just inside its pin.
set first_port_cluster [llength $points]
if {[info exists sea_port_spares]} {
  # pins take their places now, and keep them, so that the spares sit at them
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
  set inset [expr {round(15.0 * $dbu)}]
  foreach pattern $sea_port_spares {
    foreach bterm [lsort [lmap term [$block getBTerms] { $term getName }]] {
      if {![string match $pattern $bterm]} continue
      set box [[lindex [[$block findBTerm $bterm] getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
      lappend points [list $x $y]
    }
  }
}

foreach point $points {
  lassign $point x y
  set masters [lindex $sea_kinds [expr {$cluster % [llength $sea_kinds]}]]
  set leaves [list [leaf_near $x $y $reach]]
  if {$cluster >= $first_port_cluster} {
    set masters $sea_port_set
    set leaves {}
  }
  if {$cluster >= $lattice_points && [info exists sea_gap_flops] && !$sea_gap_flops} { set leaves {} }
  set rich 0
  foreach centre $rich_centres {
    if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $sea_rich_radius * $dbu} { set rich 1 }
  }
  if {$rich && $cluster < $first_port_cluster} {
    set masters [concat $masters $sea_rich_set]
    foreach root {hclk hclk clk_core} {
      lappend leaves [list [dict get $sea_clock_net $root] [dict get $sea_reset_net $root]]
    }
    incr sea_rich
  } elseif {$cluster < $first_port_cluster} {
    foreach centre $port_centres {
      if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) <= $sea_rich_radius * $dbu} { set rich 1 }
    }
    if {$rich} {
      set masters [concat $masters $sea_rich_set]
      incr sea_rich
    }
  }

  # cells in order: flops, gates, then one tie per eight inputs
  set cells {}
  set inputs {}
  set k 0
  foreach leaf $leaves {
    lassign $leaf clock_net reset_net
    set flop [odb::dbInst_create $block [$db findMaster $eco_spare_flop] sea_${cluster}_flop_$k]
    set q [odb::dbNet_create $block sea_${cluster}_flop_${k}_q]
    [$flop findITerm Q] connect $q
    [$flop findITerm D] connect $q
    [$flop findITerm SCD] connect $q
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    lappend cells $flop
    incr k
    incr sea_flops
  }
  set gates {}
  set k 0
  foreach master $masters {
    set gate [odb::dbInst_create $block [$db findMaster $master] sea_${cluster}_[string map {sg13g2_ ""} $master]_$k]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    lappend gates $gate
    lappend cells $gate
    incr k
  }
  for {set n 0} {$n * $clock_fanout_max < [llength $inputs]} {incr n} {
    set tie [odb::dbInst_create $block [$db findMaster $eco_tie_cell] sea_${cluster}_tie_$n]
    set net [odb::dbNet_create $block sea_${cluster}_tie_${n}_low]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$n * $clock_fanout_max}] [expr {($n + 1) * $clock_fanout_max - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend cells $tie
  }
  foreach gate $gates { $gate setDoNotTouch 1 }

  # lines of cells
  set lines {}
  set line {}
  set width 0
  set limit [expr {round($sea_row_width * $dbu)}]
  foreach cell $cells {
    set cell_width [[$cell getMaster] getWidth]
    if {$width + $cell_width > $limit && [llength $line]} {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $cell
    incr width $cell_width
  }
  lappend lines [list $width $line]
  set widths {}
  foreach entry $lines { lappend widths [lindex $entry 0] }
  set spot [find_spot $x $y $widths]
  if {$spot eq ""} { stage_fail "spare-cell sea: no legal spot for cluster $cluster near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
  foreach entry $lines place $spot {
    lassign $place lx ly orient box
    lappend sea_boxes $box
    set next $lx
    foreach cell [lindex $entry 1] {
      $cell setOrient $orient
      $cell setLocation $next $ly
      $cell setPlacementStatus FIRM
      incr next [[$cell getMaster] getWidth]
    }
  }
  incr sea_cells [llength $cells]
  incr cluster
}
puts [format "place_global: spare-cell sea, %d clusters (%d on the lattice, %d for gaps, %d at ports, %d near the register file and result logic), %d cells, %d spare flops" \
  $cluster $lattice_points [expr {$first_port_cluster - $lattice_points}] [expr {$cluster - $first_port_cluster}] $sea_rich $sea_cells $sea_flops]

# SITE SPARES HELD
# Where a site's clock leaf spans a long street, the placement can pull its
# spares hundreds of um from the site's registers; with eco_spares_held they
# are laid in lines beside the site's centre and held like the sea.
if {[info exists eco_spares_held] && $eco_spares_held} {
  dict for {site centre} $site_centres {
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match spare_${site}_* [$inst getName]]} { lappend cells $inst }
    }
    set lines {}
    set line {}
    set width 0
    set limit [expr {round($eco_spares_row_width * $dbu)}]
    foreach cell $cells {
      set cell_width [[$cell getMaster] getWidth]
      if {$width + $cell_width > $limit && [llength $line]} {
        lappend lines [list $width $line]
        set line {}
        set width 0
      }
      lappend line $cell
      incr width $cell_width
    }
    lappend lines [list $width $line]
    set widths {}
    foreach entry $lines { lappend widths [lindex $entry 0] }
    set spot [find_spot {*}$centre $widths]
    if {$spot eq ""} { stage_fail "ECO site $site: no legal spot for its spares" }
    foreach entry $lines place $spot {
      lassign $place lx ly orient box
      lappend sea_boxes $box
      set next $lx
      foreach cell [lindex $entry 1] {
        $cell setOrient $orient
        $cell setLocation $next $ly
        $cell setPlacementStatus FIRM
        incr next [[$cell getMaster] getWidth]
      }
    }
    puts [format "place_global: ECO site %s, %d spare cells held in %d lines near %.1f %.1f" \
      $site [llength $cells] [llength $lines] [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}]]
  }
}

if {![info exists sea_port_spares]} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
global_placement -density $place_density -timing_driven -routability_driven -skip_io -incremental

estimate_parasitics -placement
report_wns
report_tns

write_stage place_global
