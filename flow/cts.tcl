source [file join [file dirname [info script]] open_design.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger.
# clk_core enters at the north-east corner and hclk on the south edge; the
# tree builder buffers both long entries from the pins.
create_ndr -name clock_trunk -width [list $clock_layers_ndr *2] -spacing [list $clock_layers_ndr *2]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew -apply_ndr none

# The trunk is every clock net that drives only clock buffers and gates; it
# gets double width and double spacing. Nets at registers and SRAMs keep the
# default rule.
set trunk 0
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
    incr trunk
  }
}
puts "cts: $trunk trunk nets on the double-width, double-spacing rule"

# TIMING AFTER THE TREE
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder reaches the SRAM clock pins in fewer levels than the
# registers, up to 0.3 ns early, which eats the skew budget. Buffers in front
# of each early pin bring it to within the target of the register mean.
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
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilisation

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
