# SRAM READ PATH
# At 7.407 ns the macro's 6.74 ns from clock to A_DOUT (slow corner, late
# derate) leaves about 0.4 ns for the clock, the wire and the register's
# setup. Each read register therefore stands right under its own pin, the
# two rows taking alternate pins, and A_DOUT drives it without a buffer.
set read_register_order alternate
set read_nets_unbuffered 1

# USEFUL SKEW
# The SRAM taps reach the clock pins 0.40 ns ahead of the register mean, not
# 0.13: a read gains that much, and the SRAM inputs need that much less hold
# delay. The SRAM inputs' setup pays for it, and the offset takes 0.40 of the
# 0.6 ns skew over every sink, which leaves 0.2 for the registers.
set sram_clock_early_target 0.40
set clock_sram_early_limit 0.50
set clock_register_skew_limit 0.25

# REPAIR
# After the tree, repair keeps 0.25 ns of setup slack where it can.
set setup_margin_clocked 0.25

# LATE CHANGES
# The closure change is wiring alone and must leave Metal5 as it is, but it
# reroutes about 200 whole nets of the register file and the result logic on
# Metal2 to Metal4. On the first layout at this clock three of them had short
# runs on Metal5, and two output pins of the glint change's cells stood walled
# in by their abutting neighbours. So the nets of that region stay below
# Metal5 in the base and in both functional changes, and every cell that a
# change adds keeps a free site on either side.
set eco_low_units $sea_rich_units
set eco_cell_padding 1

# With a free site beside every added cell, the bias change's 110 gates at
# the threshold site did not fit around a 30 um box: legalisation put six of
# its carry chain 750 um away, and the revision missed setup by 4.3 ns. The
# boxes are 45 um square, as in the compact block.
set eco_whitespace 45.0

# READ-BACK PATH
# The glint and bias changes OR their read data in behind the register file's
# read multiplexer, and the closure change behind each port buffer with a
# spare multiplexer and buffer. With the region's nets below Metal5 the three
# changes took 2.9 ns of the hrdata path, and the closure revision missed its
# budget by 0.25 ns although the base kept 2.6 ns. So, as in the compact
# block, each hrdata and irq port gets its own spare multiplexer and buffer
# at its pin, clusters near the bus outputs take the full set of gates, and
# a change's fanout buffers go beside the loads they take over. The layout
# also times hrdata 3.0 ns tighter (constraints/dms_eye_135_layout.sdc),
# after which setup repair can leave a net over the fanout limit.
set eco_fanout_at_loads 1
set sea_rich_ports {hrdata* hreadyout hresp irq}
set sea_port_spares {hrdata* irq}
set sea_port_set {sg13g2_mux2_1 sg13g2_buf_2}
set repair_design_again 1

# SPARE-CELL SEA
# Registers move a few um after the clusters are placed: one ended 100.5 um
# from a cluster at a reach of 100 um, so the clusters aim at 92, as in the
# compact block.
set sea_reach_placed 92.0

# ECO ROOM
# With the larger boxes, the threshold site's registers ended more than
# 150 um from their box: placement pulls the site's spares along the clock
# leaf that the threshold register shares. The sites' spares are held in
# lines beside their registers, as in the compact block.
set eco_spares_held 1
set eco_spares_row_width 120.0
