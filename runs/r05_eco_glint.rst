r05: glint masking as an ECO
============================

``make eco-glint-signoff SIGNOFF_FLAGS=--record`` at commit cdde1df patched a copy of the frozen RTL and testbench with eco/glint/, synthesized it for the equivalence check, changed the routed r04 database with flow/eco_glint.tcl, and ran the whole sign-off of the glint revision.
``make eco-glint-checks`` then ran the scan shift and the four-state reset check on it.

What the script did
-------------------

.. code-block:: text

   eco_glint: 116 cells added, 27 spare flops reused, 0 cells moved, 151 filler cells removed around the boxes
   eco_glint: 263 nets routed again
   eco_glint: 0 markers after detailed routing

- The 27 new flops (three copies of the 8-bit threshold and three flops in pupil_gradient) are spare scan flops that the base flow placed on the register-file, pending-set, active-set and window clock leaves. They are reused in place and renamed after the registers they become, so the clock tree and the scan chains are unchanged.
- Every other cell is held in place. Only the new gates are legalized, into the reserved boxes at the register-file and window sites.
- The gates are written out in the script from the patched RTL's register record, and the equivalence check against the patched RTL proves them.

Verdict
-------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1597 s
   PASS  lvs          10 of 10 items passed, 1541 s
   SIGNOFF PASS dms_eye-glint: 30 passed; not applicable: rebuilt, levels, faults, record
   scan_shift: PASS 8 chains, lengths 1121 1120 1120 1122 1122 1121 1121 452
   reset_xcheck: PASS (patched RTL and ECO netlist)

.. list-table::
   :header-rows: 1

   * - figure
     - base (r04)
     - glint (r05)
   * - cells added, removed, moved (frozen check)
     -
     - 143, 27, 0 (the 27 removed are the old spare names)
   * - nets routed again
     -
     - 282
   * - setup slack, slow
     - +0.904 ns
     - +0.904 ns
   * - hold slack, fast
     - +0.016 ns
     - +0.016 ns
   * - placed cells, utilization
     - 47,300, 47.1%
     - 47,416, 47.2%
   * - power, IR drop VDD / VSS
     - 32.0 mW, 0.063% / 0.069%
     - 32.0 mW, 0.063% / 0.069%

Weakness
--------

If hresetn is asserted in the very cycle in which the core loads a commit, the pending copy of GLINT_THRESHOLD can take a value that mixes old and new bits, because it loads straight from the written copy, which hresetn resets to 255.
The other members of the set go through a hold register without reset and are safe.
No test covers that cycle.
