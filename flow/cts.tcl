source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# HCLK TREE
# hclk keeps the tree that the builder grows from its port, with the register
# file's gate balanced inside it. clk_core is out of the constraints for that
# call, so that its sinks wait for the trunk; the tree is built without the
# data paths, which would otherwise buy skew on the crossings.
delete_clock [get_clocks clk_core]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew -apply_ndr none -no_timing
read_sdc $::env(SDC_FUNC)

# TRUNK GEOMETRY
# Streets are the gaps between macro rows that are wide enough for logic; the
# east channel lies between the macros' east halos and the core edge.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc centre {box} { list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
set core [$block getCoreArea]
set macro_east 0.0
set row_spans {}
foreach {row slots faces gap} $macro_rows {
  set low Inf
  set high -Inf
  foreach wrapper $slots {
    if {$wrapper eq "-"} continue
    set box [[$block findInst $wrapper.$macro_instance] getBBox]
    set low [expr {min($low, [um [$box yMin]])}]
    set high [expr {max($high, [um [$box yMax]])}]
    set macro_east [expr {max($macro_east, [um [$box xMax]])}]
  }
  lappend row_spans [list $row $low $high]
}
set streets {}
set row_spans [lsort -real -index 1 $row_spans]
foreach lower [lrange $row_spans 0 end-1] upper [lrange $row_spans 1 end] {
  if {[lindex $upper 1] - [lindex $lower 2] >= $street_min} {
    lappend streets [expr {([lindex $lower 2] + [lindex $upper 1]) / 2}]
  }
}
# Two streets are south and north; a third between them is the middle one.
if {[llength $streets] ni {2 3}} { stage_fail "expected two or three streets between the macro rows, found [llength $streets]" }
set street_names [dict get {2 {south north} 3 {south middle north}} [llength $streets]]
set street_ys $streets
set streets [dict create]
foreach name $street_names y $street_ys { dict set streets $name $y }
set east_x [expr {($macro_east + $macro_halo + [um [$core xMax]]) / 2}]
set branch_y [expr {([dict get $streets south] + [dict get $streets north]) / 2}]
set clock_port [$block findBTerm clk_core]
lassign [centre [[lindex [$clock_port getBPins] 0] getBBox]] pin_x pin_y

# TRUNK BUFFERS
# Each is placed at its computed point, legalised with the rest and then held.
# A run between two points gets repeaters, evenly spaced, so that no trunk
# wire is longer than the segment length.
set trunk_master [$db findMaster $clock_trunk_buffer]
set root_x [expr {min($pin_x, [um [$core xMax]] - [um [$trunk_master getWidth]])}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set trunk_cells {}
set trunk_nets {}
proc place_at {inst x y} {
  global core row_height dbu
  set row [expr {round(($y - $row_height / 2 - [um [$core yMin]]) / $row_height)}]
  $inst setLocation [expr {round(($x - [um [[$inst getMaster] getWidth]] / 2) * $dbu)}] [expr {[$core yMin] + round($row * $row_height * $dbu)}]
  $inst setPlacementStatus PLACED
}
proc trunk_buffer {name x y input} {
  global block trunk_master trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}
proc trunk_run {name from_x from_y to_x to_y input} {
  global clock_trunk_segment
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $clock_trunk_segment - 1e-6)))}]
  for {set k 1} {$k < $steps} {incr k} {
    set input [trunk_buffer ${name}_repeater_$k [expr {$from_x + ($to_x - $from_x) * $k / $steps}] \
      [expr {$from_y + ($to_y - $from_y) * $k / $steps}] $input]
  }
  trunk_buffer $name $to_x $to_y $input
}
set root [trunk_buffer clock_trunk_root $root_x $pin_y [$clock_port getNet]]
set branch [trunk_run clock_trunk_branch $east_x $pin_y $east_x $branch_y $root]

