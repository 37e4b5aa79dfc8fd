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

# CHAIN TAILS
# In functional mode a scan output shows its chain's last flop, so that flop
# must be known from reset on: cleared by a reset, and fed only by ports and
# other such flops. A flop without reset (a tie on RESET_B) or an SRAM output
# may stay unknown, and so may all that it reaches, flop by flop. A tail is
# never a synchroniser's first stage either.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
  lassign [net_source [$pin getNet]] kind source
  expr {$kind eq "port" || ($kind eq "inst" && ![string match sg13g2_tie* [[$source getMaster] getName]])}
}
set unknown {}
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$inst findITerm SCD] ne "NULL" && ![has_reset $inst])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $unknown $net]} {
        dict set unknown $net 1
        lappend pending $net
      }
    }
  }
}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    if {[$inst findITerm SCD] ne "NULL" && $pin ne "D"} continue
    foreach out [$inst getITerms] {
      set next [$out getNet]
      if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $unknown $next]} {
        dict set unknown $next 1
        lappend pending $next
      }
    }
  }
}
proc tail_ok {inst} {
  upvar #0 first_stage first_stage unknown unknown
  if {[dict exists $first_stage $inst] || ![has_reset $inst]} { return 0 }
  set q [[$inst findITerm Q] getNet]
  expr {$q ne "NULL" && ![dict exists $unknown $q]}
}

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
# A chain with no such flop of its own takes the nearest one from another.
set chains {}
foreach {clock count} [list clk_core $scan_chains_core hclk $scan_chains_bus] {
  set order [walk [dict get $flops $clock] $band]
  set length [expr {([llength $order] + $count - 1) / $count}]
  set parts {}
  for {set k 0} {$k < $count} {incr k} {
    set part [lrange $order [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    if {![llength $part]} { stage_fail "too few $clock flops for $count chains" }
    lappend parts $part
  }
  set candidates [lmap inst $order { expr {[tail_ok $inst] ? $inst : [continue]} }]
  puts "scan_stitch: [llength $candidates] of [llength $order] $clock flops may end a chain"
  set tails {}
  for {set k 0} {$k < $count} {incr k} {
    set part [lindex $parts $k]
    set tail ""
    for {set last [expr {[llength $part] - 1}]} {$last >= 0} {incr last -1} {
      if {[tail_ok [lindex $part $last]]} { set tail [lindex $part $last]; break }
    }
    if {$tail eq ""} {
      lassign [[lindex $part end] getLocation] end_x end_y
      set best ""
      foreach inst $candidates {
        if {$inst in $tails} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < $best} { set best $distance; set tail $inst }
      }
      if {$tail eq ""} { stage_fail "no flop of $clock is left to end chain $k" }
    }
    lappend tails $tail
    for {set j 0} {$j < $count} {incr j} {
      set at [lsearch -exact [lindex $parts $j] $tail]
      if {$at >= 0} { lset parts $j [lreplace [lindex $parts $j] $at $at] }
    }
    lset parts $k [concat [lindex $parts $k] [list $tail]]
  }
  foreach part $parts { lappend chains [list $clock $part] }
}

# STITCH
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
set report [open $reports/scan_chains.rpt w]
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
  set line [format "chain %d on %s, %d flops, from %s to %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts "scan_stitch: $line"
  puts $report $line
  incr index
}
close $report

write_stage scan_stitch
