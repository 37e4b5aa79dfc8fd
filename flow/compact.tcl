# FLOOR PLAN
# The die is 2,415.36 x 1,610.28 um (3,889,406 um2, the limit is 3,891,100),
# so the core is 2,390.40 x 1,587.60 um: 4,980 tracks of 0.48 um by 420 rows.
# The synthesised cells with scan flops and the ten macros fill 60.2% of it.
set core_utilisation 0.60
set core_width_frozen 2390.40
set core_height_frozen 1587.60

# Three SRAMs side by side take 2,353 um of the 2,390 um core, which leaves
# no channel for the nets that cross a row; so the macros stand in two columns
# of five, flush with the west and east channels, and the logic takes the
# middle column between them (661 um of rows between the halos) and the
# streets between the rows. Rows from south to north: R5 on the south edge
# faces north across street C; R4 faces north and R3 south across street B;
# R2 stands back to back with R3 and faces north across street A, which R1 on
# the north edge faces from above. The ISP pins enter street A from the west.
set macro_layout columns
set macro_rows {
  R5 {u_feat0 u_feat1}    north edge
  R4 {u_int0 u_int1}      north street
  R3 {u_plane4 u_eye}     south street
  R2 {u_plane2 u_plane3}  north spine
  R1 {u_plane0 u_plane1}  south street
}
# Street heights in um, from south to north; street A takes the rest
# (230.9 um). Street C serves one pin edge in each column, A and B two.
set street_heights {C 150.0 B 230.0}
set west_channel 20.0              ;# the macros' halo, so the halo ends on the core edge
set east_channel 100.0              ;# the clock trunk's branch, the test pins and a line of spare cells
set street_min 100.0

# Pins: the ISP in street A on the west edge, the bus, result and interrupt
# on the south edge of the middle column, clk_core and rst_core_n at the
# northeast corner, the test pins on the south half of the east edge.
set pin_zone_margin 20.0           ;# um kept clear of the macros' halos at the zone's ends

# The placed utilisation that the floor-plan check expects of the compact block.
set utilisation_check {0.60 55.0 65.0}

# ECO ROOM
# The threshold site's clock leaf spans street C, and the placement pulled its
# spares 500 um east of its registers, so the sites' spares are held in lines
# beside their registers, as the sea's clusters are.
set eco_spares_held 1
set eco_spares_row_width 120.0      ;# um of spare cells in one row, four or five flops

# SPARE-CELL SEA
# The read registers under the pin edges lie inside the macros' halos; in the
# narrow streets the nearest cluster can miss them, so they count for the
# reach too.
set sea_halo_registers 1
# Registers move a few um after the clusters are placed: 104 um at a reach of
# 100 um and 100.0 um at 95, so the clusters aim at 92.
set sea_reach_placed 92.0
# The changes' cells abut: in this outline the closure change routes without
# a marker that way, and a free site beside each would widen their boxes in
# the narrow streets.
set eco_cell_padding 0

# LATE CHANGES
# The port buffers lie 150 to 300 um from the sites' boxes, so the hrdata
# paths are timed 2 ns tighter in the layout (constraints/dms_eye_compact_layout.sdc).
# Clusters added for gaps, and those near the bus outputs, carry no extra
# flops: with a flop on each, and three on free-running leaves near each
# output, the workload power rose from 5.36 to 5.70 mW.
set sea_gap_flops 0

# PLACEMENT
# Setup repair against the tighter hrdata budget left one buffer driving 13
# loads, over the fanout limit of 8, so design repair runs again after it.
set repair_design_again 1