# SINKS BY STREET
# Every clk_core sink goes to the nearer street: registers, SRAM clock pins
# and clock gates, which count where their registers are.
proc clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} {
      lappend pins $iterm
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pins {*}[clock_pins [$output getNet]] }
      }
    }
  }
  return $pins
}
proc nearer_street {y} {
  global streets
  set best ""
  dict for {name street_y} $streets {
    if {$best eq "" || abs($y - $street_y) <= abs($y - [dict get $streets $best])} { set best $name }
  }
  return $best
}
set sinks [dict create]
set macros [dict create]
set gates [dict create]
foreach name $street_names {
  dict set sinks $name {}
  dict set macros $name {}
  dict set gates $name {}
}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match clock_trunk_* [$inst getName]]} continue
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set registers [clock_pins [[$inst findITerm GCLK] getNet]]
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
      lassign [centre [$register getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    dict lappend gates [nearer_street $y] [list $x $y $iterm [llength $registers]]
  } elseif {[[$inst getMaster] isBlock]} {
    lassign [centre [$iterm getBBox]] x y
    dict lappend macros [nearer_street $y] [list $x $y $iterm]
  } else {
    lassign [centre [$iterm getBBox]] x y
    dict lappend sinks [nearer_street $y] [list $x $y $iterm]
  }
}

