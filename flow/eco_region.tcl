# LATE-CHANGE REGION
# The box of the cells of eco_low_units, eco_low_reach wider on every side.
# The closure change reroutes whole nets there on Metal2 to Metal4: the nets
# of the units' registers and of the spare cells, the late changes' own nets
# and the nets whose connections they change.
set region_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set region_box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lindex [split [$inst getName] .] 0] ni $eco_low_units} continue
  set cell [$inst getBBox]
  if {![llength $region_box]} {
    set region_box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    continue
  }
  lassign $region_box low_x low_y high_x high_y
  set region_box [list [expr {min($low_x, [$cell xMin])}] [expr {min($low_y, [$cell yMin])}] \
                       [expr {max($high_x, [$cell xMax])}] [expr {max($high_y, [$cell yMax])}]]
}
if {![llength $region_box]} { stage_fail "no cells of $eco_low_units" }
set region_reach [expr {round($eco_low_reach * $region_dbu)}]
lassign $region_box low_x low_y high_x high_y
set region_box [list [expr {$low_x - $region_reach}] [expr {$low_y - $region_reach}] \
                     [expr {$high_x + $region_reach}] [expr {$high_y + $region_reach}]]

proc region_text {} {
  lassign $::region_box low_x low_y high_x high_y
  format "%.0f-%.0f by %.0f-%.0f um" [expr {$low_x / double($::region_dbu)}] [expr {$high_x / double($::region_dbu)}] \
    [expr {$low_y / double($::region_dbu)}] [expr {$high_y / double($::region_dbu)}]
}

# Names of the signal nets among NETS whose pins all lie in the box; with
# OWN, only those that reach a named cell of the units, a spare cell or a
# port, since the closure change also rewires the read data behind hrdata.
proc region_nets {nets own} {
  lassign $::region_box low_x low_y high_x high_y
  set found {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set inside 1
    set owned 0
    set pins 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {$x < $low_x || $y < $low_y || $x > $high_x || $y > $high_y} {
        set inside 0
        break
      }
      set name [$inst getName]
      if {[lindex [split $name .] 0] in $::eco_low_units || [string match sea_* $name] || [string match spare_* $name]} {
        set owned 1
      }
      incr pins
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] placed x y
      if {!$placed || $x < $low_x || $y < $low_y || $x > $high_x || $y > $high_y} {
        set inside 0
        break
      }
      set owned 1
      incr pins
    }
    if {$inside && $pins > 1 && (!$own || $owned)} { lappend found [$net getName] }
  }
  return $found
}
