r13: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a fresh clone of commit ea3f8b5 with an empty build folder.
It rebuilt the base revision from synthesis to GDS, ran the sign-off command's release bars on it, the own scripts and the bench at 4, 7, 9 and 12 lanes, made the glint and bias revisions by ECO on the routed databases and signed them off the same way, and built the hand-off views of all three.
The run took 7,010 s (117 minutes) on 15 cores, beside the extra DRC rules on the bias GDS (one to two cores for most of the time), and exited 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dms_eye: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dms_eye-glint: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dms_eye-bias: 30 passed; not applicable: lock, rebuilt, levels, faults
   finish: hold -0.020 ns on the extracted layout at the sign-off's corners
   finish: hold ECO added 377 cells, 597 nets routed again, 0 markers, hold 0.088 ns after
   scan_shift: PASS 8 chains, lengths 1124 1123 1124 1125 1124 1123 1123 452 (base, glint and bias)
   reset_xcheck: PASS (RTL, synthesized and routed netlist of the base; patched RTL and routed netlist of glint and bias)
   clock_tree_report: insertion delay 2.347 ns (limit 3.0), skew 0.482 ns (limit 0.6), SRAM clock pins at most 0.017 ns early (limit 0.15): PASS
   eco_room: PASS
   utilization_pct 47.9
   bench_lanes: PASS 4, 7, 9 and 12 lanes, 10 of 10 runs each, 373, 296, 315 and 308 s wall
   handoff_compare: PASS, 13 views compared over 3 revisions
   signoff: PASS, sign-off command and scan-shift reset-xcheck reset-xcheck-gates clock-report utilization bench-lanes,
            for the base, glint and bias revisions, and their hand-off views
   make signoff rc=0 wall 7010 s

Same layouts as r12
-------------------

The release rebuilt the same layouts as r12 and the runs that checked the bias fix: the routed DEF and netlist of each revision are equal to those runs', and the GDS are equal apart from the date fields of their library and structure records (compared record by record, 7,380,374 records for the base).
Its figures equal r12's (runs/r12_record.rst) for the base and glint revisions, and the bias figures those of the bias run after a99e148, within the record's 2%.

Extra DRC rules
---------------

The kit's extra DRC rules ran alone on each revision's GDS, side by side with r12 and r13 on one to two cores each (``make drc-extra``, ``drc-extra-glint``, ``drc-extra-bias``, each with its own output folder):

.. code-block:: text

   base:  drc 3 of 3 items passed, 862 KLayout rules, 0 markers, 6,725 s (GDS of r12)
   glint: drc 3 of 3 items passed, 862 KLayout rules, 0 markers, 6,799 s (GDS of r12)
   bias:  drc 3 of 3 items passed, 862 KLayout rules, 0 markers, 6,369 s (GDS of the bias run after a99e148)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - glint
     - bias
   * - power (mW)
     - 5.552
     - 5.555
     - 5.557
   * - setup / hold slack (ns, sign-off, slow / fast)
     - +0.656 / +0.091
     - +0.666 / +0.091
     - +0.671 / +0.091
   * - synthesized / placed cells
     - 36,823 / 49,845
     - 36,921 / 49,989
     - 37,120 / 50,136
   * - mean register clock arrival / skew (ns, sign-off)
     - 2.099 / 0.490
     - 2.099 / 0.489
     - 2.100 / 0.489
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - ECO cells added / spare flops reused / moved
     - -
     - 144 / 35 / 0
     - 147 / 32 / 0
