source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }

# AREA
# Every flop is counted at the area of its scan twin, which it becomes after this stage.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $flop_scan_twin $name]} {
    set master [$db findMaster [dict get $flop_scan_twin $name]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq $sram_master} { lappend srams $inst }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 10} {
  stage_fail "expected ten $sram_master instances, found [llength $srams]"
}

# OUTLINE
set sram [$db findMaster $sram_master]
set macro_w [um [$sram getWidth]]
set macro_h [um [$sram getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilisation}]
set core_w [expr {sqrt($core_area * $core_aspect)}]

# The widest macro row and the two streets set a floor under the outline.
set widest 0.0
foreach {row slots faces gap} $macro_rows {
  set spacing [expr {$gap eq "spine" ? $spine_channel : $macro_halo}]
  set need [expr {$west_channel + [llength $slots] * $macro_w + ([llength $slots] - 1) * $spacing}]
  set widest [expr {max($widest, $need)}]
}
set width_floor [expr {max($widest + $east_free_min, (4 * $macro_h + $spine_gap + 2 * $street_min) * $core_aspect)}]
if {$core_w < $width_floor} {
  puts "floorplan: core width [format %.1f $core_w] um is below what the macro rows need; using [format %.1f $width_floor] um"
  set core_w $width_floor
}
if {[info exists core_width_frozen]} {
  set core_w $core_width_frozen
}
set core_w [snap $core_w $track_pitch_x]
set row_height [um [[[lindex [$db getLibs] 0] findSite $site] getHeight]]
set core_h [snap [expr {$core_w / $core_aspect}] $row_height]
if {[info exists core_height_frozen]} {
  set core_h [snap $core_height_frozen $row_height]
}
set columns [expr {[info exists macro_layout] && $macro_layout eq "columns"}]
set die_w [expr {$core_w + 2 * $die_margin_x}]
set die_h [expr {$core_h + 2 * $die_margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_w}] [expr {$die_margin_y + $core_h}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_h [expr {$core_uy - $core_ly}]
if {$columns} {
  # Two columns: the rows' bottoms follow from the street heights, from the
  # south edge up, and the northmost street takes what is left.
  set rows_count [expr {[llength $macro_rows] / 4}]
  set street [expr {$core_h - $rows_count * $macro_h - $spine_gap}]
  dict for {name height} $street_heights { set street [expr {$street - $height}] }
  puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, streets %s and %.1f um" \
    $die_w $die_h $core_w $core_h $street_heights $street]
} else {
  set street [expr {($core_h - 4 * $macro_h - $spine_gap) / 2}]
  puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, streets %.1f um" $die_w $die_h $core_w $core_h $street]
}
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, utilisation %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
if {$street < $street_min} {
  stage_fail [format "streets of %.1f um are under %.1f um" $street $street_min]
}

# MACROS
# R4 sits on the south edge and R1 on the north edge; R3 and R2 stand back to
# back in the middle, so each pin edge faces one of the two streets.
if {$columns} {
  # From the south edge up: a row on the edge, then each row above the
  # street or spine below it; the last row ends on the north edge.
  set y $core_ly
  set heights [dict values $street_heights]
  set row_bottom [dict create]
  foreach {row slots faces gap} $macro_rows {
    switch $gap {
      edge   { }
      spine  { set y [expr {$y + $spine_gap}] }
      street {
        if {[llength $heights]} {
          set y [expr {$y + [lindex $heights 0]}]
          set heights [lrange $heights 1 end]
        } else {
          set y [expr {$y + $street}]
        }
      }
    }
    dict set row_bottom $row $y
    set y [expr {$y + $macro_h}]
  }
  if {abs($y - $core_uy) > 0.01} { stage_fail [format "the macro rows end at %.2f um, not on the core's north edge at %.2f" $y $core_uy] }
} else {
  set row_bottom [dict create \
    R4 $core_ly \
    R3 [expr {$core_ly + $macro_h + $street}] \
    R2 [expr {$core_ly + 2 * $macro_h + $street + $spine_gap}] \
    R1 [expr {$core_uy - $macro_h}]]
}
set placed {}
foreach {row slots faces gap} $macro_rows {
  set spacing [expr {$gap eq "spine" ? $spine_channel : $macro_halo}]
  set orient [expr {$faces eq "north" ? "MX" : "R0"}]
  set y [snap_down [dict get $row_bottom $row] $track_pitch_y]
  set x [expr {$core_lx + $west_channel}]
  if {$columns} {
    # The west macro on the west channel, the east one on the east channel.
    set spacing [expr {$core_w - $west_channel - $east_channel - 2 * $macro_w}]
  }
  foreach wrapper $slots {
    if {$wrapper ne "-"} {
      set inst [$block findInst $wrapper.$macro_instance]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $sram_master} {
        stage_fail "no $sram_master at $wrapper.$macro_instance"
      }
      place_macro -macro_name [$inst getName] -location [list [snap $x $track_pitch_x] $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      lappend placed $inst
      dict set macro_row [$inst getName] [list $row $faces]
    }
    set x [expr {$x + $macro_w + $spacing}]
  }
}
foreach inst $srams {
  if {$inst ni $placed} { stage_fail "[$inst getName] has no slot in the macro rows" }
}

# HALOS
# Rows are cut at the pin-side halo all round; hard blockages widen the other
# three sides to the full halo.
cut_rows -halo_width_x $pin_side_halo -halo_width_y $pin_side_halo
foreach inst $placed {
  set box [$inst getBBox]
  set lx [$box xMin]; set ly [$box yMin]; set ux [$box xMax]; set uy [$box yMax]
  set halo [expr {round($macro_halo * $dbu)}]
  set faces [lindex [dict get $macro_row [$inst getName]] 1]
  odb::dbBlockage_create $block [expr {$lx - $halo}] $ly $lx $uy
  odb::dbBlockage_create $block $ux $ly [expr {$ux + $halo}] $uy
  if {$faces eq "north"} {
    odb::dbBlockage_create $block [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] $ly
  } else {
    odb::dbBlockage_create $block [expr {$lx - $halo}] $uy [expr {$ux + $halo}] [expr {$uy + $halo}]
  }
}

# MACRO LEGALITY
set grid [[$db getTech] getManufacturingGrid]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    stage_fail "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    stage_fail "[$inst getName] is turned to [$inst getOrient]"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      stage_fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# PINS
proc row_extent {row which} {
  upvar macro_row macro_row
  set values {}
  dict for {name info} $macro_row {
    if {[lindex $info 0] ne $row} continue
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend values [um [$box $which]]
  }
  return $values
}
set street_north_lo [expr {[tcl::mathfunc::max {*}[row_extent R2 yMax]] + $macro_halo}]
set street_north_hi [expr {[tcl::mathfunc::min {*}[row_extent R1 yMin]] - $macro_halo}]
set die_uy [um [[$block getDieArea] yMax]]
set die_ux [um [[$block getDieArea] xMax]]
if {$columns} {
  # The south pin zone is the middle column's edge, between the halos of the
  # south row's two macros.
  set south_row [lindex $macro_rows 0]
  set zone_lo [expr {[tcl::mathfunc::min {*}[row_extent $south_row xMax]] + $macro_halo + $pin_zone_margin}]
  set zone_hi [expr {[tcl::mathfunc::max {*}[row_extent $south_row xMin]] - $macro_halo - $pin_zone_margin}]
} else {
  set zone_lo [expr {[tcl::mathfunc::max {*}[row_extent R4 xMax]] + $macro_halo}]
  set zone_hi [expr {$die_ux - 20}]
}
set regions [dict create \
  north_street [list left "$street_north_lo-$street_north_hi"] \
  pin_zone     [list bottom "$zone_lo-$zone_hi"] \
  north_corner [list right "[expr {$die_uy - 120}]-[expr {$die_uy - 20}]"] \
  south_half   [list right "[expr {$core_ly + 40}]-[expr {$die_uy / 2}]"]]
foreach {group edge region patterns} $port_groups {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} { stage_fail "port group $group: $pattern matches no port" }
    foreach port $ports { lappend names [get_full_name $port] }
  }
  lassign [dict get $regions $region] side stretch
  set_io_pin_constraint -pin_names $names -region $side:$stretch
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_stage floorplan
