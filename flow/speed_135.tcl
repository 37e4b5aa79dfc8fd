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

# READ-BACK PATH
# With the three late changes the closure revision missed its hrdata budget
# by 0.25 ns at this clock although the base kept 2.6 ns, so the layout times
# hrdata 3.0 ns tighter (constraints/dms_eye_135_layout.sdc), after which
# setup repair can leave a net over the fanout limit.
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