# STREET TREES
# From the corner buffer on the east channel the trunk runs west to the
# middle of the street. There it splits as an H along the centre line, to the
# quarters and the eighths of the core width, and each eighth drives the taps
# of its two regions, a sixteenth of the core width either side of it. Every
# tap of a street is so reached over the same length of wire and through the
# same number of buffers. A region with too few sinks for a tree of its own
# joins its neighbour towards the middle (once most registers hang below
# gates, few do, since a tap over many regions spreads its tree along the
# street), and one with more than half of
# three full levels gets several taps side by side, each with a band of the
# region's sinks, so that no tree below a tap is much deeper than another.
set core_lx [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_lx}]
set middle_x [expr {$core_lx + $core_width / 2}]
set region_width [expr {$core_width / 8}]
set tap_sinks [expr {$clock_cluster_size ** 3 / 2}]
set taps {}
set feeds {}
set branches {}
proc region_of {x} {
  global core_lx region_width
  expr {min(7, max(0, int(($x - $core_lx) / $region_width)))}
}
dict for {street members} $sinks {
  set street_y [dict get $streets $street]
  set corner [trunk_buffer clock_trunk_${street}_corner $east_x $street_y $branch]
  set middle [trunk_run clock_trunk_${street}_middle $east_x $street_y $middle_x $street_y $corner]
  set quarters {}
  foreach side {-1 1} {
    set quarter_x [expr {$middle_x + $side * $core_width / 4}]
    lappend quarters [trunk_buffer clock_trunk_${street}_quarter_[llength $quarters] $quarter_x $street_y $middle]
  }
  dict set feeds $street $quarters

  # Regions, west to east, and their sinks.
  set regions [lrepeat 8 {}]
  foreach member $members {
    set k [region_of [lindex $member 0]]
    lset regions $k [concat [lindex $regions $k] [list $member]]
  }
  for {set k 0} {$k < 4} {incr k} {
    foreach {from to} [list $k [expr {$k + 1}] [expr {7 - $k}] [expr {6 - $k}]] {
      if {[llength [lindex $regions $from]] < $clock_tap_sinks_min} {
        lset regions $to [concat [lindex $regions $to] [lindex $regions $from]]
        lset regions $from {}
      }
    }
  }

  # Loads of each eighth: the taps of its two regions, each with a band of
  # the region's sinks, and a tap for each SRAM clock pin, on the centre line
  # beside the pin, balanced to its own target a little before the
  # registers. An eighth with more loads than the fanout limit gets buffers
  # side by side from its quarter.
  set loads [lrepeat 4 {}]
  for {set k 0} {$k < 8} {incr k} {
    set group [lsort -real -index 1 [lindex $regions $k]]
    set count [llength $group]
    if {!$count} continue
    set tap_x [expr {$core_lx + ($k + 0.5) * $region_width}]
    set parts [expr {int(ceil($count / double($tap_sinks)))}]
    for {set part 0} {$part < $parts} {incr part} {
      set band [lrange $group [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
      lset loads [expr {$k / 2}] [concat [lindex $loads [expr {$k / 2}]] [list [list tap $tap_x ${street}_${k}_$part $band]]]
    }
  }
  foreach member [dict get $macros $street] {
    lassign $member x y iterm
    set e [expr {[region_of $x] / 2}]
    lset loads $e [concat [lindex $loads $e] [list [list sram $x $iterm]]]
  }
  set eighth_count 0
  for {set e 0} {$e < 4} {incr e} {
    set eighth_x [expr {$middle_x + ($e / 2 ? 1 : -1) * $core_width / 4 + ($e % 2 ? 1 : -1) * $core_width / 8}]
    set members [lsort -real -index 1 [lindex $loads $e]]
    set count [llength $members]
    set parts [expr {max(1, int(ceil($count / double($clock_fanout_max))))}]
    for {set part 0} {$part < $parts} {incr part} {
      set eighth [trunk_buffer clock_trunk_${street}_eighth_$eighth_count $eighth_x $street_y [lindex $quarters [expr {$e / 2}]]]
      incr eighth_count
      for {set m $part} {$m < $count} {incr m $parts} {
        set load [lindex $members $m]
        switch [lindex $load 0] {
          tap {
            lassign $load kind tap_x name band
            set tap [trunk_buffer clock_tap_$name $tap_x $street_y $eighth]
            foreach member $band {
              set iterm [lindex $member 2]
              $iterm disconnect
              $iterm connect $tap
            }
            dict set taps $name [list $tap [llength $band] $tap_x $street_y]
            dict set branches clock_tap_$name [list clock_tap_$name/A [[$block findInst clock_tap_$name] findITerm X] 0.0]
          }
          sram {
            lassign $load kind x iterm
            set name [lindex [split [[$iterm getInst] getName] .] 0]
            set tap [trunk_buffer clock_tap_$name $x $street_y $eighth]
            $iterm disconnect
            $iterm connect $tap
            dict set branches clock_tap_$name [list clock_tap_$name/A [[$block findInst clock_tap_$name] findITerm X] $sram_clock_early_target]
          }
        }
      }
    }
  }
}

# CLOCK GATES
# A gate adds its own delay and a tree below it that covers all of its
# registers, so the balance below pads the gates whose trees are shallow.
# Each gate sits at the centre of its registers. The gates of each half of a
# street go west to east in groups of up to the fanout limit, each group on a
# feed of its own at the group's centre on the street's centre line, driven
# by the half's quarter beside the eighths. No feed net then spans more than
# a quarter of the core width, which keeps the trunk's wires short enough
# for the placement estimate to hold after routing.
dict for {street members} $gates {
  set halves [list {} {}]
  foreach gate [lsort -real -index 0 $members] {
    set half [expr {[lindex $gate 0] < $middle_x ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $gate]]
  }
  set feed_count 0
  foreach half {0 1} {
    set band_members [lindex $halves $half]
    set count [llength $band_members]
    if {!$count} continue
    set quarter [lindex [dict get $feeds $street] $half]
    set groups [expr {int(ceil($count / double($clock_fanout_max)))}]
    set quarter_loads [expr {[llength [$quarter getITerms]] - 1 + $groups}]
    if {$quarter_loads > $clock_fanout_max} { stage_fail "quarter $half of the $street street would drive $quarter_loads loads" }
    for {set group 0} {$group < $groups} {incr group} {
      set band [lrange $band_members [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
      set sum_x 0.0
      foreach gate $band { set sum_x [expr {$sum_x + [lindex $gate 0]}] }
      set feed [trunk_buffer clock_trunk_${street}_gates_$feed_count [expr {$sum_x / [llength $band]}] \
        [expr {[dict get $streets $street] - $row_height}] $quarter]
      foreach gate $band {
        lassign $gate x y iterm registers
        set gate_inst [$iterm getInst]
        place_at $gate_inst $x $y
        $iterm disconnect
        $iterm connect $feed
        dict set branches [$gate_inst getName] [list {} [$gate_inst findITerm GCLK] 0.0]
        puts [format "cts: gate %s with %d registers at %.1f %.1f on feed %d" [$gate_inst getName] $registers $x $y $feed_count]
      }
      incr feed_count
    }
  }
}
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  lassign [centre [$inst getBBox]] x y
  puts [format "cts: trunk %-34s at %7.1f %7.1f" [$inst getName] $x $y]
}
dict for {name tap} $taps {
  lassign $tap net count x y
  puts [format "cts: tap %-10s %4d sinks" $name $count]
}

# LOCAL TREES
# The tree builder grows the nets behind clock gates, which get a tree only if
# listed, and then the nets below the taps. The kit's fanout limit of 8 holds
# on clock nets too, so no cluster is larger. The trees are built without the
# data paths, because the branches are balanced below and skew on purpose
# would undo that. The trees of gates of more than two levels of registers
# set the latency of the block, so they may take the largest buffers; the
# trees below the taps and the smaller gates reach it with smaller ones, at
# less clock power.
proc gated_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    lappend nets [$gated getName] {*}[gated_nets $gated]
  }
  return $nets
}
set large_gated {}
set small_gated {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set nets [list [$gated getName] {*}[gated_nets $gated]]
    if {[llength [clock_pins $gated]] > $clock_cluster_size ** 2} {
      lappend large_gated {*}$nets
    } else {
      lappend small_gated {*}$nets
    }
  }
}
foreach {nets root buffers} [list $large_gated $clock_root_buffer $clock_buffers \
                                  $small_gated $clock_root_buffer $clock_tap_tree_buffers] {
  if {![llength $nets]} continue
  clock_tree_synthesis -clk_nets $nets -root_buf $root -buf_list $buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew -apply_ndr none -no_timing
}
set tap_nets {}
dict for {name tap} $taps {
  lappend tap_nets [[lindex $tap 0] getName]
}
# The taps' registers run in every cycle and lie scattered along the street,
# so their trees take wider clusters of small buffers: clusters of the
# gates' 60 um left most of them with one or two registers and a buffer each.
clock_tree_synthesis -clk_nets $tap_nets -root_buf $clock_tap_root_buffer -buf_list $clock_free_tree_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_free_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew -apply_ndr none -no_timing

