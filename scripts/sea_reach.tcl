source [file join [file dirname [info script]] .. flow settings.tcl]

proc give_up {message} {
  puts "sea_reach: FAIL $message"
  exit 1
}

if {![info exists ::env(SEA_DEF)] || ![file readable $::env(SEA_DEF)]} {
  give_up "no readable DEF in SEA_DEF"
}
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $::env(SEA_DEF)
} message]} {
  give_up "the design could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { give_up "no design in $::env(SEA_DEF)" }
set dbu [$block getDbUnitsPerMicron]

# The reach can be tightened from the environment to see the check fail.
set limit $sea_reach
if {[info exists ::env(SEA_REACH)] && $::env(SEA_REACH) ne ""} { set limit $::env(SEA_REACH) }

# CLOCK OF A FLOP
# The port that clocks it, and whether a clock gate lies on the way.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_*lgcp* $master]} {
        set next [[$iterm getInst] findITerm CLK]
        set gated 1
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set next [[$iterm getInst] findITerm A]
      }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return [list none $gated]
}

# CLUSTERS
# A cluster's centre is the mean of its cells. Every spare gate must still
# have all its inputs on a tie cell and its output open.
set clusters [dict create]
set masters [dict create]
set sea_area 0.0
set placed 0
# A spare flop holds its value while D is its own Q, or a buffered copy of it
# (repair may buffer the Q net of a chain's last flop towards scan_out).
proc holds_own_value {inst} {
  set q [[$inst findITerm Q] getNet]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {$net eq $q} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set registers {}
set broken {}
set flop_clocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
  incr placed
  if {[regexp {^sea_(\d+)_} $name -> cluster]} {
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y]
    dict incr masters [$master getName]
    set sea_area [expr {$sea_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$inst findITerm SCD] ne "NULL"} {
      lassign [clock_of $inst] root gated
      dict incr flop_clocks "$root [expr {$gated ? "gated" : "free-running"}]"
      if {![holds_own_value $inst]} { lappend broken "$name takes D from elsewhere" }
    } elseif {![string match sg13g2_tie* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          set tied 0
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
          }
          if {!$tied} { lappend broken "$name/[[$iterm getMTerm] getName] is not tied" }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend broken "$name drives a load"
        }
      }
    }
    continue
  }
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* $name]} {
    lassign [$inst getLocation] x y
    lappend registers [list $name [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  }
}
if {![dict size $clusters]} { give_up "no spare-cell clusters (sea_*) in the layout" }
if {![llength $registers]} { give_up "no registers in the layout" }

set centres {}
set cells 0
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  incr cells [llength $points]
}

# REACH
# Distance from each register to the nearest cluster centre.
set bucket [expr {100.0 * $dbu}]
set grid [dict create]
foreach centre $centres {
  dict lappend grid "[expr {int([lindex $centre 0] / $bucket)}],[expr {int([lindex $centre 1] / $bucket)}]" $centre
}
set worst 0.0
set worst_name ""
set beyond 0
foreach register $registers {
  lassign $register name x y
  set bx [expr {int($x / $bucket)}]
  set by [expr {int($y / $bucket)}]
  set best 1e18
  for {set ring 1} {$ring < 40} {incr ring} {
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {![dict exists $grid "$i,$j"]} continue
        foreach centre [dict get $grid "$i,$j"] {
          set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
      }
    }
    if {$best <= ($ring - 1) * $bucket} break
  }
  set best [expr {$best / $dbu}]
  if {$best > $worst} {
    set worst $best
    set worst_name $name
  }
  if {$best > $limit} { incr beyond }
}

puts [format "sea_reach: %d clusters, %d cells (%.2f%% of %d placed cells), %.0f um2" \
  [dict size $clusters] $cells [expr {100.0 * $cells / $placed}] $placed $sea_area]
foreach master [lsort [dict keys $masters]] {
  puts [format "sea_reach: %-24s %4d" $master [dict get $masters $master]]
}
foreach key [lsort [dict keys $flop_clocks]] {
  puts [format "sea_reach: spare flops on %s leaves: %d" $key [dict get $flop_clocks $key]]
}
puts [format "sea_reach: %d registers, farthest %.1f um from a cluster (%s), %d beyond %.0f um" \
  [llength $registers] $worst $worst_name $beyond $limit]
foreach line [lrange $broken 0 9] { puts "sea_reach: $line" }
if {[llength $broken]} { give_up "[llength $broken] spare cells are no longer spare" }
if {$beyond} { give_up "$beyond registers lie beyond $limit um of every cluster" }
puts "sea_reach: PASS"
