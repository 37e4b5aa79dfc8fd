set ::clock_tree_built 1
source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
set prefix eco_glint

# REGISTER RECORD
# The patched synthesis names every register and says whether its flop holds
# the register or its complement.
if {![info exists ::env(ECO_REGISTERS)] || ![file readable $::env(ECO_REGISTERS)]} {
  stage_fail "no register record in ECO_REGISTERS"
}
set registers [dict create]
set record [open $::env(ECO_REGISTERS)]
foreach line [split [read $record] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] source fate instance pin polarity
  dict set registers $source [list $instance $polarity]
}
close $record

# EDIT HELPERS
set touched [dict create]
set added {}
set reused {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { stage_fail "no instance $name" }
  return $inst
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc polarity_of {source} {
  if {![dict exists $::registers $source]} { stage_fail "$source is not in the register record" }
  return [lindex [dict get $::registers $source] 1]
}

proc register_inst {source polarity} {
  if {![dict exists $::registers $source]} { stage_fail "$source is not in the register record" }
  lassign [dict get $::registers $source] instance held
  if {$held ne $polarity} { stage_fail "$source is held $held, the change expects $polarity" }
  return [escaped $instance]
}

# Output net of a register whose flop holds it as it is.
proc register {source} {
  set net [[[find_inst [register_inst $source same]] findITerm Q] getNet]
  if {$net eq "NULL"} { stage_fail "$source drives nothing" }
  return $net
}

# Input ports arrive through a port buffer; the change taps its output.
proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { stage_fail "no port $name" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# gate MASTER NAME {PIN NET ...}: a new cell and the net that its output drives.
proc gate {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_$master] ${::prefix}_$name]
  if {$inst eq "NULL"} { stage_fail "cannot create ${::prefix}_$name" }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block ${::prefix}_${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  lappend ::added $inst
  return $output
}

# The net on INST/PIN goes through a new gate, whose other inputs are given.
proc insert_before {inst pin master name input connections} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} { stage_fail "[$inst getName]/$pin is not connected" }
  set new [gate $master $name [concat [list $input $old] $connections]]
  $iterm disconnect
  $iterm connect $new
  touch $old
  return $new
}

# A spare flop of SITE becomes register SOURCE: it takes the register's
# name and D (connected later where DATA is empty), and keeps its clock leaf,
# reset and place in the scan chain. The spares go in order, but a spare that
# ends a scan chain goes first, so that a register that keeps its reset takes
# it: a reset-free copy at a chain's end would leave scan_out unknown after
# reset.
proc reuse_spare {site source polarity {data ""}} {
  global spare_order
  if {![info exists spare_order($site)]} {
    set ends {}
    set others {}
    for {set k 0} {$k < 64} {incr k} {
      set spare [$::block findInst spare_${site}_flop_$k]
      if {$spare eq "NULL"} continue
      if {[drives_port [[$spare findITerm Q] getNet]]} { lappend ends $spare } else { lappend others $spare }
    }
    set spare_order($site) [concat $ends $others]
  }
  if {![llength $spare_order($site)]} { stage_fail "no spare flop left at site $site" }
  set spare [lindex $spare_order($site) 0]
  set spare_order($site) [lrange $spare_order($site) 1 end]
  set name [register_inst $source $polarity]
  $spare rename $name
  set d [$spare findITerm D]
  touch [$d getNet]
  $d disconnect
  if {$data ne ""} { connect_d $spare $data }
  set q [[$spare findITerm Q] getNet]
  $q rename ${::prefix}_[regsub -all {[^A-Za-z0-9_]} $source _]
  lappend ::reused $spare
  return $q
}

proc connect_d {flop data} {
  set d [$flop findITerm D]
  if {[$d getNet] ne "NULL"} { $d disconnect }
  $d connect $data
  touch $data
}

# Q of FLOP, whose register the record holds with POLARITY, as a flop of
# polarity WANT takes it: as it is where they agree, else through a new
# inverter NAME. Q_N stays unused, because the scan checks trace each chain
# through a flop's single output.
proc encoded {flop polarity want name} {
  set q [[$flop findITerm Q] getNet]
  if {$polarity eq $want} { return $q }
  return [gate inv_1 $name [list A $q]]
}