# The trunk and every clock net that drives only clock buffers and gates may
# get a non-default rule on the layers in clock_layers_ndr. Nets at
# registers and SRAMs keep the default rule.
set ruled 0
if {[llength $clock_layers_ndr]} {
  create_ndr -name clock_trunk -width [list $clock_layers_ndr *2] -spacing [list $clock_layers_ndr *2]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match sg13g2_*lgcp* [$master getName]]} { set leaf 1 }
    }
    if {$loads && !$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr ruled
    }
  }
}
puts "cts: $ruled clock nets on the double-width, double-spacing rule"

# TIMING AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# TRUNK SIZES
# Every trunk buffer is placed as the largest buffer. The taps, the eighths
# and the gates' feed drive short nets, so each takes the smallest buffer
# whose slew at every load stays within the target at the slow corner, and
# an SRAM tap, which drives one pin ahead of the registers, may take the
# smallest; the runs between the root and the quarters keep the largest.
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set resized 0
foreach inst $trunk_cells {
  if {![string match clock_tap_* [$inst getName]] && ![regexp {^clock_trunk_\w+_(eighth|gates)} [$inst getName]]} continue
  set original [$inst getMaster]
  set sizes [expr {[string match clock_tap_u_* [$inst getName]] ? $clock_sram_tap_sizes : $clock_trunk_sizes}]
  foreach cell $sizes {
    $inst swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    if {[load_slew $inst] <= $clock_trunk_slew_target} break
  }
  if {[load_slew $inst] > $clock_trunk_slew_target} {
    $inst swapMaster $original
    estimate_parasitics -placement
  }
  if {[[$inst getMaster] getName] ne [$original getName]} { incr resized }
  puts [format "cts: size %-34s %-14s load slew %.3f ns" [$inst getName] [[$inst getMaster] getName] [load_slew $inst]]
}
puts "cts: $resized trunk buffers made smaller"

