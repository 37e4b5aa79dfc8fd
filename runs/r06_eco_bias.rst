r06: eye-cascade bias as an ECO
===============================

``make eco-bias-signoff SIGNOFF_FLAGS=--record`` at commit 8cd9bdc patched a copy of the frozen RTL and testbench with eco/glint/ and then eco/bias/, changed the routed glint database (r05) with flow/eco_bias.tcl, and ran the whole sign-off of the bias revision; ``make eco-bias-checks`` followed.

What the script did
-------------------

.. code-block:: text

   eco_bias: 134 cells added, 24 spare flops reused, 0 cells moved, 168 filler cells removed around the boxes
   eco_bias: 238 nets routed again
   eco_bias: 0 markers after detailed routing

- The 24 new flops are the three copies of EYE_BIAS, on spare scan flops at the register-file, pending-set and active-set sites.
- The saturating add sits in front of stage_threshold_q, whose endpoints keep 3.015 ns of setup slack at the slow corner.
- Two earlier tries failed sign-off's fanout limit of 8 on the new saturation inverter (15 loads), pass_eye (13) and three register bits (9); buffers and split inverters fixed them before this run.

Verdict
-------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1453 s
   SIGNOFF PASS dms_eye-bias: 30 passed; not applicable: rebuilt, levels, faults, record
   scan_shift: PASS 8 chains, lengths 1121 1120 1120 1122 1122 1121 1121 452
   reset_xcheck: PASS (patched RTL and ECO netlist)

.. list-table::
   :header-rows: 1

   * - figure
     - glint (r05)
     - bias (r06)
   * - cells added, removed, moved against the previous revision
     - 143, 27, 0
     - 158, 24, 0
   * - nets routed again
     - 282
     - 296
   * - setup slack, slow
     - +0.904 ns
     - +0.905 ns
   * - hold slack, fast
     - +0.016 ns
     - +0.016 ns
   * - placed cells, utilization
     - 47,416, 47.2%
     - 47,550, 47.2%
   * - power, IR drop VDD / VSS
     - 32.0 mW, 0.063% / 0.069%
     - 32.0 mW, 0.063% / 0.069%

Weakness
--------

The pending copy of EYE_BIAS loads straight from the written copy, as the glint threshold does, so hresetn in the very cycle of a commit load can give it mixed bits. No test covers that cycle.