# A reused spare loses its reset: RESET_B goes to the tie cell's net.
# A net that reaches a port of the block, through buffers only: the Q of the
# last flop of a scan chain drives scan_out so.
proc drives_port {net} {
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [drives_port [[$inst findITerm X] getNet]]} { return 1 }
  }
  return 0
}

proc tie_reset {flop tie} {
  if {[drives_port [[$flop findITerm Q] getNet]]} { stage_fail "reset-free [$flop getName] would end a scan chain" }
  set iterm [$flop findITerm RESET_B]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $tie
  touch $tie
}

# ROUTING GRID
# The router follows every edit from here on, so only the nets that change
# are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# WRITTEN COPY IN THE REGISTER FILE
# The threshold registers reset to 255, so their flops hold the complement.
set word_zero [gate nor4_1 word_glint_zero [list \
  A [register u_ahb_regs.dp_addr_q\[5\] ] B [register u_ahb_regs.dp_addr_q\[4\] ] \
  C [register u_ahb_regs.dp_addr_q\[2\] ] D [register u_ahb_regs.dp_addr_q\[0\] ]]]
set word_glint [gate and3_1 word_glint [list A $word_zero \
  B [register u_ahb_regs.dp_addr_q\[3\] ] C [register u_ahb_regs.dp_addr_q\[1\] ]]]
set state_idle [gate nor3_1 state_idle [list A [register u_ahb_regs.state_q\[0\] ] \
  B [register u_ahb_regs.state_q\[1\] ] C [register u_ahb_regs.state_q\[2\] ]]]
set register_write [gate and4_1 register_write [list A [register u_ahb_regs.dp_valid_q] \
  B [register u_ahb_regs.dp_write_q] C [register u_ahb_regs.dp_reg_q] D $state_idle]]
set glint_write [gate and2_1 glint_write [list A $register_write B $word_glint]]

# A COMMIT write opens the register file's clock gate too, so that the held
# copy below is taken at the same edge as the handshake's own held payload.
set commit_word [gate and2_1 commit_word [list A [gate nor4_1 commit_word_zero [list \
  A [register u_ahb_regs.dp_addr_q\[5\] ] B [register u_ahb_regs.dp_addr_q\[4\] ] \
  C [register u_ahb_regs.dp_addr_q\[3\] ] D [register u_ahb_regs.dp_addr_q\[2\] ]]] \
  B [gate nor2b_1 commit_word_low [list A [register u_ahb_regs.dp_addr_q\[1\] ] B_N [register u_ahb_regs.dp_addr_q\[0\] ]]]]]
set commit_now [gate and3_1 commit_now [list A $register_write B $commit_word C [port hwdata\[0\]]]]

set regfile_gate [find_inst u_ahb_regs.u_cg_regfile.u_cell]
insert_before $regfile_gate GATE or3_1 regfile_enable A [list B $glint_write C $commit_now]

# The register file's clock gate already qualifies the write, so each mux
# selects on the word alone, as the other set registers do. The muxes hang
# on a buffer of the decode to keep the fanout limit.
set word_select [gate buf_1 word_glint_select [list A $word_glint]]
set written {}
set written_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set data_low [gate inv_1 write_data_$bit [list A [port hwdata\[$bit\]]]]
  set q [reuse_spare regfile u_ahb_regs.glint_threshold_q\[$bit\] inverted]
  connect_d [lindex $reused end] [gate mux2_1 written_mux_$bit [list A0 $q A1 $data_low S $word_select]]
  lappend written $q
  lappend written_flops [lindex $reused end]
}

