Run r23: 135 MHz speed grade, first layouts
============================================

Ten runs of ``make signoff PRODUCT=dms_eye_135`` and of its stages built the 135 MHz grade of the full-size block in build/135, on 15 cores with the flow at 8 threads.
The RTL is that of a686ecf with the glint, bias and closure patches, as for releases 1.1 to 1.4; the outline, floor plan, pins, power grid, scan chains, ECO sites and spare-cell sea start as the full size's.
The period, 7.407 ns, comes from signoff/dms_eye_135.limits.toml (doc/plan.rst, Speed grade at 135 MHz).
What changed between the runs is the read path, the clock tree's SRAM branches, and the room for the late changes at the faster clock; each change is a setting of flow/speed_135.tcl or a line of constraints/dms_eye_135_layout.sdc, and each was made after the run before it showed its cause.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - result
   * - r23a
     - 1049510
     - first layout at 7.407 ns: placed +0.057 ns with ideal clocks, +0.296 ns after the tree (983 delay cells at the tree stage), +0.282 ns routed; the base passed every sign-off check but power (the workload ran at the 115 MHz period), the goals and the record; the closure revision left 2 router markers at two glint output pins walled in by their neighbours
   * - r23b
     - (padding beside added cells)
     - the markers went; the closure change rerouted three nets with runs on Metal5, and its frozen check failed on Metal5
   * - r23c
     - (every net of the late-change box below Metal5)
     - 4,742 nets held to Metal2 to Metal4: the closure's global route was congested in the box (GRT-0116) and was stopped
   * - r23d
     - 522e18e
     - 1,407 region nets below Metal5, the workload at 7.407 ns, ``--record``: base, glint and bias SIGNOFF PASS; closure failed setup on hclk, hrdata read-back -0.058 ns
   * - r23e
     - 250239a
     - the layout times hrdata 2.0 ns tighter: the bias revision failed setup by 4.34 ns, its carry chain legalised 750 um from the threshold site around a 30 um box with padded cells
   * - r23f
     - (45 um boxes, port nets in the region)
     - bias passed; closure read-back -0.254 ns: the three changes took 2.6 ns of hrdata on a base that kept 2.63 ns
   * - r23g
     - 4d729d9
     - a spare multiplexer and buffer at each hrdata and irq pin, rich clusters near the bus outputs, fanout buffers beside their loads: closure read-back +0.020 ns
   * - r23h
     - cf77c1a
     - hrdata 3.0 ns tighter, sea clusters aimed at 92 um: closure read-back +0.218 ns, but the base's worst path, a lane's stage-exit register, fell to +0.096 ns (repair stops short of it once the tighter hrdata target is out of reach), and eco-room failed at the threshold site, whose registers ended more than 150 um from their 45 um box
   * - r23i
     - 200abc4
     - the sites' spares held in lines beside their registers: base +0.237 ns, closure read-back +0.047 ns, eco-room and sea-reach passed; stopped by a machine restart during the glint revision's sign-off
   * - r23j
     - 200abc4
     - ``make signoff PRODUCT=dms_eye_135 SIGNOFF_FLAGS=--record``, complete in 3,295 s: SIGNOFF PASS for dms_eye_135 and its glint, bias and closure revisions, every own script passed, hand-off views built; it wrote the four 135 MHz rows of runs/signoff.csv

First placement at 7.407 ns (r23a)
----------------------------------

The first layout read the 115 MHz flow's settings at the new period, with scan, clock gates, OCV and the uncertainty in.
Before it, the 115 MHz layout timed at 7.407 ns gave fourteen endpoint groups with slack under 1.29 ns at 115 MHz (review row G3), sorted by class:

