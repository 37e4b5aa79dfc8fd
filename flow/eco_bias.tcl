set ::clock_tree_built 1
source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join [file dirname $::env(STAGE_OUT)] reports]
file mkdir $reports
set prefix eco_bias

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

# A spare flop of SITE becomes register SOURCE: it takes the register's
# name and D (connected later where DATA is empty), and keeps its clock leaf,
# reset and place in the scan chain. The spares that the glint change left go
# in order, but a spare that ends a scan chain goes first, so that a register
# that keeps its reset takes it: a reset-free copy at a chain's end would
# leave scan_out unknown after reset.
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
proc tie_reset {flop tie} {
  if {[drives_port [[$flop findITerm Q] getNet]]} { stage_fail "reset-free [$flop getName] would end a scan chain" }
  set iterm [$flop findITerm RESET_B]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $tie
  touch $tie
}

# Output net of a cell of the glint change.
proc glint_net {name} {
  set net [$::block findNet eco_glint_${name}_out]
  if {$net eq "NULL"} { stage_fail "no glint net $name" }
  return $net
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
# EYE_BIAS resets to 0, so its flops hold the register as it is. Address
# bits 0 and 1 already drive eight loads, so the glint decode and this one
# share a buffered copy of each.
set address_copy {}
foreach {bit cell pin} {0 word_glint_zero D 1 word_glint C} {
  set copy [gate buf_1 address_copy_$bit [list A [register u_ahb_regs.dp_addr_q\[$bit\] ]]]
  set iterm [[find_inst eco_glint_$cell] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $copy
  lappend address_copy $copy
}
set word_zero [gate nor3_1 word_bias_zero [list \
  A [register u_ahb_regs.dp_addr_q\[5\] ] B [register u_ahb_regs.dp_addr_q\[4\] ] C [register u_ahb_regs.dp_addr_q\[2\] ]]]
set word_bias [gate and4_1 word_bias [list A $word_zero \
  B [register u_ahb_regs.dp_addr_q\[3\] ] C [lindex $address_copy 1] D [lindex $address_copy 0]]]
set bias_write [gate and2_1 bias_write [list A [glint_net register_write] B $word_bias]]

set regfile_gate [find_inst u_ahb_regs.u_cg_regfile.u_cell]
insert_before $regfile_gate GATE or2_1 regfile_enable A [list B $bias_write]

set word_select [gate buf_1 word_bias_select [list A $word_bias]]
set written {}
set written_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set q [reuse_spare regfile u_ahb_regs.eye_bias_q\[$bit\] same]
  connect_d [lindex $reused end] [gate mux2_1 written_mux_$bit [list A0 $q A1 [port hwdata\[$bit\]] S $word_select]]
  lappend written $q
  lappend written_flops [lindex $reused end]
}

# HELD COPY FOR THE CROSSING
# As the glint threshold does, the core loads the bias from a copy without
# reset, taken when COMMIT is written. The glint change already opens the
# register file's clock gate for a COMMIT write.
set commit_select [gate buf_1 commit_select [list A [glint_net commit_word]]]
set hold_tie [gate tiehi hold_tie {}]
set held {}
for {set bit 0} {$bit < 8} {incr bit} {
  set source u_ahb_regs.eye_bias_hold_q\[$bit\]
  set polarity [polarity_of $source]
  set q [reuse_spare regfile $source $polarity]
  set flop [lindex $reused end]
  set data [encoded [lindex $written_flops $bit] same $polarity hold_data_$bit]
  connect_d $flop [gate mux2_1 hold_mux_$bit [list A0 $q A1 $data S $commit_select]]
  tie_reset $flop $hold_tie
  lappend held [list $flop $polarity]
}

# READ DATA
set bias_read [gate and3_1 bias_read [list A [register u_ahb_regs.dp_reg_q] B [glint_net core_access_low] C $word_bias]]
for {set bit 0} {$bit < 8} {incr bit} {
  set bterm [$block findBTerm hrdata\[$bit\]]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    stage_fail "hrdata\[$bit\] has no port buffer"
  }
  insert_before [$driver getInst] A a21o_1 read_or_$bit B1 [list A1 [lindex $written $bit] A2 $bias_read]
}

# WAIT BEHIND A COMMIT
# A write of EYE_BIAS (0x002C) waits in S_COMMIT_WAIT as GLINT_THRESHOLD
# does, so the bias decode joins the glint wait ahead of the state flops.
set address_low_zero [gate nor3_1 address_zero_c [list A [port haddr\[7\]] B [port haddr\[6\]] C [port haddr\[4\]]]]
set address_word_low [gate and2_1 address_word_low [list A [port haddr\[3\]] B [port haddr\[2\]]]]
set address_bias [gate and4_1 address_bias [list A [glint_net address_high_zero] B $address_low_zero \
  C [port haddr\[5\]] D $address_word_low]]