# HELD COPY FOR THE CROSSING
# The core loads the threshold from this copy, taken when COMMIT is written.
# Its flops lose their reset, so an hresetn during the core's load cannot
# change what it takes, as with the handshake's held payload.
set commit_select [gate buf_1 commit_select [list A $commit_word]]
set hold_tie [gate tiehi hold_tie {}]
set held {}
for {set bit 0} {$bit < 8} {incr bit} {
  set source u_ahb_regs.glint_hold_q\[$bit\]
  set polarity [polarity_of $source]
  set q [reuse_spare regfile $source $polarity]
  set flop [lindex $reused end]
  set data [encoded [lindex $written_flops $bit] inverted $polarity hold_data_$bit]
  connect_d $flop [gate mux2_1 hold_mux_$bit [list A0 $q A1 $data S $commit_select]]
  tie_reset $flop $hold_tie
  lappend held [list $flop $polarity]
}

# READ DATA
set core_access_low [gate inv_1 core_access_low [list A [register u_ahb_regs.dp_core_q]]]
set glint_read [gate and3_1 glint_read [list A [register u_ahb_regs.dp_reg_q] B $core_access_low C $word_glint]]
for {set bit 0} {$bit < 8} {incr bit} {
  set bterm [$block findBTerm hrdata\[$bit\]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    stage_fail "hrdata\[$bit\] has no port buffer"
  }
  set read_bit [gate nor2b_1 read_bit_$bit [list A [lindex $written $bit] B_N $glint_read]]
  insert_before [$driver getInst] A or2_1 read_or_$bit A [list B $read_bit]
}

# WAIT BEHIND A COMMIT
# A write of GLINT_THRESHOLD while a commit is in flight waits in
# S_COMMIT_WAIT (5) like the other set registers: the transfer is taken in
# S_IDLE or S_ERROR_END, is a word in register space at 0x0028, and
# commit_busy or a COMMIT write in its data phase holds it.
set commit_wait [gate or3_1 commit_wait [list A [register u_cdc_commit.req_q] B [register u_cdc_commit.wait_low_q] C $commit_now]]

set address_high_zero [gate and2_1 address_high_zero [list \
  A [gate nor4_1 address_zero_a [list A [port haddr\[15\]] B [port haddr\[14\]] C [port haddr\[13\]] D [port haddr\[12\]]]] \
  B [gate nor4_1 address_zero_b [list A [port haddr\[11\]] B [port haddr\[10\]] C [port haddr\[9\]] D [port haddr\[8\]]]]]]
set address_low_zero [gate nor4_1 address_zero_c [list A [port haddr\[7\]] B [port haddr\[6\]] C [port haddr\[4\]] D [port haddr\[2\]]]]
set size_ok [gate nor4_1 size_ok [list A [port haddr\[1\]] B [port haddr\[0\]] C [port hsize\[2\]] D [port hsize\[0\]]]]
set state_open [gate nor2_1 state_open [list A [register u_ahb_regs.state_q\[0\] ] B [register u_ahb_regs.state_q\[2\] ]]]
set take [gate and4_1 take [list A [port hsel] B [port hready] C [port htrans\[1\]] D $state_open]]
set address_glint [gate and4_1 address_glint [list A $address_high_zero B $address_low_zero C [port haddr\[5\]] D [port haddr\[3\]]]]
set glint_wait [gate and4_1 glint_wait [list A $take B $address_glint C [gate and2_1 size_word [list A $size_ok B [port hsize\[1\]]]] D $commit_wait]]

set state_bits {}
for {set bit 0} {$bit < 3} {incr bit} {
  set source u_ahb_regs.state_q\[$bit\]
  lappend state_bits [find_inst [register_inst $source same]]
}
insert_before [lindex $state_bits 0] D or2_1 state_next_0 A [list B $glint_wait]
insert_before [lindex $state_bits 1] D nor2b_1 state_next_1 B_N [list A $glint_wait]
insert_before [lindex $state_bits 2] D or2_1 state_next_2 A [list B $glint_wait]

# COMMITTED AND ACTIVE COPIES IN THE CORE
# Both hold the complement, as their reset to 255 asks. The pending copy
# loads from the held copy, and the active copy connects straight.
set active {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [lindex $held $bit] hold_flop hold_polarity
  set pending [reuse_spare pending u_core_ctrl.pending_glint_q\[$bit\] inverted \
    [encoded $hold_flop $hold_polarity inverted hold_out_$bit]]
  lappend active [reuse_spare active u_core_ctrl.glint_threshold_q\[$bit\] inverted $pending]
}

