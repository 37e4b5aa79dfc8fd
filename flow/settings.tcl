# KIT
# The flow reads the views that sign-off reads: the platform's copies of the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform/lef/$sram_master.lef
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram_master}_fast_1p32V_m55C.lib]]
set rc_script $platform/setRC.tcl
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set thread_count 8

# FLOORPLAN
set core_utilisation 0.45
set utilisation_check {0.45 35.0 50.0}  ;# floorplan setting, and the range the placed core may reach
set core_aspect 1.5                ;# width over height
# The outline was fixed at RTL freeze from the synthesised cells with scan
# flops (782,941 um2) and the ten macros (1,501,024 um2) at 45%: 5,075,478 um2.
set core_width_frozen 2759.04
set die_margin_x 12.48
set die_margin_y 11.34
set west_channel 80.0
set spine_channel 80.0
set spine_gap 20.0                 ;# between the backs of R3 and R2
set macro_halo 20.0
set pin_side_halo 12.0             ;# keeps the read registers close to A_DOUT
set street_min 400.0
set east_free_min 100.0
set flop_scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Macro rows from south to north: wrapper instances west to east ("-" is an
# empty slot), the side their pins face, and the gap between neighbours.
set macro_rows {
  R4 {u_feat0 u_feat1}           north spine
  R3 {u_int0 u_int1 -}           south spine
  R2 {u_plane3 u_plane4 u_eye}   north spine
  R1 {u_plane0 u_plane1 u_plane2} south halo
}
set macro_instance u_macro

# Port groups and the stretch of edge they take.
set port_groups {
  isp        west  north_street {s_axis_plane_* s_axis_frame_*}
  bus        south pin_zone     {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq res_*}
  core_clock east  north_corner {clk_core rst_core_n}
  test       east  south_half   {scan_en test_mode scan_in* scan_out*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# POWER GRID
# The SRAM array supply joins VDD.
set power_pins {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pins {^VSS$ ^VSS!$}
set rail_width 0.44
set strap_m5_width 0.8
set strap_m5_rows 7                ;# rows between a VDD and a VSS strap
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6
set strap_tm1_offset 13.6
set sram_m5_width 1.6
set sram_m5_spacing 2.0
set sram_m5_pitch 20.0
set sram_m5_offset 4.0

# SCAN
set scan_chains_core 7
set scan_chains_bus 1
set scan_band_height 60.0          ;# serpentine band for ordering by location

# PLACEMENT
set place_density 0.60
set read_register_rows 2
set read_register_order pins       ;# pins: in pin order, row by row; alternate: alternate pins to each row
set read_nets_unbuffered 0         ;# 1: repair leaves the A_DOUT nets alone
set port_buffer sg13g2_buf_4
set slew_margin 10
set cap_margin 10
set setup_margin 0.0
# Once the tree is built, repair keeps 0.95 ns of setup slack where it can,
# so that the SRAM reads, which no repair shortens, stay the worst paths; the
# gate enables that the core reset feeds through its long buffer chain read
# +0.906 ns without it.
set setup_margin_clocked 0.95
set max_utilisation 70

# ECO ROOM
# Sites of the late changes: the clock gate that clocks the site's registers,
# or the registers by name. Each site gets spare scan flops on its own clock
# leaves and in its chain, a few spare gates with tied inputs, and a box of
# whitespace beside it.
set eco_sites {
  regfile   gate      u_ahb_regs.u_cg_regfile.u_cell
  pending   gate      u_core_ctrl.u_cg_pending.u_cell
  active    gate      u_core_ctrl.u_cg_active.u_cell
  threshold registers u_cascade.u_sequencer.stage_threshold_q*
  window    registers u_pupil_gradient.win_q*
}
set eco_flops_min 32               ;# new flops per change on existing leaves
set eco_spare_flops 32             ;# per site, whatever room the leaves leave
# Both changes draw their register-file bits from the regfile site (32 flops
# in all), so it gets half as many again, and twice the spare gates, to keep
# 16 free after both.
set eco_site_spare_flops {regfile 48}
set eco_site_gate_sets {regfile 2}
set eco_free_flops_min 16          ;# spare flops left at each site after both changes
set eco_spare_flop sg13g2_sdfrbp_1
set eco_spare_gates {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1}
set eco_tie_cell sg13g2_tielo
set eco_whitespace_reach 150.0     ;# um from the site's centre
# The closure change is wiring alone and must leave Metal5 as it is, but it
# reroutes about 200 whole nets of the register file and the result logic on
# Metal2 to Metal4, among the glint change's cells. A net of that region with
# a run on Metal5 cannot be rerouted, and where the glint cells abut, the
# router cannot reach their pins. The first layout at 135 MHz had three such
# nets and two walled-in output pins; after the stream-ingest change the full
# size had seven markers among the glint cells, and with those cells spaced,
# six nets on Metal5, and the compact block four. So the nets of that region
# stay below Metal5 in the base and in both functional changes, and every
# cell that a change adds keeps a free site on either side.
set eco_low_units {u_ahb_regs u_result_port u_cdc_record}  ;# units whose region keeps its nets below Metal5
set eco_cell_padding 1             ;# sites kept free on either side of each cell that a change adds
# With a free site beside every added cell, the bias change's 110 gates at
# the threshold site did not fit around a 30 um box: legalisation put six of
# its carry chain 750 um away, and the revision missed setup by 4.3 ns. Boxes
# of 45 um hold each change's gates beside its site.
set eco_whitespace 45.0            ;# um, side of the reserved box

# SPARE-CELL SEA
# Clusters of spare cells on a lattice over the standard-cell area, for
# changes that may touch the metal layers only. Lattice rows are 0.866 of the
# pitch apart and offset by half a pitch, so a point of the area is at most
# pitch / sqrt(3) from a cluster. A lattice point inside a macro's halo moves
# to the halo's edge; one with no register within sea_keep gets no cluster,
# and a register left beyond sea_reach gets a cluster of its own.
set sea_pitch 170.0
set sea_keep 120.0
set sea_reach 100.0
set sea_row_width 30.0             ;# um of cluster cells in one row
# Cluster kinds in turn. Each has a NAND and a NOR for a small function and
# one of the cells that the glint and bias changes used most (AOI, OAI, MUX,
# XOR) or that only spares can give a metal-only repair (a buffer, a delay
# cell). Every kind has eight inputs, one tie cell's fanout.
set sea_kinds {
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_o21ai_1}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_2}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_inv_1 sg13g2_dlygate4sd3_1}
}
# Clusters near the register file and the result logic take a second, full
# set of gates and spare flops on free-running leaves of both clocks (two of
# hclk), since a change to a register, its read-back or an interrupt lands
# there.
set sea_rich_units {u_ahb_regs u_result_port u_cdc_record}
set sea_rich_radius 150.0
# READ-BACK PATH
# The glint and bias changes OR their read data in behind the register file's
# read multiplexer, and the closure change behind each port buffer with a
# spare multiplexer and buffer. With the region's nets below Metal5 the three
# changes took 2.9 ns of the hrdata path at 135 MHz, and 1.4 ns more than the
# base's on the full size, where the closure revision missed its budget by
# 0.05 ns. So each hrdata and irq port gets its own spare multiplexer and
# buffer at its pin, clusters near the bus outputs take the full set of gates,
# and a change's fanout buffers go beside the loads they take over.
set eco_fanout_at_loads 1
# Setup repair against the layout's tighter hrdata budget (constraints/
# PRODUCT_layout.sdc) can leave a buffer over the fanout limit, so design
# repair runs again after it.
set repair_design_again 1
set sea_rich_ports {hrdata* hreadyout hresp irq}
set sea_port_spares {hrdata* irq}
set sea_port_set {sg13g2_mux2_1 sg13g2_buf_2}
set sea_rich_set {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_o21ai_1 sg13g2_mux2_1
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1
}
set sea_clocks {clk_core hclk}

# CLOCK TREE
set clock_fanout_max 8             ;# the kit's fanout limit holds on clock nets
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.3
set clock_buffer_distance 900     ;# um between buffers of the trees below the trunk and of hclk
# No rule for the trunk: a double-width wire finds no straight track between
# the grid's via stacks at each TopMetal1 strap, and jogs down to Metal4 about
# every 38 um, with two vias a jog, which doubled its delay against the
# estimate. A default-width wire has the same resistance as those jogs.
set clock_layers_ndr {}
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_segment 700.0      ;# um of trunk wire between buffers at most
set clock_tap_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}  ;# trees below small gates; large gated trees take clock_buffers
set clock_free_tree_buffers {sg13g2_buf_4}  ;# trees below the taps, whose registers run in every cycle
set clock_tap_root_buffer sg13g2_buf_8
set clock_free_cluster_diameter 150
set clock_trunk_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# taps, eighths and gate feeds, smallest first
set clock_sram_tap_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# SRAM taps, one pin each
set clock_trunk_slew_target 0.08   ;# ns at every load of a sized trunk buffer, slow corner
set clock_pad_buffer sg13g2_buf_2
set clock_tap_sinks_min 8          ;# a region with fewer sinks joins its neighbour towards the middle
set clock_pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}  ;# for the last pad of a branch
set clock_pads_max 10
set clock_pad_delay 0.1            ;# ns, first guess of one pad's delay at the slow corner
set sram_clock_buffer sg13g2_buf_2
set sram_clock_buffers_max 4
# An SRAM read loses the 5% OCV of its unshared clock path, about 0.13 ns, so
# its clock pin may come up to nearly the clock report's 0.15 ns before the
# register mean; a buffer in front of it adds about 0.13 ns.
set sram_clock_early_target 0.13     ;# ns before the register mean
set clock_sram_early_limit 0.15      ;# clock report: SRAM clock pins at most this before the register mean
set clock_register_skew_limit {}     ;# clock report: skew over the registers alone, where set
set hold_margin 0.1
set hold_eco_margin 0.03            ;# ns of hold on the extracted routed block, below which the finish stage repairs
set hold_buffer_percent 10

# ROUTING
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 50
set antenna_margin 30
set route_end_iteration 64
set eco_low_reach 100.0            ;# um around their cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# FINISH
set rcx_rules $platform/rcx_patterns.rules

# HAND-OFF VIEWS
set view_libs [dict create \
  slow    [dict get $corner_libs slow] \
  typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast    [dict get $corner_libs fast]]

# PRODUCT
# A derivative's own settings (make PRODUCT=dms_eye_compact names
# flow/compact.tcl) follow these and set only what differs.
if {[info exists ::env(FLOW_SETTINGS_EXTRA)] && $::env(FLOW_SETTINGS_EXTRA) ne ""} {
  source $::env(FLOW_SETTINGS_EXTRA)
}
