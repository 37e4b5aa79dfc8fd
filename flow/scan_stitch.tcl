source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Source of a net through buffers, inverters and clock gates: a port name, or
# the instance that drives it otherwise.
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set next [$inst findITerm A]
    } else {
      return [list inst $inst]
    }
    set net [$next getNet]
    if {$net eq "NULL"} { return [list none ""] }
  }
  return [list none ""]
}

# SCAN FLOPS BY CLOCK
set domain_of {}
set flops [dict create clk_core {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [net_source [[$inst findITerm CLK] getNet]] kind root
  if {$kind ne "port" || ![dict exists $flops $root]} {
    stage_fail "[$inst getName] is clocked from neither clk_core nor hclk"
  }
  dict lappend flops $root $inst
  dict set domain_of $inst $root
}

# SYNCHRONISER FIRST STAGES
# A flop that takes its data from a flop of the other clock or from a reset
# port, or a tied flop that a reset port clears, starts a synchroniser; no
# chain may end on one.
set first_stage {}
foreach {inst root} $domain_of {
  lassign [net_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && $source in {rst_core_n hresetn}} {
    dict set first_stage $inst 1
  } elseif {$kind eq "inst" && [string match sg13g2_tie* [[$source getMaster] getName]]
            && [lindex [net_source [[$inst findITerm RESET_B] getNet]] 1] in {rst_core_n hresetn}} {
    dict set first_stage $inst 1
  } elseif {$kind eq "inst" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $root} {
    dict set first_stage $inst 1
  }
}
puts "scan_stitch: [dict size $first_stage] synchroniser first stages"

# ORDER BY LOCATION
# Flops are walked in horizontal bands, east and west by turns, and each
# clock's walk is cut into equal chains.
set band [expr {round($scan_band_height * $dbu)}]
proc walk {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
set chains {}
foreach {clock count} [list clk_core $scan_chains_core hclk $scan_chains_bus] {
  set order [walk [dict get $flops $clock] $band]
  set length [expr {([llength $order] + $count - 1) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lrange $order [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    if {![llength $chain]} { stage_fail "too few $clock flops for $count chains" }
    for {set last [expr {[llength $chain] - 1}]} {$last > 0 && [dict exists $first_stage [lindex $chain $last]]} {incr last -1} {}
    if {$last < 0 || [dict exists $first_stage [lindex $chain $last]]} { stage_fail "chain $k of $clock has only synchroniser stages" }
    set tail [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $tail]]
    lappend chains [list $clock $chain]
  }
}

# STITCH
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { stage_fail "no scan_in/scan_out\[$index\] port" }

  # The RTL ties the scan outputs off; that placeholder and its driver go.
  set placeholder [$scan_out getNet]
  $scan_out disconnect
  if {$placeholder ne "NULL" && ![llength [$placeholder getBTerms]]} {
    set loads 0
    foreach iterm [$placeholder getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {!$loads} {
      foreach iterm [$placeholder getITerms] {
        set driver [$iterm getInst]
        set others 0
        foreach pin [$driver getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $placeholder} { incr others }
        }
        if {!$others} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $placeholder
    }
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      [$flop findITerm Q] connect $previous
    }
  }
  $scan_out connect $previous
  puts [format "scan_stitch: chain %d on %s, %d flops, from %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

write_stage scan_stitch
