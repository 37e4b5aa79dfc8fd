source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc verdict {item ok text} {
  puts "check_placed: [expr {$ok ? "PASS" : "FAIL"}] $item: $text"
  if {!$ok} { incr ::failures }
}

# OUTLINE AND UTILISATION
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set aspect [expr {$core_w / $core_h}]
verdict aspect [expr {abs($aspect - $core_aspect) <= 0.01 * $core_aspect}] \
  [format "core %.1f x %.1f um, %.3f to 1 (target %.2f)" $core_w $core_h $aspect $core_aspect]
set utilisation [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
lassign $utilisation_check start low high
verdict utilisation [expr {$core_utilisation == $start && $utilisation >= $low && $utilisation <= $high}] \
  [format "%.1f%% placed (floorplan setting %.0f%%, placed range %.0f%% to %.0f%%)" $utilisation [expr {100 * $core_utilisation}] $low $high]

# MACROS: ROWS, ORIENTATION AND KEEP-OUTS
set expected 0
set wrong {}
set row_y {}
foreach {row slots faces gap} $macro_rows {
  set previous ""
  foreach wrapper $slots {
    if {$wrapper eq "-"} continue
    incr expected
    set inst [$block findInst $wrapper.$macro_instance]
    if {$inst eq "NULL"} { lappend wrong "$wrapper missing"; continue }
    set orient [$inst getOrient]
    set want [expr {$faces eq "north" ? "MX" : "R0"}]
    if {$orient ne $want} { lappend wrong "$wrapper is $orient, its pins must face $faces ($want)" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "$wrapper is not fixed" }
    set box [$inst getBBox]
    dict lappend row_y $row [$box yMin]
    dict set row_top $row [$box yMax]
    if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} { lappend wrong "$wrapper is not east of [$previous getName]" }
    set previous $inst
  }
}
dict for {row values} $row_y {
  if {[llength [lsort -unique $values]] != 1} { lappend wrong "row $row is not level" }
}
set rows_south_to_north [lmap {row slots faces gap} $macro_rows { lindex [dict get $row_y $row] 0 }]
if {$rows_south_to_north ne [lsort -integer $rows_south_to_north]} { lappend wrong "rows are not in order from south to north" }
verdict macro_count [expr {[llength $macros] == $expected && $expected == 10}] "[llength $macros] macros placed, $expected in the rows"
verdict macro_rows [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "[expr {[llength $macro_rows] / 4}] rows, R0/MX with every pin edge facing its street"}]

set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set pin_halo [expr {round($pin_side_halo * $dbu)}]
  set south [expr {[$inst getOrient] eq "R0" ? $pin_halo : $halo}]
  set north [expr {[$inst getOrient] eq "R0" ? $halo : $pin_halo}]
  set keepout [list [expr {[$box xMin] - $pin_halo}] [expr {[$box yMin] - $south}] \
                    [expr {[$box xMax] + $pin_halo}] [expr {[$box yMax] + $north}]]
  dict set keepouts [$inst getName] $keepout
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {name keepout} $keepouts {
    lassign $keepout lx ly ux uy
    if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
      lappend intruders "[$inst getName] in the keep-out of $name"
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "no cell within $pin_side_halo um of a macro, nor $macro_halo um off its other sides"}]