# GLINT COMPARE ON THE WINDOW
# pixel > threshold is the carry out of pixel + ~threshold, and the active
# flops hold ~threshold. Each carry stage is a mux: where pixel and ~threshold
# differ the carry passes, else it takes the pixel bit.
proc win_bit {bit} {
  return [register u_pupil_gradient.win_q\[$bit\] ]
}
set columns {}
foreach {name low} {upper 16 middle 40 lower 64} {
  set carry [gate and2_1 ${name}_carry_1 [list A [win_bit $low] B [lindex $active 0]]]
  for {set bit 1} {$bit < 8} {incr bit} {
    set pixel [win_bit [expr {$low + $bit}]]
    set differ [gate xor2_1 ${name}_differ_$bit [list A $pixel B [lindex $active $bit]]]
    set carry [gate mux2_1 ${name}_carry_[expr {$bit + 1}] [list A0 $pixel A1 $carry S $differ]]
  }
  lappend columns $carry
}
set glint_column [gate or3_1 glint_column [list A [lindex $columns 0] B [lindex $columns 1] C [lindex $columns 2]]]

# MARKS OF THE OLDER COLUMNS
# They shift with the window on each walk step.
set slot_full [gate mux2_1 slot_full [list A0 [register u_pupil_gradient.slot_full\[0\] ] \
  A1 [register u_pupil_gradient.slot_full\[1\] ] S [register u_pupil_gradient.walk_slot]]]
set step [gate and2_1 step [list A [register u_pupil_gradient.walk_active] B $slot_full]]
set mark_middle [reuse_spare window u_pupil_gradient.glint_marks_q\[1\] same]
set middle_flop [lindex $reused end]
set mark_left [reuse_spare window u_pupil_gradient.glint_marks_q\[0\] same]
set left_flop [lindex $reused end]
connect_d $middle_flop [gate mux2_1 mark_middle [list A0 $mark_middle A1 $glint_column S $step]]
connect_d $left_flop [gate mux2_1 mark_left [list A0 $mark_left A1 $mark_middle S $step]]
set glint_window [gate or3_1 glint_window [list A $glint_column B $mark_middle C $mark_left]]
set sobel_glint [reuse_spare window u_pupil_gradient.sobel_glint same $glint_window]

# SUPPRESSION
# Clearing every shift select makes the normalised pair (0, 0).
for {set bit 0} {$bit < 6} {incr bit} {
  set flop [find_inst [register_inst u_pupil_gradient.scale_shift\[$bit\] same]]
  insert_before $flop D nor2b_1 scale_shift_$bit B_N [list A $sobel_glint]
}
# FANOUT
# A rebuilt base can leave a tapped net less room than this one does, so every
# net that the change touched is held to the kit's fanout limit here: a net
# over it hands the change's own loads first, then others, to new buffers.
proc new_cell {inst} {
  return [expr {[string match ${::prefix}_* [$inst getName]] || [lsearch -exact $::reused $inst] >= 0}]
}

set fanout_buffers 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  while 1 {
    set ours {}
    set theirs {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[new_cell [$iterm getInst]]} { lappend ours $iterm } else { lappend theirs $iterm }
    }
    set count [expr {[llength $ours] + [llength $theirs]}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    if {$count <= $clock_fanout_max} break
    set last [expr {min($clock_fanout_max, $count - $clock_fanout_max + 1) - 1}]
    set copy [gate buf_1 fanout_$fanout_buffers [list A $net]]
    incr fanout_buffers
    foreach iterm [lrange [concat $ours $theirs] 0 $last] {
      $iterm disconnect
      $iterm connect $copy
    }
  }
}
puts "eco_glint: $fanout_buffers buffers added for the fanout limit"

global_connect

