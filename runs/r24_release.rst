Run r24: release 1.5
====================

Run r24 is the release run of commit aa141c3: ``make signoff PRODUCT=dms_eye_135 SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder, on 15 cores with the flow at 8 threads.
It built the 135 MHz grade from synthesis to GDS, ran the sign-off command's release bars on the base, glint, bias and closure revisions, ran every own script and the bench at 4, 7, 9 and 12 lanes, and built the hand-off views of all four under the product's name.
It took 3,172 s and exited 0.
Beside it, in the same clone, the full-size and compact blocks were rebuilt to the GDS of their four revisions each (``make finish eco-glint eco-bias eco-closure``, 265 s and 319 s) and their own scripts were run (500 s and 574 s from the start of each build); the whole script took 3,211 s.
The kit's extra DRC rules ran on the four 135 MHz GDS of the record run r23j, which equal r24's apart from the date fields, two at a time beside the release run.

Verdicts
--------

::

  SIGNOFF PASS dms_eye_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS dms_eye_135-glint: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS dms_eye_135-bias: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS dms_eye_135-closure: 30 passed; not applicable: lock, rebuilt, levels, faults
  PASS  record       20 of 20 items passed, 0 s    (each revision: the figures equal r23j's rows of runs/signoff.csv)
  signoff: PASS, sign-off command and scan-shift reset-xcheck reset-xcheck-gates clock-report utilization sea-reach channel-budget channel-use bench-lanes, for the base, glint, bias and closure revisions, and their hand-off views

The lock check is not applicable in a clone outside the project's own folder, as in r20 and r22; the record run r23j and the CI run below, in the project's folder and beside it, compared it (``PASS lock 3 of 3``, the three limits files).

Own scripts of the 135 MHz grade, from the run's log::

  finish: hold 0.067 ns on the extracted layout at the sign-off's corners   (no hold ECO)
  scan_shift: PASS 8 chains, lengths 1152 1152 1152 1152 1152 1152 1150 499   (each revision)
  clock_tree_report: routed: insertion delay 2.600 ns (limit 3.0), skew 0.481 ns over every sink (limit 0.6),
                     SRAM clock pins at most 0.429 ns early (limit 0.50), skew 0.111 ns over the registers alone (limit 0.25): PASS
  eco_room: PASS   (16, 16, 16, 32 and 29 spare flops left after both changes at regfile, pending, active, threshold and window)
  utilization_pct 48.0
  sea_reach: 8158 registers, farthest 96.4 um from a cluster, 0 beyond 100 um: PASS
  channel_budget: PASS budget, worst ratio 0.21 at street 202.7-730.4 at x 877.1 (343 of 1627 tracks)
  channel_budget: PASS router, worst ratio 0.83 at channel 1741.6-1821.6 at y 1037.3 (165 of 199 tracks)
  bench_lanes: PASS 4, 7, 9 and 12 lanes, 40 of 40 runs passed, 172 s wall and 1154 s of runs, 7 at once
  handoff_names: PASS, 13 views of dms_eye_135 equal to the dms_eye views but for the name   (each revision)
  handoff_compare: PASS, 13 views compared over 4 revisions

The 115 MHz products
--------------------

The eight GDS of the release commit equal those of releases 1.3 and 1.4 apart from the date fields (``scripts/gds_compare.py``), against a build of b0be129, the release 1.4 commit, whose full-size GDS run r22 had found equal to r20's::

  build/flow:                     gds_compare: PASS 7324547 records equal apart from the date fields   (full size, base)
  build/eco_glint/flow:           gds_compare: PASS 7362390 records equal apart from the date fields
  build/eco_bias/flow:            gds_compare: PASS 7392484 records equal apart from the date fields
  build/eco_closure/flow:         gds_compare: PASS 7411684 records equal apart from the date fields
  build/compact/flow:             gds_compare: PASS 6707776 records equal apart from the date fields   (compact, base)
  build/compact/eco_glint/flow:   gds_compare: PASS 6738524 records equal apart from the date fields
  build/compact/eco_bias/flow:    gds_compare: PASS 6773873 records equal apart from the date fields
  build/compact/eco_closure/flow: gds_compare: PASS 6788981 records equal apart from the date fields

So both keep their sign-off (r20, r22). Their own scripts passed on these layouts in the same clone: scan-shift, reset-xcheck, reset-xcheck-gates, clock-report, utilization, sea-reach, channel-budget, channel-use, the three changes' checks (eco-room among them) and the hand-off views with their comparison, under dms_eye and dms_eye_compact.
The full size was also signed off again in the same clone, for the comparison below: SIGNOFF PASS for dms_eye and its glint, bias and closure revisions, and every own script passed (``make signoff PRODUCT=dms_eye``, 2,834 s, without the release bars).

Extra DRC rules
---------------

``make drc-extra``, ``drc-extra-glint``, ``drc-extra-bias`` and ``drc-extra-closure`` with ``PRODUCT=dms_eye_135``, on the GDS of r23j::

  base     PASS  drc  3 of 3 items passed, 2309 s   ran 862 KLayout rules
  glint    PASS  drc  3 of 3 items passed, 2335 s   ran 862 KLayout rules
  bias     PASS  drc  3 of 3 items passed, 2411 s   ran 862 KLayout rules
  closure  PASS  drc  3 of 3 items passed, 2183 s   ran 862 KLayout rules

The four r24 GDS equal r23j's apart from the date fields::

  build/135/flow:             gds_compare: PASS 7234282 records equal apart from the date fields
  build/135/eco_glint/flow:   gds_compare: PASS 7272900 records equal apart from the date fields
  build/135/eco_bias/flow:    gds_compare: PASS 7304279 records equal apart from the date fields
  build/135/eco_closure/flow: gds_compare: PASS 7317597 records equal apart from the date fields

The SRAM read path
------------------

The budget at 7.407 ns comes from the macro's slow-corner Liberty (doc/plan.rst, SRAM read path): 6.78 ns from A_CLK to A_DOUT with the late derate, about 0.33 ns of setup and 0.26 ns of uncertainty, which leave 0.04 ns with ideal clocks; the planned 0.40 ns of useful skew, less the OCV of the two clock paths, makes the rest.
The worst read of the routed layout, stage by stage (``make path-classes PRODUCT=dms_eye_135``, slow corner, on r24's build)::

  u_int0.u_macro/A_CLK -> A_DOUT[50] -> u_int0.rdata_q[50] (sg13g2_sdfrbpq_2)
  launch clock at A_CLK       2.2799 ns   budget: 0.40 ns before the register mean
  A_CLK to A_DOUT             6.7726 ns   budget: 6.78 ns
  A_DOUT to the register      0.0006 ns   budget: none
  capture clock               2.3621 ns
  setup time                  0.3274 ns   budget: 0.33 ns
  uncertainty                 0.2600 ns
  reconvergence credit        0.1088 ns
  slack                      +0.2374 ns   aim: >= +0.10 ns

The read gains 0.082 ns between its two clock paths as timed, the launch with the late derate and the capture with the early one (2.362 - 2.280 ns), and 0.109 ns of reconvergence credit on their shared part: 0.19 ns in all. The derates on the unshared parts of the two paths take most of the rest of the planned 0.40 ns, and u_int0's pin arrives only 0.317 ns before the register mean, the second latest of the ten (below).

Useful skew, planned and routed
-------------------------------

The tree stage plans each SRAM clock pin 0.400 ns before the mean arrival of the registers (flow/speed_135.tcl ``sram_clock_early_target``). ``make clock-report``::

  pin                          tree stage   routed
  u_plane2.u_macro/A_CLK       -0.425       -0.429
  u_eye.u_macro/A_CLK          -0.424       -0.429
  u_feat1.u_macro/A_CLK        -0.413       -0.417
  u_int1.u_macro/A_CLK         -0.408       -0.411
  u_feat0.u_macro/A_CLK        -0.398       -0.403
  u_plane0.u_macro/A_CLK       -0.414       -0.403
  u_plane1.u_macro/A_CLK       -0.407       -0.401
  u_plane4.u_macro/A_CLK       -0.401       -0.393
  u_int0.u_macro/A_CLK         -0.305       -0.317
  u_plane3.u_macro/A_CLK       -0.320       -0.310

Eight pins land within 0.03 ns of the plan; u_int0 and u_plane3, at the south-west end of the trunk, come about 0.09 ns late, and u_int0 holds the worst read.
The offset takes 0.43 of the 0.6 ns over every sink (0.481 ns routed), the registers alone spread over 0.111 ns, and the insertion delay, 2.600 ns, is the latest register's.

Worst paths of each class
-------------------------

``make path-classes`` and ``make late-paths`` on r24's build, slow corner, sign-off constraints::

  sram_read   +0.2374 ns  u_int0.u_macro/A_DOUT[50] -> u_int0.rdata_q[50]
  sram_write  +4.8817 ns  u_eye.men_q -> u_eye.u_macro/A_MEN
  logic       +0.4624 ns  u_cascade.g_lane[3].u_lane.group -> u_cascade.g_lane[3].u_lane.pass0   (the stage-exit decision)
  ports       +0.4804 ns  u_reset_sync.stage2 -> res_valid
  crossings   +2.7116 ns  u_cdc_access.hold_q[39] -> u_core_ctrl.response_data_q[7]
  glint    change_core +2.4885 ns  u_core_ctrl.glint_threshold_q[1] -> u_pupil_gradient.sobel_glint   (gradient suppression)
  glint    change_bus  +1.4005 ns  u_ahb_regs.dp_addr_q[2] -> hrdata[0]
  bias     change_core +1.8895 ns  u_feat1.rdata_q[8] -> u_cascade.u_sequencer.stage_threshold_q[14]   (bias add ahead of the compare)
  bias     change_bus  +0.9022 ns  u_ahb_regs.dp_addr_q[0] -> hrdata[0]
  closure  change_core +6.0108 ns  u_cdc_record.hold_q[31] -> u_result_port.slot1_q[22]/SCD   (a scan-data input)
  closure  change_bus  +0.0473 ns  u_ahb_regs.dp_addr_q[0] -> hrdata[0]   (read-back, aim +0.05 ns)

In the closure revision the ports class is its read-back, +0.0473 ns, and the others equal the base's within 0.03 ns.

Comparison with 115 MHz
-----------------------

``python3 scripts/product_compare.py build build/135 --products dms_eye dms_eye_135`` in r24's clone, after ``make path-classes late-paths clock-report channel-use`` for both products.
The full-size side is the layout of r20, rebuilt in r24's clone (its GDS equal r20's apart from the date fields) and signed off there again by ``make signoff PRODUCT=dms_eye`` without the release bars (2,834 s): SIGNOFF PASS for dms_eye and its glint, bias and closure revisions, with every own script passed.
Each figure names the file that the build writes, or the make target that writes it, as its source; the script ended ``product_compare: 158 figures, 0 missing``.

What the faster clock cost, and why:

- Setup: 0.73 ns of the SRAM reads' slack (+0.968 to +0.237 ns) for 1.288 ns less period. The read got 0.56 ns back: 0.265 ns of buffering on A_DOUT is gone because each register stands under its pin, and the useful skew gives a launch 0.226 ns earlier and a capture 0.071 ns later. The macro's 6.77 ns from clock to A_DOUT did not change, and it now takes 91% of the period.
- Logic, ports and crossings lost 0.65, 0.70 and 1.06 ns, about the period's 1.29 ns less what repair at 0.25 ns of margin gave back; the worst register-to-register path moved from the integral builder to a lane's stage-exit decision.
- SRAM inputs: they lose the period's 1.29 ns and the 0.3 ns by which their clock now comes earlier (+6.49 to +4.88 ns), and need that much less hold delay, which saves 88 cells there (1,672 to 1,584), though more of them are hold buffers and fewer delay cells.
- Repair: placement resized 774 more cells and added 2,126 um2 more; the tree stage added 650 fewer cells and 10,882 um2 less, mostly hold cells at the SRAM inputs; after routing 463 cells were resized against 30.
- Clock tree: insertion 2.530 to 2.600 ns, and the skew over every sink 0.178 to 0.481 ns, of which the planned SRAM offset is 0.43 ns; the registers alone spread over 0.111 ns.
- Power: 5.419 to 6.380 mW (x1.177 for a clock x1.174), with the clock network's share nearly the same (57.8 to 57.4%).
- The late changes: the same scripts made changes of nearly the same size (glint 143 cells against 144, bias 145 against 146, closure 121 spares reconnected against 126), with 0 cells moved. The closure's read-back to hrdata keeps +0.047 ns against +0.094 ns, because the region's nets stay below Metal5 and the base had to keep 3.0 ns of the hrdata budget for it (runs/r23_speed_grade.rst).
- The spare-cell sea grew from 2.27% to 3.26% of the placed cells: the port spares and the clusters near the bus outputs, and clusters aimed at 92 um.
- Routing: the router's overflow went from 0 to 2 tracks on 2 gcell edges, with free tracks beside them; wire length fell 2.3%.

.. list-table::
   :header-rows: 1

   * - figure
     - dms_eye (r24, r20's layout)
     - dms_eye_135 (r24)
     - dms_eye_135 against dms_eye
     - source
   * - die area (um2)
     - 5,188,095
     - 5,188,095
     - 1.000
     - dms_eye: ``signoff/dms_eye/report.json figures.die_area_um2``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.die_area_um2``
   * - core area (um2)
     - 5,079,006
     - 5,079,006
     - 1.000
     - dms_eye: ``signoff/dms_eye/report.json figures.core_area_um2``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.core_area_um2``
   * - starting utilisation (%)
     - 44.9 %
     - 45.0 %
     - +0.10
     - ``flow/1_floorplan.log 'utilisation'``
   * - routed utilisation (%)
     - 48.0 %
     - 48.0 %
     - +0.02
     - dms_eye: ``signoff/dms_eye/report.json figures.utilisation_pct``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.utilisation_pct``
   * - routed wire length (um)
     - 3,104,370
     - 3,032,253
     - 0.977
     - dms_eye: ``signoff/dms_eye/report.json figures.wire_length_um (sign-off routing check)``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.wire_length_um (sign-off routing check)``
   * - global-route overflow, first route (tracks)
     - 0 tracks in all
     - 2 tracks over the adjusted capacity on 2 gcell edges
     - +2
     - dms_eye: ``flow/8_route.log GRT-0096 total, first route``, dms_eye_135: ``flow/8_route.log GRT-9010, first route``
   * - global-route overflow, after repair (tracks)
     - 0 tracks in all
     - 2 tracks over the adjusted capacity on 2 gcell edges
     - +2
     - dms_eye: ``flow/8_route.log GRT-0096 total, after repair``, dms_eye_135: ``flow/8_route.log GRT-9010, after repair``
   * - worst channel track use
     - 0.73 PASS, channel 1741.6-1821.6 at y 1037.3 (146 of 199 tracks)
     - 0.83 PASS, channel 1741.6-1821.6 at y 1037.3 (165 of 199 tracks)
     - +0.10
     - ``make channel-use (flow/reports/channel_use.rpt)``
   * - setup WNS clk_core, func slow_1p08V_125C (ns)
     - 0.9685
     - 0.2374
     - -0.7311
     - dms_eye: ``signoff/dms_eye/timing/func/slow_1p08V_125C/setup.rpt path group clk_core``, dms_eye_135: ``../signoff/dms_eye_135/timing/func/slow_1p08V_125C/setup.rpt path group clk_core``
   * - setup WNS hclk, func slow_1p08V_125C (ns)
     - 1.9404
     - 1.6542
     - -0.2862
     - dms_eye: ``signoff/dms_eye/timing/func/slow_1p08V_125C/setup.rpt path group hclk``, dms_eye_135: ``../signoff/dms_eye_135/timing/func/slow_1p08V_125C/setup.rpt path group hclk``
   * - setup endpoint 1, func slow_1p08V_125C (ns)
     - 0.9685 ``u_feat0.rdata_q[35]$_DFF_P_/D``
     - 0.2374 ``u_int0.rdata_q[50]$_DFF_P_/D``
     - -0.7311
     - dms_eye: ``signoff/dms_eye/timing/func/slow_1p08V_125C/sta.tsv``, dms_eye_135: ``../signoff/dms_eye_135/timing/func/slow_1p08V_125C/sta.tsv``
   * - setup endpoint 2, func slow_1p08V_125C (ns)
     - 0.9697 ``u_feat0.rdata_q[34]$_DFF_P_/D``
     - 0.2388 ``u_int0.rdata_q[49]$_DFF_P_/D``
     - -0.7309
     - dms_eye: ``signoff/dms_eye/timing/func/slow_1p08V_125C/sta.tsv``, dms_eye_135: ``../signoff/dms_eye_135/timing/func/slow_1p08V_125C/sta.tsv``
   * - setup endpoint 3, func slow_1p08V_125C (ns)
     - 0.9704 ``u_feat0.rdata_q[39]$_DFF_P_/D``
     - 0.2415 ``u_int0.rdata_q[20]$_DFF_P_/D``
     - -0.7289
     - dms_eye: ``signoff/dms_eye/timing/func/slow_1p08V_125C/sta.tsv``, dms_eye_135: ``../signoff/dms_eye_135/timing/func/slow_1p08V_125C/sta.tsv``
   * - worst setup path, SRAM read, slow (ns)
     - 0.9685 ``u_feat0.u_macro/A_DOUT[35]`` to ``u_feat0.rdata_q[35]$_DFF_P_/D``
     - 0.2374 ``u_int0.u_macro/A_DOUT[50]`` to ``u_int0.rdata_q[50]$_DFF_P_/D``
     - -0.7311
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst setup path, SRAM write, slow (ns)
     - 6.4855 ``u_feat1.men_q$_DFF_P_/Q`` to ``u_feat1.u_macro/A_MEN``
     - 4.8817 ``u_eye.men_q$_DFF_P_/Q`` to ``u_eye.u_macro/A_MEN``
     - -1.6038
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst setup path, register to register, slow (ns)
     - 1.1140 ``u_cascade.u_builder.plane_sel[0]$_DFFE_PP0P_/Q`` to ``u_cascade.u_builder.low_four[8]$_DFFE_PP_/D``
     - 0.4624 ``u_cascade.g_lane[3].u_lane.group$_DFFE_PP_/Q`` to ``u_cascade.g_lane[3].u_lane.pass0$_DFFE_PP_/D``
     - -0.6516
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst setup path, port at either end, slow (ns)
     - 1.1830 ``u_reset_sync.stage2$_DFF_P_/Q`` to ``res_valid``
     - 0.4804 ``u_reset_sync.stage2$_DFF_P_/Q`` to ``res_valid``
     - -0.7026
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst setup path, clk_core and hclk crossing, slow (ns)
     - 3.7739 ``u_cdc_access.hold_q[39]$_DFF_P_/Q`` to ``u_core_ctrl.response_data_q[5]$_DFFE_PP_/D`` (hclk to clk_core)
     - 2.7116 ``u_cdc_access.hold_q[39]$_DFF_P_/Q`` to ``u_core_ctrl.response_data_q[7]$_DFFE_PP_/D`` (hclk to clk_core)
     - -1.0623
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst SRAM read: launch clock at the SRAM clock pin (ns)
     - 2.5055
     - 2.2799
     - -0.2256
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst SRAM read: SRAM clock to A_DOUT (ns)
     - 6.7698
     - 6.7727
     - +0.0029
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst SRAM read: A_DOUT to the register (ns)
     - 0.2653
     - 0.0006
     - -0.2647
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst SRAM read: capture clock at the register (ns)
     - 2.2910
     - 2.3621
     - +0.0711
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst SRAM read: register setup time (ns)
     - 0.3245
     - 0.3274
     - +0.0029
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst SRAM read: setup uncertainty (ns)
     - 0.2600
     - 0.2600
     - +0.0000
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - worst SRAM read: reconvergence pessimism credit (ns)
     - 0.1075
     - 0.1088
     - +0.0013
     - ``make path-classes (flow/reports/path_classes.rpt)``
   * - SRAM clock pins, planned offset from the register mean (ns)
     - -0.130
     - -0.400
     - -0.2700
     - dms_eye: ``flow/settings.tcl sram_clock_early_target``, dms_eye_135: ``flow/speed_135.tcl sram_clock_early_target``
   * - u_eye.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.049
     - -0.429
     - -0.3800
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_feat0.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.017
     - -0.403
     - -0.3860
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_feat1.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.120
     - -0.417
     - -0.2970
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_int0.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.030
     - -0.317
     - -0.2870
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_int1.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.114
     - -0.411
     - -0.2970
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_plane0.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.042
     - -0.403
     - -0.3610
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_plane1.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.110
     - -0.401
     - -0.2910
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_plane2.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.055
     - -0.429
     - -0.3740
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_plane3.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.038
     - -0.310
     - -0.2720
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - u_plane4.u_macro/A_CLK offset from the register mean, routed (ns)
     - -0.108
     - -0.393
     - -0.2850
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - SRAM clock pins, earliest before the register mean, routed (ns)
     - 0.120
     - 0.429
     - +0.3090
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - placement repair: cells added
     - 3,891 (ports 214, design rules 3,259, setup +2,492 -2,075, hold 1)
     - 3,578 (ports 214, design rules 3,442, setup +2,144 -2,222, hold 0)
     - -313
     - ``flow/6_place_detail.log repair tables``
   * - placement repair: cells resized
     - 4,175
     - 4,949
     - +774
     - ``flow/6_place_detail.log repair tables``
   * - placement repair: movable cell area added (um2)
     - 44,070
     - 46,196
     - +2,126
     - ``flow/4_place_global.log GPL-1014 to flow/6_place_detail.log DPL-0007``
   * - tree stage: clock tree cells added
     - 2,398 (tree builder 2,045, trunk 45, pads 302, SRAM clock 6)
     - 2,373 (tree builder 2,024, trunk 45, pads 302, SRAM clock 2)
     - -25
     - ``flow/7_cts.log CTS-0018, 'cts:' lines``
   * - tree stage: repair cells added
     - 2,147 (setup +784 -378, hold 1,741)
     - 1,497 (setup +456 -571, hold 1,612)
     - -650
     - ``flow/7_cts.log repair tables``
   * - tree stage: cells resized
     - 805
     - 1,085
     - +280
     - ``flow/7_cts.log repair tables``
   * - tree stage: cell area added (um2)
     - 76,825
     - 65,943
     - -10,882
     - ``flow/6_place_detail.log to flow/7_cts.log 'Design area'``
   * - route stage: repair cells added
     - 84 (setup +0 -0, hold 84)
     - 136 (setup +0 -0, hold 136)
     - +52
     - ``flow/8_route.log repair tables``
   * - route stage: cells resized
     - 30
     - 463
     - +433
     - ``flow/8_route.log repair tables``
   * - route stage: movable cell area added (um2)
     - 621
     - 2,023
     - +1,402
     - ``flow/7_cts.log to flow/8_route.log DPL-0007``
   * - hold WNS, func fast (ns)
     - 0.0485
     - 0.0669
     - +0.0184
     - dms_eye: ``signoff/dms_eye/report.json figures.hold_slack_func_fast_1p32V_m40C_ns``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.hold_slack_func_fast_1p32V_m40C_ns``
   * - delay cells (sg13g2_dlygate)
     - 1,683
     - 1,271
     - -412
     - ``flow/9_finish.def, counted by scripts/hold_cells.py``
   * - hold buffers
     - 204
     - 550
     - +346
     - ``flow/9_finish.def, counted by scripts/hold_cells.py``
   * - hold and delay cells at SRAM inputs
     - 1,672
     - 1,584
     - -88
     - ``flow/9_finish.def, counted by scripts/hold_cells.py``
   * - clk_core insertion delay, slow (ns)
     - 2.530
     - 2.600
     - +0.0700
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - clk_core skew over every sink, slow (ns)
     - 0.178
     - 0.481
     - +0.3030
     - ``make clock-report (flow/reports/clock_tree.rpt)``
   * - power, workload at typical (mW)
     - 5.419
     - 6.380
     - +0.96
     - dms_eye: ``signoff/dms_eye/report.json figures.power_mw``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.power_mw``
   * - clock network power (mW)
     - 3.130
     - 3.663
     - +0.53
     - dms_eye: ``signoff/dms_eye/report.json figures.clock_power_mw``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.clock_power_mw``
   * - clock network share (%)
     - 57.8
     - 57.4
     - -0.35
     - dms_eye: ``signoff/dms_eye/report.json figures.clock_power_mw / power_mw``, dms_eye_135: ``../signoff/dms_eye_135/report.json figures.clock_power_mw / power_mw``
   * - clock tree cells' power (mW)
     - 3.063 (56.5 %)
     - 3.585 (56.2 %)
     - +0.52
     - dms_eye: ``signoff/dms_eye/power/instances.tsv, split by scripts/power_split.py``, dms_eye_135: ``../signoff/dms_eye_135/power/instances.tsv, split by scripts/power_split.py``
   * - IR drop VDD (% of supply)
     - 0.055 (0.662 mV)
     - 0.055 (0.665 mV)
     - +0.00
     - dms_eye: ``signoff/dms_eye/report.json checks.ir drop/VDD``, dms_eye_135: ``../signoff/dms_eye_135/report.json checks.ir drop/VDD``
   * - IR drop VSS (% of supply)
     - 0.061 (0.732 mV)
     - 0.066 (0.792 mV)
     - +0.01
     - dms_eye: ``signoff/dms_eye/report.json checks.ir drop/VSS``, dms_eye_135: ``../signoff/dms_eye_135/report.json checks.ir drop/VSS``
   * - spare-cell sea, share of placed cells (%)
     - 2.27 (1118 cells, 19998 um2, 154 clusters)
     - 3.26 (1604 cells, 27835 um2, 224 clusters)
     - +0.99
     - ``make sea-reach (flow/reports/sea_reach.log)``
   * - farthest register from the sea (um)
     - 99.2 ``u_core_ctrl.limit_face_q[6]$_DFF_PP1_``
     - 96.4 ``u_cascade.g_lane[1].u_lane.stage_sum[1][4]$_DFFE_PP0P_``
     - -2.80
     - ``make sea-reach (flow/reports/sea_reach.log)``
   * - glint: cells added (sign-off)
     - 179
     - 178
     - -1
     - dms_eye: ``signoff/dms_eye-glint/report.json figures.cells_added (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-glint/report.json figures.cells_added (frozen)``
   * - glint: cells moved (sign-off)
     - 0
     - 0
     - +0
     - dms_eye: ``signoff/dms_eye-glint/report.json figures.cells_moved (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-glint/report.json figures.cells_moved (frozen)``
   * - glint: nets rerouted (sign-off)
     - 326
     - 324
     - -2
     - dms_eye: ``signoff/dms_eye-glint/report.json figures.nets_rerouted (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-glint/report.json figures.nets_rerouted (frozen)``
   * - glint: frozen check
     - pass, 6 of 6 items pass
     - pass, 6 of 6 items pass
     - same
     - dms_eye: ``signoff/dms_eye-glint/report.json checks.frozen``, dms_eye_135: ``../signoff/dms_eye_135-glint/report.json checks.frozen``
   * - glint: cells added or reconnected (ECO log)
     - 144
     - 143
     - -1
     - ``eco_glint/flow/eco_glint.log 'eco_glint:'``
   * - glint: nets routed (ECO log)
     - 310
     - 313
     - +3
     - ``eco_glint/flow/eco_glint.log 'eco_glint:'``
   * - bias: cells added (sign-off)
     - 178
     - 177
     - -1
     - dms_eye: ``signoff/dms_eye-bias/report.json figures.cells_added (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-bias/report.json figures.cells_added (frozen)``
   * - bias: cells moved (sign-off)
     - 0
     - 0
     - +0
     - dms_eye: ``signoff/dms_eye-bias/report.json figures.cells_moved (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-bias/report.json figures.cells_moved (frozen)``
   * - bias: nets rerouted (sign-off)
     - 309
     - 292
     - -17
     - dms_eye: ``signoff/dms_eye-bias/report.json figures.nets_rerouted (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-bias/report.json figures.nets_rerouted (frozen)``
   * - bias: frozen check
     - pass, 6 of 6 items pass
     - pass, 6 of 6 items pass
     - same
     - dms_eye: ``signoff/dms_eye-bias/report.json checks.frozen``, dms_eye_135: ``../signoff/dms_eye_135-bias/report.json checks.frozen``
   * - bias: cells added or reconnected (ECO log)
     - 146
     - 145
     - -1
     - ``eco_bias/flow/eco_bias.log 'eco_bias:'``
   * - bias: nets routed (ECO log)
     - 274
     - 274
     - +0
     - ``eco_bias/flow/eco_bias.log 'eco_bias:'``
   * - closure: cells added (sign-off)
     - 0
     - 0
     - +0
     - dms_eye: ``signoff/dms_eye-closure/report.json figures.cells_added (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-closure/report.json figures.cells_added (frozen)``
   * - closure: cells moved (sign-off)
     - 0
     - 0
     - +0
     - dms_eye: ``signoff/dms_eye-closure/report.json figures.cells_moved (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-closure/report.json figures.cells_moved (frozen)``
   * - closure: nets rerouted (sign-off)
     - 203
     - 204
     - +1
     - dms_eye: ``signoff/dms_eye-closure/report.json figures.nets_rerouted (frozen)``, dms_eye_135: ``../signoff/dms_eye_135-closure/report.json figures.nets_rerouted (frozen)``
   * - closure: frozen check
     - pass, 8 of 8 items pass
     - pass, 8 of 8 items pass
     - same
     - dms_eye: ``signoff/dms_eye-closure/report.json checks.frozen``, dms_eye_135: ``../signoff/dms_eye_135-closure/report.json checks.frozen``
   * - closure: cells added or reconnected (ECO log)
     - 126
     - 121
     - -5
     - ``eco_closure/flow/eco_closure.log 'eco_closure:'``
   * - closure: nets routed (ECO log)
     - 204
     - 205
     - +1
     - ``eco_closure/flow/eco_closure.log 'eco_closure:'``

product_compare: 158 figures, 0 missing

Review findings of release 1.4
------------------------------

Each finding has a check, and each check was seen to fail on a bad input made from r24's build (copies of the 135 MHz build folder and its sign-off outputs with one file changed; the unchanged copy gives ``product_compare: 158 figures, 0 missing`` and exit 0).

V1, sources of the comparison (review row V1). Every figure of ``scripts/product_compare.py`` names the file that the build writes or the make target that writes it; a missing or unparsed file leaves the figure missing and the script exits 1::

  channel_use.rpt removed:        tried ``flow/reports/channel_use.rpt``                       product_compare: 158 figures, 1 missing   (exit 1)
  its last line garbled:          tried ``flow/reports/channel_use.rpt (unparsed 'channel_budget: PASS router, worst ratio at nowhere')``   (exit 1)

V2, the overflow figure (review row V2). The route stage runs the router verbose, and the overflow is the router's own figure from its log (GRT-9010, or the total of its final congestion report, GRT-0096), for the first global route and for the one after repair::

  GRT-9010 and GRT-0096 lines removed:   tried ``flow/8_route.log (no overflow figure of the router, first route)``, and after repair   (exit 1)
  an unknown overflow line added:        tried ``flow/8_route.log (unparsed router line, first route: '[WARNING GRT-0230] Congestion too high on layer Metal2, overflow 12')``   (exit 1)

On r24's build the figure is ``2 tracks over the adjusted capacity on 2 gcell edges`` (GRT-9010) after the first global route and after repair, beside free tracks, the router names its tightest area at (864.0, 288.0) to (892.8, 316.8) um, 97% of what detailed routing can fill, and detailed routing ended with 0 markers; the routing check of each sign-off passed.

V3, cell names (review row V3). A derivative's hand-off views carry its product's name, and ``scripts/handoff_names.py check`` holds each to the view that the layout stages wrote but for the name (doc/integration.rst, Products and cell names). The sign-off, equivalence and LVS judge the layout as built with the top dms_eye, because the sign-off command takes no other top name (it has no top option, and its validation refuses a changed ``files.top`` or ``decks.topcell``). The released GDS of the 115 MHz products did not change. Two tampered copies of the 135 MHz base views::

  module renamed back to dms_eye:   handoff_names: dms_eye_135.v  FAIL, line 1 still names dms_eye: module dms_eye (clk_core,     (exit 1)
  LEF outline changed:              handoff_names: dms_eye_135.lef  FAIL, line 12 differs: SIZE 2785 BY 1863.54 ;                  (exit 1)

CI
--

CI (``bash .ci/run``) from a fresh clone of aa141c3 beside the project's folder, with an empty build folder and an empty HOME, passed its 28 steps in 625 s, among them the lock of the three limits files (``PASS lock 3 of 3``) and the 135 MHz grade's lock, flow through placement, floor-plan and SRAM-input checks, equivalence and early sign-off (seven steps, 71 s).

Wall times
----------

.. list-table::
   :header-rows: 1

   * - run
     - wall time
   * - r24, make signoff PRODUCT=dms_eye_135 SIGNOFF_FLAGS=--release
     - 3,172 s (the sign-off command 601 to 680 s a revision)
   * - full size and compact rebuilt to GDS, beside it
     - 265 s and 319 s; with their own scripts 500 s and 574 s
   * - extra DRC rules, each 135 MHz revision
     - 2,309 s, 2,335 s, 2,411 s and 2,183 s (the sign-off command's drc check)
   * - record run r23j
     - 3,295 s
   * - CI
     - 625 s
