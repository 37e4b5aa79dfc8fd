r12: whole sign-off of the release 1.1 content, renewing the record
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit 5f906ad with an empty build folder: the RTL frozen at a686ecf, the tree and finish stages of r11 step e.
It rebuilt the base revision from synthesis to GDS, made the glint and bias revisions by ECO on the routed databases, ran the whole sign-off on each with --record, every own script and the hand-off views, and renewed runs/signoff.csv for the three revisions.
The release run r13 then starts from the same content with the renewed record.
The run took 7,112 s (119 minutes) on 15 cores; from its base GDS on, runs of the kit's extra DRC rules ran beside it on the GDS (one to two cores each for most of their time).
It ended in FAIL on one own script: the routed bias netlist's reset check, fixed in a99e148 (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dms_eye: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dms_eye-glint: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS dms_eye-bias: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   scan_shift: PASS 8 chains, lengths 1124 1123 1124 1125 1124 1123 1123 452 (base, glint and bias)
   reset_xcheck: PASS on the RTL, the synthesized and the routed netlist of the base and glint, and the bias RTL
   reset_xcheck: FAIL on the routed bias netlist: 316 unknown outputs, scan_out[7] unknown after reset
   clock_tree_report: insertion delay 2.347 ns (limit 3.0), earliest 1.865 ns, register mean 2.136 ns
   clock_tree_report: skew 0.482 ns over every sink (limit 0.6)
   clock_tree_report: SRAM clock pins at most 0.017 ns early (limit 0.15)
   clock_tree_report: PASS
   eco_room: PASS (five sites, 32 spare flops each, no leaf full)
   utilization_pct 47.9
   bench_lanes: PASS 4, 7, 9 and 12 lanes, 10 of 10 runs each, 333, 327, 350 and 353 s wall
   handoff_compare: PASS, 13 views compared over 3 revisions
   signoff: FAIL (the bias reset check alone)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - glint
     - bias
   * - power (mW), sequential / clock
     - 5.552 (1.940 / 3.420)
     - 5.555
     - 5.558
   * - setup slack slow / typical / fast (ns)
     - +0.656 / +1.790 / +2.438
     - +0.666 / +1.796 / +2.442
     - +0.669
   * - hold slack slow / fast (ns)
     - +0.334 / +0.091
     - +0.334 / +0.091
     - +0.321 / +0.091
   * - shift mode setup slack, slow (ns)
     - +16.68
     - +16.68
     - +16.68
   * - mean register clock arrival / skew (ns, sign-off)
     - 2.099 / 0.490
     - 2.099 / 0.489
     - 2.100 / 0.489
   * - synthesized cells (sign-off count)
     - 36,823
     - 36,921
     - 37,120
   * - placed cells
     - 49,845
     - 49,989
     - 50,136
   * - utilization, routed (%)
     - 47.9
     - 48.0
     - 48.0
   * - ECO cells added / spare flops reused / moved
     - -
     - 144 / 35 / 0
     - 147 / 32 / 0
   * - static IR drop VDD / VSS (%)
     - 0.055 / 0.067
     - 0.055 / 0.067
     - 0.055 / 0.067
   * - coverage lines / branches (%)
     - 99.2 / 96.4
     - 99.2 / 96.5
     - 99.2 / 96.5
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

Finish stage
------------

.. code-block:: text

   finish: hold -0.020 ns on the extracted layout at the sign-off's corners
   finish: hold ECO added 377 cells, 597 nets routed again, 0 markers, hold 0.088 ns after

The sign-off then read +0.091 ns of hold at the fast corner.

Bias reset check
----------------

The stitch of the gated base ends the hclk chain (chain 7) on spare_regfile_flop_26, which drives scan_out[7] through an output buffer.
The bias change gave that spare to a reset-free held copy (eye_bias_hold_q) and tied its reset off, so scan_out[7] stayed unknown after reset, and the four-state reset check of the routed bias netlist failed on it; the bias sign-off itself passed.
At release 1.0 the chain ended on another flop.
In a99e148 the bias change gives chain-end spares first to registers that keep their reset (eye_bias_q), and both changes stop if a reset-free copy would drive scan_out.
Run again on this base (same DEF, same netlist, base GDS equal to r12's), the glint change gave the same DEF and netlist as r12's, and the bias change passed its scan shift, both reset checks and its equivalence with the patched RTL.

Survivors
---------

The base and glint draws keep the survivor of release 1.0: the builder's clock gate held open (rtl/cascade_engine.v, u_cascade.u_builder.busy stuck at 1), which the builder clock checker of the lane bench catches.
The bias draw adds a second one: u_cascade.u_sequencer.decision stuck at 1 as the load condition of candidate_y (rtl/cascade_sequencer.v, 'if (decision) begin'), so that candidate_y follows row_y in every cycle.
No bench run changes the row between a decision and its use, so the bench cannot tell; a directed run that does is not written, and the item is open.