- SRAM read: the ten read groups, -0.20 to -0.32 ns. The read registers stood two rows deep in pin order, up to 160 um from their pin, behind a buffer and two inverters on A_DOUT (0.27 ns), and the SRAM clock pins were 0.13 ns early.
- SRAM write and enable: none; the worst SRAM input kept more than 5 ns.
- Logic: the integral builder's ``low_four`` (-0.174 ns) and ``high_four`` (-0.011 ns) from ``plane_sel``, and ``int1_wdata`` from ``carry`` (-0.075 ns). Repair had kept 0.95 ns at 115 MHz and nothing closer had been asked of it.
- Ports and crossings: ``res_valid``, which the synchronised core reset gates (-0.124 ns); no crossing.

The fix of each class at its cause:

- Read: the two rows under each pin edge take alternate pins, so each register stands under its own pin (``read_register_order alternate``); A_DOUT nets are left out of repair (``read_nets_unbuffered``); the tree stage builds the SRAM branches 0.40 ns early by design (``sram_clock_early_target``), with the clock report holding them to at most 0.50 ns early and the registers to 0.25 ns of skew.
- Logic, ports: synthesis at 7.407 ns, and repair after the tree to 0.25 ns of setup (``setup_margin_clocked``), without an RTL change.

Placed with ideal clocks, the worst slack was +0.057 ns (0.8% of the period), and the global route left only gcell edges over their adjusted capacity with free tracks beside them (GRT-9010), so detailed routing went ahead. After the tree the worst slack was +0.296 ns with 983 delay cells, and after routing +0.282 ns, with 0 router markers.

Late changes at 135 MHz (r23b to r23i)
--------------------------------------

The base closed from the first layout on; the late changes did not, and every later run answered one of them:

- The closure revision is wiring alone, with Metal5 frozen, but reroutes about 200 whole nets of the register file and the result logic on Metal2 to Metal4 (r23b: three nets with Metal5 runs). Holding the nets of the late-change box below Metal5 in the base keeps the change off Metal5; holding all 4,742 of them congested the box (r23c), so only those that reach a named register of ``ahb_regs``, ``result_port`` or ``cdc_record``, a spare cell or a port are held (about 1,400 to 1,500 nets, flow/eco_region.tcl).
- Two glint output pins walled in by abutting cells (r23a): every added cell keeps a free site on either side (``eco_cell_padding``), and the whitespace boxes are 45 um square (r23e: the padded carry chain did not fit a 30 um box).
- The read-back path (r23d to r23i): the glint and bias OR gates behind the register file's read multiplexer and the closure's spare multiplexer and buffer behind each port buffer took 2.6 ns of hrdata's 5.0 ns budget. The layout times hrdata 3.0 ns tighter (constraints/dms_eye_135_layout.sdc), each hrdata and irq port has its own spare multiplexer and buffer at its pin, and a change's fanout buffers go beside their loads.
- Eco-room (r23h): with 45 um boxes placement pulled the threshold site's spares along the clock leaf it shares, so the spares are held in lines beside their registers (``eco_spares_held``), as in the compact block.

Closure setup aim
-----------------

The aim of +0.05 ns for the closure revision was met in none of the runs; the best is +0.047 ns (r23i, r23j), on the hrdata[0] read-back path.
The three attempts at it were the tighter hrdata target (2.0 ns, then 3.0 ns), the spare multiplexer and buffer at each port pin with rich clusters near the bus outputs, and the spares held beside their registers, which moved the read-back gates nearer the port pins.
What limits it: the closure change is wiring alone, so it can neither size nor buffer; its path runs through ten spare gates placed before the change was known, and their wires stay on Metal2 to Metal4 in the late-change region.
A tighter hrdata target than 3.0 ns makes repair stop short of the lanes' stage-exit registers (r23h: base +0.096 ns, under the base's aim of +0.10 ns), so the figure trades against the base's.

Record run (r23j)
-----------------

