Runs
====

Each row is one run of the flow on a committed state.
Slack figures are the slow corner with OCV and uncertainty, from the flow's own timing unless the stage says sign-off.
Hold before the clock tree is with ideal clocks and is closed by the delay cells of the clock-tree stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells (synthesis)
     - record
   * - r01
     - 1a246d7, 8 lanes
     - detailed placement
     - +0.76
     - 0
     - -0.71 (ideal)
     - not routed
     - not routed
     - 44,639
     - r01_trial_netlist.rst
   * - r02
     - 357cd1b
     - sign-off without DRC, power and the function group
     - +0.83
     - 0
     - +0.033
     - 0
     - router 0
     - 37,659
     - r02_first_signoff.rst
   * - r03
     - f020906
     - GDS
     - +0.96
     - 0
     - +0.075
     - 2 gcell edges over by one track at global route, 0 after
     - router 0
     - 37,174
     - r03_sram_mask.rst
   * - r04
     - d33393e
     - whole sign-off (make signoff), SIGNOFF PASS
     - +0.90 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast)
     - 0
     - router 0, DRC 0
     - 37,164 (sign-off count)
     - r04_signoff_base.rst
   * - r05
     - cdde1df
     - glint revision: ECO on the r04 database, whole sign-off, SIGNOFF PASS
     - +0.90 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast)
     - 0
     - router 0, DRC 0
     - 37,520 (patched RTL, sign-off count)
     - r05_eco_glint.rst
   * - r06
     - 8cd9bdc
     - bias revision: ECO on the r05 database, whole sign-off, SIGNOFF PASS
     - +0.90 (sign-off, slow)
     - 0
     - +0.016 (sign-off, fast)
     - 0
     - router 0, DRC 0
     - 37,473 (patched RTL, sign-off count)
     - r06_eco_bias.rst
   * - r07
     - 2213054
     - glint and bias revisions with the commit-load fix, ECO on the r04 database, sign-off of function, logic and timing (SIGNOFF PARTIAL, all passed)
     - +0.871 (bias)
     - 0
     - +0.016
     - router 0
     - not run
     - 177 / 176 ECO cells added
     - r07_commit_reset.rst
   * - r08
     - 6daa935
     - clk_core trunk (t11) on the r04 placement, to GDS, sign-off timing and power groups
     - +0.94 (sign-off, slow)
     - 0
     - +0.066 (fast)
     - 0
     - router 0
     - 37,174
     - r08_clock_trunk.rst
   * - r09
     - 863ae87
     - release run from a fresh clone, base revision only: SIGNOFF FAIL on one unlisted shift-mode crossing
     - +0.94 (sign-off, slow)
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 37,164
     - r09_release_attempt.rst
   * - r10
     - e5d119a
     - release 1.0: make signoff --release from a fresh clone, SIGNOFF PASS for base, glint and bias, own scripts passed
     - +0.943 base, +0.901 bias (sign-off, slow)
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 37,164
     - r10_release.rst
   * - r11
     - b5e7c34 to 6170ce9 (steps a to d)
     - power recovery: sized tree, clock gates in three groups, pads behind gates; each step to GDS and the sign-off's power group
     - +0.987 to +0.642 (flow); +0.655 (sign-off, step d)
     - 0
     - +0.061 (flow); -0.021 (sign-off, step d, fast)
     - 0
     - 0
     - 37,174 to 36,833
     - r11_power_recovery.rst
   * - r12
     - 5f906ad
     - make signoff --record from a fresh clone: SIGNOFF PASS for base, glint and bias; the routed bias netlist's reset check failed (fixed in a99e148)
     - +0.656 base, +0.669 bias (sign-off, slow)
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 36,823
     - r12_record.rst
   * - r13
     - ea3f8b5
     - release 1.1: make signoff --release from a fresh clone, SIGNOFF PASS for base, glint and bias, own scripts passed
     - +0.656 base, +0.671 bias (sign-off, slow)
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 36,823
     - r13_release.rst
   * - r14
     - 72085fe
     - sign-off function checks (bench, coverage, mutants) of the base and bias revisions, and the survivors of their mutant draws; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r14_mutant_survivors.rst
   * - r15
     - 9905e36, da286ba
     - base to GDS in six steps, tree-stage estimate against the routed layout; sign-off timing and power groups of base, glint and bias at the last step
     - +0.937 (sign-off, slow, all three)
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 36,833
     - r15_clock_balance.rst
   * - r16
     - 573eb5c
     - CI from a fresh clone: flow through detailed placement and its checks, lane bench side by side, 844 s against 1,814 s at 72085fe
     - +1.02 (flow)
     - 0
     - -0.70 (ideal)
     - not routed
     - not routed
     - 36,833
     - r16_ci_time.rst
   * - r17
     - 532d2e4
     - release 1.2: make signoff --release from a fresh clone, SIGNOFF PASS for base, glint and bias, own scripts passed; CI from a fresh clone in 936 s
     - +0.937 base, glint and bias (sign-off, slow)
     - 0
     - +0.045 (fast)
     - 0
     - 0
     - 36,823
     - r17_release.rst
   * - r18
     - cfe165a, 2dcf11e
     - sign-off function checks (design, bench, coverage, mutants) of the closure revision, 13 runs failing the design check and 12 passing, and its directed run seen to fail on the bias RTL and on changed copies of the closure logic; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r18_closure_bench.rst
   * - r19
     - bc0d1d8, b96d56c
     - spare-cell sea in the base, base, glint and bias rebuilt on it, closure revision as a metal-only change on the bias layout; record runs of the figure groups, no release run
     - +0.968 base, +0.968 glint, +0.938 bias; +0.097 closure (sign-off)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0
     - 36,823
     - r19_sea_closure.rst
   * - r20
     - f25fc40 (and e8d47c1 for a first release run)
     - release 1.3: make signoff --release from a fresh clone, SIGNOFF PASS for base, glint, bias and closure, own scripts passed; extra DRC rules clean on the four GDS
     - +0.968 base and glint, +0.938 bias on clk_core; +0.093 closure on hclk (sign-off)
     - 0
     - +0.049 (fast, sign-off)
     - 0
     - 0
     - 36,823
     - r20_release.rst
   * - r21
     - 48641d1, b7aff80, 4b07e3c
     - compact derivative (make PRODUCT=dms_eye_compact): three runs of make signoff, the last two with --record; SIGNOFF PASS for base, glint, bias and closure in the last
     - +0.957 base, glint and bias on clk_core; +0.230 closure on hclk (sign-off, r21c)
     - 0
     - +0.071 (fast, sign-off, r21c)
     - 0
     - 0
     - 36,823
     - r21_compact.rst
   * - r22
     - b0be129
     - release 1.4: make signoff PRODUCT=dms_eye_compact --release from a fresh clone, SIGNOFF PASS for the four compact revisions, own scripts passed; full-size GDS equal to r20's; extra DRC rules clean on the four compact GDS
     - +0.957 base, glint and bias on clk_core; +0.230 closure on hclk (sign-off)
     - 0
     - +0.071 (fast, sign-off)
     - 0
     - 0
     - 36,823
     - r22_release.rst
   * - r23
     - 1049510 to 200abc4
     - 135 MHz speed grade (make PRODUCT=dms_eye_135): ten runs, the last (r23j, 200abc4) with --record; SIGNOFF PASS for base, glint, bias and closure in r23j, own scripts passed
     - +0.237 base, glint and bias on clk_core; +0.047 closure on hclk (sign-off, r23j)
     - 0
     - +0.067 (fast, sign-off, r23j)
     - 0
     - 0
     - 36,920
     - r23_speed_grade.rst
   * - r24
     - aa141c3
     - release 1.5: make signoff PRODUCT=dms_eye_135 --release from a fresh clone, SIGNOFF PASS for the four 135 MHz revisions, own scripts passed; full-size and compact GDS equal to r20's and r22's, the full size signed off again in the same clone; extra DRC rules clean on the four 135 MHz GDS
     - +0.237 base, glint and bias on clk_core; +0.047 closure on hclk (sign-off)
     - 0
     - +0.067 (fast, sign-off)
     - 2 tracks on 2 gcell edges, with free tracks
     - 0
     - 36,920
     - r24_release.rst
   * - r25
     - 1437f8f to 8849b16
     - stream-ingest change: the three products laid out again; eleven runs, the record runs r25i (compact, 135 MHz, from a fresh clone of 1e4800f) and r25k (full size, from a fresh clone of 8849b16) with ``--record``: SIGNOFF PASS for the twelve revisions, own scripts passed
     - +0.885 full size, +0.919 compact, +0.295 135 MHz base on clk_core; closures +0.399, +0.564 and +0.135 on hclk (sign-off)
     - 0
     - +0.098, +0.076, +0.094 (fast, sign-off)
     - 0 in the final reports of the full size and the compact block; 1 track on 1 gcell edge at 135 MHz, with free tracks
     - 0
     - 36,801 (115 MHz), 37,280 (135 MHz)
     - r25_stream_ingest.rst
