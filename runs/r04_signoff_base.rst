r04: whole sign-off of the base revision
========================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the flow from a clean build folder at commit d33393e, ran the sign-off command and the own scripts, and took 28 minutes.
It is the first run with the frozen outline, the spare flops and gates at the ECO sites, chains ending on reset flops, and the feed points of the assumed chip grid.

Verdict
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1323 s
   PASS  lvs          10 of 10 items passed, 1263 s
   SIGNOFF PASS dms_eye: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: PASS, sign-off command and scan-shift reset-xcheck reset-xcheck-gates clock-report utilization

Violations by class: setup 0, hold 0, slew, capacitance and fanout 0, DRC 0, LVS 0, antenna 0, IR 0, other 0.
DRC ran the kit's main rules; the extra rules are left out, as a release of a block over 10,000 cells does.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.904 / +2.243 / +2.726 ns
   * - hold slack, func, slow / typical / fast
     - +0.229 / +0.108 / +0.016 ns
   * - setup and hold slack, shift, slow
     - +16.81 / +0.229 ns
   * - cells after synthesis (sign-off count), registers
     - 37,164, 8,139
   * - placed cells, cell area, utilization
     - 47,300, 893,623 um2, 47.1%
   * - die, core
     - 2,784.00 x 1,863.54 um, 2,759.04 x 1,840.86 um
   * - wire length, vias
     - 2.95 m, 372,147
   * - power on the workload run
     - 32.0 mW (clock 9.8 mW, leakage 0.015 mW)
   * - static IR drop
     - VDD 0.063% (0.75 mV), VSS 0.069% (0.83 mV)
   * - coverage
     - lines 99.2%, branches 96.8%
   * - mutants
     - 29 of 30 over all modules, 20 of 20 in control logic

The own scripts on the same database:

.. code-block:: text

   scan_shift: PASS 8 chains, lengths 1121 1120 1120 1122 1122 1121 1121 452
   reset_xcheck: PASS (RTL, synthesised netlist, routed netlist)
   clock_tree_report: insertion delay 2.844 ns (limit 3.0), earliest 2.559 ns, register mean 2.724 ns
   clock_tree_report: skew 0.285 ns over every sink (limit 0.6)
   clock_tree_report: SRAM clock pins at most 0.049 ns early (limit 0.15)
   eco_room: PASS at all five sites (50, 110, 94, 65 and 103 free flops against 32)
   utilization_pct 47.1

Not checked
-----------

- The kit's extra DRC rules.
- The SPEF of the three corners comes from one extraction, so the typical and fast views differ from the slow one only by the sign-off's own RC scaling.
- The IR drop rests on the assumed TopMetal2 pitch of 100 um per net, stated in the integration notes.