The layout of r23j is that of r23i, run again whole after the restart; its figures equal r23i's where r23i got to them::

  SIGNOFF PASS dms_eye_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS dms_eye_135-glint: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS dms_eye_135-bias: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS dms_eye_135-closure: 30 passed; not applicable: rebuilt, levels, faults, record
  finish: hold 0.067 ns on the extracted layout at the sign-off's corners
  clock_tree_report: insertion delay 2.600 ns (limit 3.0), earliest 2.118 ns, register mean 2.548 ns
  clock_tree_report: skew 0.481 ns over every sink (limit 0.6)
  clock_tree_report: SRAM clock pins at most 0.429 ns early (limit 0.50)
  clock_tree_report: skew 0.111 ns over the registers alone (limit 0.25)
  eco_glint: 143 cells added, 35 spare flops reused, 0 cells moved, 174 filler cells removed around the boxes
  eco_bias: 145 cells added, 32 spare flops reused, 0 cells moved, 168 filler cells removed around the boxes
  eco_closure: 205 nets change their connections, 0 of them had wire on Metal5 ()
  eco_closure: routed at try 6, 5 spares left out for shut-in pins (sea_149_inv_1_12, sea_149_mux2_1_18, sea_146_mux2_1_18, sea_213_buf_2_1, sea_200_buf_2_1)
  sea_reach: 8158 registers, farthest 96.4 um from a cluster (u_cascade.g_lane\[1\].u_lane.stage_sum\[1\]\[4\]$_DFFE_PP0P_), 0 beyond 100 um
  eco_room: PASS regfile after the changes: 138 registers, 16 spare flops left (need 16), 20659 um2 free within 150 um (need 5707)
  channel_budget: PASS router, worst ratio 0.83 at channel 1741.6-1821.6 at y 1037.3 (165 of 199 tracks)
  bench_lanes: PASS 4, 7, 9 and 12 lanes, 40 of 40 runs passed, 171 s wall and 1165 s of runs, 7 at once
  handoff_names: PASS, 13 views of dms_eye_135 equal to the dms_eye views but for the name   (each revision)

Sign-off figures (report.json of each revision): setup +0.237 ns at the slow corner in base, glint and bias, +0.047 ns in closure; hold +0.213 ns slow, +0.067 ns fast; power 6.380, 6.386, 6.389 and 6.394 mW, 3.66 mW of the base's in the clock network; the closure's frozen check counts 0 cells added, removed, resized or moved, 0 changes on the base layers, Metal5 and TopMetal1, and 204 nets rerouted.

The worst path through each change, ``make late-paths PRODUCT=dms_eye_135`` (slow corner, sign-off constraints, each revision extracted as the finish stage extracts the base)::

  glint   change_core +2.4885 ns from u_core_ctrl.glint_threshold_q[1]$_DFF_PP1_/Q to u_pupil_gradient.sobel_glint$_DFF_PP0_/D
  glint   change_bus  +1.4005 ns from u_ahb_regs.dp_addr_q[2]$_DFFE_PN0P_/Q to hrdata[0]
  bias    change_core +1.8895 ns from u_feat1.rdata_q[8]$_DFF_P_/Q to u_cascade.u_sequencer.stage_threshold_q[14]$_DFFE_PP_/D
  bias    change_bus  +0.9022 ns from u_ahb_regs.dp_addr_q[0]$_DFFE_PN0P_/Q to hrdata[0]
  closure change_core +6.0108 ns from u_cdc_record.hold_q[31]$_DFF_P_/Q to u_result_port.slot1_q[22]$_DFFE_PP0P_/SCD
  closure change_bus  +0.0473 ns from u_ahb_regs.dp_addr_q[0]$_DFFE_PN0P_/Q to hrdata[0]

The closure's clk_core figure is a scan-data input that one of its rewired nets reaches; the change's own logic is on hclk.
The script was seen to fail on a cell pattern that matches nothing and on a nets file with a net that is not in the layout (``path_classes: FAIL no cells match no_such_cell_*``; ``path_classes: FAIL net no_such_net_x of nets_bad.txt was not found``).