set bias_wait [gate and4_1 bias_wait [list A [glint_net take] B $address_bias C [glint_net size_word] \
  D [glint_net commit_wait]]]
set glint_wait [glint_net glint_wait]
set set_wait [gate or2_1 set_wait [list A $glint_wait B $bias_wait]]
foreach iterm [$glint_wait getITerms] {
  set inst [$iterm getInst]
  if {![string match eco_glint_state_next_* [$inst getName]]} continue
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $set_wait
}

# COMMITTED AND ACTIVE COPIES IN THE CORE
set active {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [lindex $held $bit] hold_flop hold_polarity
  set pending [reuse_spare pending u_core_ctrl.pending_bias_q\[$bit\] same [encoded $hold_flop $hold_polarity same hold_out_$bit]]
  lappend active [reuse_spare active u_core_ctrl.eye_bias_q\[$bit\] same $pending]
}

# BIASED STAGE THRESHOLD
# The stage threshold register loads sat(threshold + bias) in eye passes and
# the threshold alone in face passes. The low byte is a ripple adder whose
# carry out also comes from a prefix tree, so the high byte, which adds the
# carry minus the bias sign, waits for three levels rather than eight.
proc threshold_bit {bit} {
  return [register u_feat1.rdata_q\[$bit\] ]
}
set pass_eye [gate buf_1 stage_pass [list A [register u_core_ctrl.pass_eye]]]
set bias {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend bias [gate and2_1 stage_bias_$bit [list A [lindex $active $bit] B $pass_eye]]
}
set sign [lindex $bias 7]

set propagate {}
set generate {}
for {set bit 0} {$bit < 8} {incr bit} {
  set a [threshold_bit $bit]
  set b [lindex $bias $bit]
  lappend propagate [gate xor2_1 propagate_$bit [list A $a B $b]]
  lappend generate [gate and2_1 generate_$bit [list A $a B $b]]
}
set sum [list [lindex $propagate 0]]
set carry [lindex $generate 0]
for {set bit 1} {$bit < 8} {incr bit} {
  lappend sum [gate xor2_1 sum_$bit [list A [lindex $propagate $bit] B $carry]]
  if {$bit < 7} {
    set carry [gate a21o_1 carry_[expr {$bit + 1}] [list A1 [lindex $propagate $bit] A2 $carry B1 [lindex $generate $bit]]]
  }
}

# Carry out of the low byte: pairs, quads, then the byte.
set group_generate {}
set group_propagate {}
for {set pair 0} {$pair < 4} {incr pair} {
  set low [expr {2 * $pair}]
  set high [expr {$low + 1}]
  lappend group_generate [gate a21o_1 pair_generate_$pair [list A1 [lindex $propagate $high] \
    A2 [lindex $generate $low] B1 [lindex $generate $high]]]
  lappend group_propagate [gate and2_1 pair_propagate_$pair [list A [lindex $propagate $high] B [lindex $propagate $low]]]
}
set quad_low [gate a21o_1 quad_generate_0 [list A1 [lindex $group_propagate 1] A2 [lindex $group_generate 0] \
  B1 [lindex $group_generate 1]]]
set quad_high [gate a21o_1 quad_generate_1 [list A1 [lindex $group_propagate 3] A2 [lindex $group_generate 2] \
  B1 [lindex $group_generate 3]]]
set quad_propagate [gate and2_1 quad_propagate_1 [list A [lindex $group_propagate 3] B [lindex $group_propagate 2]]]
set carry_byte [gate a21o_1 carry_byte [list A1 $quad_propagate A2 $quad_low B1 $quad_high]]

# High byte: the threshold plus one (carry and no sign), minus one (sign and
# no carry) or unchanged. ones and zeros say that every lower bit of the
# high byte is 1 or 0.
set up [gate nor2b_1 step_up [list A $sign B_N $carry_byte]]
set down [gate nor2b_1 step_down [list A $carry_byte B_N $sign]]
set ones [gate buf_1 ones_9 [list A [threshold_bit 8]]]
set zeros [gate inv_1 zeros_9 [list A [threshold_bit 8]]]
lappend sum [gate xor2_1 sum_8 [list A [threshold_bit 8] B [gate xor2_1 step_any [list A $carry_byte B $sign]]]]
for {set bit 9} {$bit < 16} {incr bit} {
  set flip [gate a22oi_1 flip_$bit [list A1 $up A2 $ones B1 $down B2 $zeros]]
  lappend sum [gate xnor2_1 sum_$bit [list A [threshold_bit $bit] B $flip]]
  if {$bit < 15} {
    set ones [gate and2_1 ones_[expr {$bit + 1}] [list A $ones B [threshold_bit $bit]]]
    set zeros [gate nor2b_1 zeros_[expr {$bit + 1}] [list A [threshold_bit $bit] B_N $zeros]]
  }
}