# PINS
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set north_street [list [um [dict get $row_top R2]] [um [lindex [dict get $row_y R1] 0]]]
if {[info exists macro_layout] && $macro_layout eq "columns"} {
  # The middle column's stretch of the south edge, between the south row's macros.
  set south_macros [lmap wrapper [lindex $macro_rows 1] { [$block findInst $wrapper.$macro_instance] getBBox }]
  set zone [list [um [expr {[[lindex $south_macros 0] xMax]}]] [um [expr {[[lindex $south_macros 1] xMin]}]]]
} else {
  set zone [list [expr {$die_w / 2}] $die_w]
}
set misplaced {}
set count 0
foreach {group edge region patterns} $port_groups {
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr count
      set box [$bterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set side [expr {$x <= 0.5 ? "west" : $x >= $die_w - 0.5 ? "east" : $y <= 0.5 ? "south" : $y >= $die_h - 0.5 ? "north" : "inside"}]
      set within [switch $region {
        north_street { expr {$y > [lindex $north_street 0] && $y < [lindex $north_street 1]} }
        pin_zone     { expr {$x > [lindex $zone 0] && $x < [lindex $zone 1]} }
        north_corner { expr {$y > $die_h - 150} }
        south_half   { expr {$y < $die_h / 2} }
      }]
      if {$side ne $edge || !$within} { lappend misplaced "[$bterm getName] ($group) at [format %.1f,%.1f $x $y] on the $side edge" }
      foreach box [$bterm getBPins] {
        foreach shape [$box getBoxes] {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend misplaced "[$bterm getName] on $layer" }
        }
      }
    }
  }
}
verdict pins [expr {![llength $misplaced] && $count == [llength [$block getBTerms]] - 2}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lindex $misplaced 0]" : "$count signal pins on their edges and stretches"}]

# ROUTING LAYERS
set layers_ok [expr {[regexp {^Metal[1-5]-Metal[1-5]$} $signal_layers] && [regexp {^Metal[1-5]-Metal[1-5]$} $clock_layers]}]
set high {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { lappend high "[$net getName] on $layer" }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} { lappend high "[$net getName] on TopMetal2" }
    }
  }
}
verdict layers [expr {$layers_ok && ![llength $high]}] \
  [expr {[llength $high] ? [lindex $high 0] : "signals $signal_layers, clocks $clock_layers, nothing on TopMetal2"}]

# SCAN CHAINS
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(s?lgcp)} $master]} { set next [$inst findITerm CLK] }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} { set next [$inst findITerm A] }
      if {$next eq ""} { return $inst }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { lappend found $inst }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        if {[$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        if {[$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops $inst [source_of [[$inst findITerm CLK] getNet]] }
}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ([$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL")
      && [$master findMTerm D] ne "NULL" && [$inst findITerm SCD] eq "NULL"} {
    lappend unscanned [$inst getName]
  }
}
verdict scan_flops [expr {![llength $unscanned] && [dict size $scan_flops]}] \
  [expr {[llength $unscanned] ? "[llength $unscanned] flops without scan, such as [lindex $unscanned 0]" : "[dict size $scan_flops] scan flops, every flop"}]

set chain_count [expr {$scan_chains_core + $scan_chains_bus}]
set seen {}
set chain_faults {}
for {set k 0} {$k < $chain_count} {incr k} {
  set clock [expr {$k < $scan_chains_core ? "clk_core" : "hclk"}]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { lappend chain_faults "chain $k has no scan_in"; continue }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {![llength $loads]} break
    if {[llength $loads] > 1} { lappend chain_faults "chain $k forks at [[lindex $loads 0] getName]"; break }
    set flop [lindex $loads 0]
    if {[dict exists $seen $flop]} { lappend chain_faults "chain $k meets [$flop getName] again"; break }
    dict set seen $flop $k
    set root [dict get $scan_flops $flop]
    if {$root ne $clock} { lappend chain_faults "chain $k ($clock) holds [$flop getName] on [expr {$root eq "" ? "no clock" : $root}]" }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$k\]"]} { lappend chain_faults "chain $k does not reach scan_out\[$k\] after $length flops"; continue }
  set data [source_of [[$last findITerm D] getNet]]
  set clear [source_of [[$last findITerm RESET_B] getNet]]
  if {$data in {rst_core_n hresetn} || ($data ne "" && [string match sg13g2_tie* [[$data getMaster] getName]] && $clear in {rst_core_n hresetn})
      || ($data ne "" && [dict exists $scan_flops $data] && [dict get $scan_flops $data] ne $clock)} {
    lappend chain_faults "chain $k ends on the synchroniser first stage [$last getName]"
  }
  puts "check_placed: chain $k on $clock, $length flops, ends at [$last getName]"
}
set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$missing} { lappend chain_faults "$missing scan flops are in no chain" }
verdict chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] "; "] : "$chain_count chains, $scan_chains_core on clk_core and $scan_chains_bus on hclk, every scan flop once"}]

puts "check_placed: [expr {$failures ? "FAIL, $failures items" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
