source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]

# SUPPLY NETS
foreach pattern $power_pins { add_global_connection -net VDD -pin_pattern $pattern -power }
foreach pattern $ground_pins { add_global_connection -net VSS -pin_pattern $pattern -ground }
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins; TopMetal2 belongs to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

# Metal5 straps run along the rails, so each lies midway between two rails;
# a via stack from a rail up to TopMetal1 then keeps clear of them.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch [expr {2 * $strap_m5_rows * $row_height}] \
  -offset [expr {$strap_m5_rows * $row_height + $row_height / 2 - $strap_m5_width / 2}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros' supplies are upright Metal4 bars. Metal5 straps at a short pitch
# cross them in both orientations, including the 39 um periphery band of VDD.
define_pdn_grid -name sram_grid -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -spacing $sram_m5_spacing \
  -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $unconnected]} {
  stage_fail "[llength $unconnected] supply pins are unconnected, such as [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    stage_fail "power grid of $net: $message"
  }
}

write_stage pdn