# BRANCH BALANCE
# The trunk reaches every tap and gate input at nearly the same time, but the
# trees below them differ by up to a level. Each branch whose mean arrival
# lies before the latest one gets buffers in front of its input while a pad,
# of the delay that the last one added, brings it nearer; an SRAM tap aims at
# the SRAM target before the latest. A gate
# gets them behind its output, where they stop with its clock and leave the
# gate's own clock pin, at which its enable is timed, where it was.
proc branch_mean {output} {
  set pins [clock_pins [$output getNet]]
  set step [expr {max(1, [llength $pins] / 32)}]
  set sum 0.0
  set count 0
  for {set k 0} {$k < [llength $pins]} {incr k $step} {
    set iterm [lindex $pins $k]
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {!$count} { stage_fail "no clk_core arrival below [[$output getInst] getName]" }
  expr {$sum / $count}
}
set means {}
set latest 0.0
dict for {name branch} $branches {
  dict set means $name [branch_mean [lindex $branch 1]]
  if {[lindex $branch 2] == 0.0} { set latest [expr {max($latest, [dict get $means $name])}] }
}
set pads 0
dict for {name branch} $branches {
  lassign $branch entry output early
  set mean [dict get $means $name]
  set start $mean
  set goal [expr {$latest - $early}]
  set step $clock_pad_delay
  for {set round 0} {$round < $clock_pads_max && $mean + $step / 2 < $goal} {incr round} {
    if {$entry eq ""} {
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
      }
      insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $loads] -buffer_name clock_pad -net_name clock_pad
    } else {
      insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $entry] -buffer_name clock_pad -net_name clock_pad
    }
    incr pads
    estimate_parasitics -placement
    set padded [branch_mean $output]
    set step [expr {max(0.02, $padded - $mean)}]
    set mean $padded
  }

  # The last pad takes the size that lands the branch nearest its goal, since
  # one pad moves it by about 0.1 ns, more than the tolerance.
  if {$round} {
    if {$entry eq ""} {
      set pad [[lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0] getInst]
    } else {
      set entry_pin [[$block findInst [file dirname $entry]] findITerm [file tail $entry]]
      set pad [[[$entry_pin getNet] getFirstOutput] getInst]
    }
    set best [$pad getMaster]
    set best_error [expr {abs($mean - $goal)}]
    foreach cell $clock_pad_sizes {
      $pad swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set trial [branch_mean $output]
      if {abs($trial - $goal) < $best_error} {
        set best [$pad getMaster]
        set best_error [expr {abs($trial - $goal)}]
      }
    }
    $pad swapMaster $best
    estimate_parasitics -placement
    set mean [branch_mean $output]
  }
  puts [format "cts: branch %-34s mean %.3f ns, %d pads, %.3f ns" $name $start $round $mean]
}
puts [format "cts: %d pads in front of taps and gates, latest branch %.3f ns" $pads $latest]

# SRAM CLOCK PINS
# The SRAM taps reach the clock pins some 0.5 ns before the registers' mean.
# Buffers in front of each early pin bring it to within the target of it.
proc sram_clock_offset {inst mean} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins [$inst getName]/A_CLK]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stage_fail "no clk_core arrival at [$inst getName]/A_CLK"
  }
  expr {($early + $late) / 2 - $mean}
}
set register_mean [mean_clock_arrival clk_core slow]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  for {set round 0} {$round < $sram_clock_buffers_max} {incr round} {
    set offset [sram_clock_offset $inst $register_mean]
    if {$offset >= -$sram_clock_early_target} break
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/A_CLK] \
      -buffer_name sram_clock_delay -net_name sram_clock_delay
    incr sram_buffers
    estimate_parasitics -placement
  }
  puts [format "cts: %s clock pin %+.3f ns from the register mean" [$inst getName] [sram_clock_offset $inst $register_mean]]
}
puts "cts: $sram_buffers buffers in front of SRAM clock pins"
set_dont_touch [get_cells {clock_trunk_* clock_tap_* clock_pad*}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_clocked -max_utilization $max_utilisation

# HOLD
# About 730 SRAM address, data and mask pins need some 0.8 ns at the slow
# corner. Delay cells carry it, so every flop stays on the rising edge and the
# chains keep one scan edge.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -max_utilization $max_utilisation
detailed_placement
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }

# REPORTS
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { incr delay_cells }
}
puts "cts: $delay_cells delay cells"
report_design_area

write_verilog [file rootname $::env(STAGE_OUT)].v
write_stage cts