# Saturation: 0x7FFF when 0x7Fxx steps up, 0x8000 when 0x80xx steps down.
set top [threshold_bit 15]
set top_low_byte [gate inv_1 top_low_0 [list A $top]]
set top_high_byte [gate buf_1 top_low_1 [list A $top_low_byte]]
set limit_up [gate nor3_1 limit_up [list A $sign B $top C [gate inv_1 ones_low [list A $ones]]]]
set limit_down [gate and3_1 limit_down [list A $sign B $top C $zeros]]
set saturate_low [gate mux2_1 saturate_low [list A0 $limit_down A1 $limit_up S $carry_byte]]
set saturate_high [gate mux2_1 saturate_high [list A0 $limit_down A1 $limit_up S $carry_byte]]
set biased {}
for {set bit 0} {$bit < 16} {incr bit} {
  set limit $top_high_byte
  if {$bit < 7} { set limit $top_low_byte }
  if {$bit == 15} { set limit $top }
  set select $saturate_high
  if {$bit < 8} { set select $saturate_low }
  lappend biased [gate mux2_1 biased_$bit [list A0 [lindex $sum $bit] A1 $limit S $select]]
}

# NET is SOURCE itself or a buffered copy of it.
proc carries {net source} {
  if {$net eq $source} { return 1 }
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
  return [expr {[[[$driver getInst] findITerm A] getNet] eq $source}]
}

# Input pin on SOURCE (or a buffered copy) in the fan-in of NET, within DEPTH gates, reached only
# through gates whose output has a single load.
proc find_load {net source depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} { return "" }
  set cell [$driver getInst]
  if {[string match *df* [[$cell getMaster] getName]]} { return "" }
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[carries [$iterm getNet] $source]} { return $iterm }
    lappend inputs [$iterm getNet]
  }
  foreach input $inputs {
    if {$input eq "NULL" || [llength [$input getITerms]] != 2} continue
    set found [find_load $input $source [expr {$depth - 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# The threshold flops keep their hold mux, and its load input takes the
# biased value in place of the read register.
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst [register_inst u_cascade.u_sequencer.stage_threshold_q\[$bit\] same]]
  set source [threshold_bit $bit]
  set found [find_load [[$flop findITerm D] getNet] $source 3]
  if {$found eq ""} { stage_fail "stage_threshold_q\[$bit\] does not load u_feat1.rdata_q\[$bit\]" }
  touch $source
  $found disconnect
  $found connect [lindex $biased $bit]
  touch [lindex $biased $bit]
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
puts "eco_bias: $fanout_buffers buffers added for the fanout limit"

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
  regfile   [list u_ahb_regs.eye_bias_q* {address_copy_* word_bias* bias_write regfile_enable written_mux_* commit_select
              hold_* bias_read read_or_* address_* bias_wait set_wait}] \
  threshold [list u_cascade.u_sequencer.stage_threshold_q* {stage_pass stage_bias_* propagate_* generate_* sum_* carry_* pair_*
              quad_* step_* zeros_* ones_* flip_* top_low_* limit_* saturate_* biased_*}]]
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
puts [format "eco_bias: %d cells added, %d spare flops reused, %d cells moved, %d filler cells removed around the boxes" \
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
  puts "eco_bias: [llength $low_nets] of them in the late-change region, kept below Metal5"
}
global_route -end_incremental -congestion_report_file $reports/eco_bias_congestion.rpt
puts "eco_bias: [dict size $touched] nets routed again"

detailed_route -output_drc $reports/eco_bias_drc.rpt -droute_end_iter $route_end_iteration -verbose 0
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
puts "eco_bias: $markers markers after detailed routing"

# FILL AND CHECKS
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} { stage_fail "placement is not legal: $message" }
if {[catch {check_antennas -report_file $reports/eco_bias_antenna.rpt} message]} { puts $message }

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

write_verilog [file rootname $::env(STAGE_OUT)].v
write_stage eco_bias
