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
