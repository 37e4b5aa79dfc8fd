r13: release 1.1
================

``make signoff SIGNOFF_FLAGS=--release`` ran once from a fresh clone of commit ea3f8b5 with an empty build folder.
It rebuilt the base revision from synthesis to GDS, ran the sign-off command's release bars on it, the own scripts and the bench at 4, 7, 9 and 12 lanes, made the glint and bias revisions by ECO on the routed databases and signed them off the same way, and built the hand-off views of all three.
The run started at 22:42 on 15 cores, beside the extra DRC rules on the bias GDS.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dms_eye: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   finish: hold -0.020 ns on the extracted layout at the sign-off's corners
   finish: hold ECO added 377 cells, 597 nets routed again, 0 markers, hold 0.088 ns after
   bench_lanes: PASS 4, 7, 9 and 12 lanes, 10 of 10 runs each, 373, 296, 315 and 308 s wall
   (glint, bias and the hand-off views were still running when this was written)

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
   bias:  running on the GDS of the bias run after a99e148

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
     - running
     - running
   * - setup / hold slack (ns, sign-off)
     - +0.656 / +0.091
     - running
     - running