# PLACEMENT
# Every cell of the routed block is locked, the whitespace boxes beside the
# sites are opened, and only the new gates are legalised. Filler cells give
# way around the boxes.
proc site_centre {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} { stage_fail "no cells match $pattern" }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc nearest_blockage {centre} {
  lassign $centre x y
  set best ""
  set distance 1e18
  set side [expr {$::eco_whitespace * [$::block getDbUnitsPerMicron]}]
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    # only the sites' boxes, never a macro's halo
    if {abs([$box getDX] - $side) > 0.1 * $side || abs([$box getDY] - $side) > 0.1 * $side} continue
    set d [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $blockage
    }
  }
  if {$best eq ""} { stage_fail "no whitespace box near $centre" }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(10.0 * $dbu)}]
set groups [list \
  regfile [list u_ahb_regs.glint_threshold_q* {regfile_enable word_glint* state_* register_write glint_write write_data_*
            written_mux_* hold_* core_access_low glint_read read_bit_* read_or_* commit_* address_* size_* take
            glint_wait}] \
  window  [list u_pupil_gradient.glint_marks_q* {upper_* middle_* lower_* glint_column slot_full step mark_* glint_window
            scale_shift_*}]]
set removed_fill 0
set site_centres [dict create]
foreach {site group} $groups {
  lassign $group anchor names
  set centre [site_centre $anchor]
  set blockage [nearest_blockage $centre]
  set box [$blockage getBBox]
  set open [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $open lx ly ux uy
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $lx && [$cell xMin] < $ux && [$cell yMax] > $ly && [$cell yMin] < $uy} {
      odb::dbInst_destroy $inst
      incr removed_fill
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set site_centres $site [list $x $y]
  odb::dbBlockage_destroy $blockage
  foreach inst $added {
    set name [string range [$inst getName] [string length ${prefix}_] end]
    foreach pattern $names {
      if {[string match $pattern $name]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        break
      }
    }
  }
}

# A fanout buffer goes to the box nearest to the cell that drives its net.
foreach inst $added {
  if {![string match ${prefix}_fanout_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set from [lindex [dict values $site_centres] 0]
  if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] ne "NONE"} {
    set from [[$driver getInst] getLocation]
  }
  set distance 1e18
  dict for {site centre} $site_centres {
    set d [expr {hypot([lindex $centre 0] - [lindex $from 0], [lindex $centre 1] - [lindex $from 1])}]
    if {$d < $distance} {
      set distance $d
      set nearest $centre
    }
  }
  # with eco_fanout_at_loads, beside the loads that it takes over instead
  if {[info exists ::eco_fanout_at_loads] && $::eco_fanout_at_loads} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getPlacementStatus] eq "NONE"} continue
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count} { set nearest [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
  }
  $inst setLocation {*}$nearest
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} { stage_fail "[$inst getName] belongs to no site" }
}

set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} continue
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}
# With eco_cell_padding, the new cells stand that many sites apart, so that
# a later metal-only change still finds a way to their pins.
if {$eco_cell_padding} {
  set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] \
    -left $eco_cell_padding -right $eco_cell_padding
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $added { $inst setPlacementStatus PLACED }

set moved 0
foreach inst $locked {
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} { incr moved }
}
puts [format "eco_glint: %d cells added, %d spare flops reused, %d cells moved, %d filler cells removed around the boxes" \
  [llength $added] [llength $reused] $moved $removed_fill]
if {$moved} { stage_fail "$moved cells of the routed block moved" }

# ROUTING
# The new and reconnected nets lose their old wires and are routed again;
# every other wire stays.
foreach inst $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {[llength $eco_low_units]} {
  source [file join [file dirname [info script]] eco_region.tcl]
  set low_nets [region_nets [dict values $touched] 0]
  set_net_routing -layers Metal2-Metal4 $low_nets
  puts "eco_glint: [llength $low_nets] of them in the late-change region, kept below Metal5"
}
global_route -end_incremental -congestion_report_file $reports/eco_glint_congestion.rpt
puts "eco_glint: [dict size $touched] nets routed again"

detailed_route -output_drc $reports/eco_glint_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
puts "eco_glint: $markers markers after detailed routing"

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }
if {[catch {check_antennas -report_file $reports/eco_glint_antenna.rpt} message]} { puts $message }

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

write_verilog [file rootname $::env(STAGE_OUT)].v
write_stage eco_glint
