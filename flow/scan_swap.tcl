source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { stage_fail "no scan_en net" }

# SWAP FLOPS
# Each flop is rebuilt on its scan twin under the same name, with its pins
# moved over by name. The scan data input loops back to its own output until
# the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $flop_scan_twin $old_master]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $flop_scan_twin $old_master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {![dict exists $nets Q]} { stage_fail "$name has no Q net" }
  [$twin findITerm SCD] connect [dict get $nets Q]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
  }
  incr swapped
}

# FLOPS LEFT OVER
# Scan flops that synthesis chose itself get the scan enable too; anything
# else sequential would fall outside the chains.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    if {[$sce getNet] ne $scan_enable} {
      $sce disconnect
      $sce connect $scan_enable
      incr kept
    }
    continue
  }
  if {[$master isSequential] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    stage_fail "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan_swap: $swapped flops rebuilt on scan twins, $kept scan flops of synthesis joined to scan_en"

write_stage scan_swap
