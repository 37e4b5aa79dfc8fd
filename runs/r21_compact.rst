Run r21: compact derivative, first layouts
==========================================

Three runs of ``make signoff PRODUCT=dms_eye_compact`` built the compact block from synthesis to the four revisions in build/compact, on 15 cores with the flow at 8 threads.
The outline, the macro columns and the streets are those of doc/plan.rst (Compact derivative) from the first run on; what changed between the runs is the room for the late changes and the read-back path.
The second and third ran with ``--record`` and wrote the compact rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - wall time
     - result
   * - r21a
     - 48641d1
     - stopped at 1,813 s, in the bias revision's sign-off
     - base: every sign-off check passed but record (no row yet); glint the same; bias failed setup (-3.54 ns) and slew; eco-room and sea-reach failed
   * - r21b
     - b7aff80
     - 2,858 s
     - base, glint and bias SIGNOFF PASS; closure failed the frozen check on Metal5 only; every own script passed
   * - r21c
     - 4b07e3c
     - 2,967 s
     - SIGNOFF PASS for base, glint, bias and closure; every own script passed but channel-use, whose west-channel capacity was counted from the core's edge (below)

Floor plan and channels
-----------------------

The power grid stage first removed the rows beside the east macros.
It drops row pieces that no strap of full width reaches, and with an east channel of 40, 60 or 80 um the pieces between the macros' 12 um row cut and the core edge were among them, so the sea's clusters found no legal spot there (``spare-cell sea: no legal spot for cluster 54 near 2392 526``).
At 100 um the rows stay under a VDD and a VSS TopMetal1 strap, and the stage removes only the 8 um pieces of the west channel, which lie under the halos' blockages (``Removing 269 slivers of rows``).

The channel budget passes with room on every street: 204 nets against 463 tracks on street C, 279 against 710 on street B and 279 against 713 on street A.
The global router's guides use at most 0.96 of a cut's capacity, in the 20 um west channel beside R2, where it takes nets between streets A and B (46 of 48 tracks); the streets' cuts stay at 0.64 or below.
Detailed routing ended with 0 markers in every run, and the base's hold after extraction was +0.045 to +0.066 ns, so the finish stage's hold ECO never ran.

Late-change room (r21a)
-----------------------

The base of r21a passed the sign-off with setup +0.931 ns, hold +0.065 ns and 5.359 mW, but its late-change room did not hold:

- ``eco_room: FAIL threshold``: no whitespace box within 150 um of the threshold site. Its 32 spare flops had been placed at the site's centre and then pulled 500 um east along the clock leaf that the threshold register shares in street C, which also moved the site's centre in the check.
- ``sea_reach: 8158 registers, farthest 126.1 um from a cluster (u_int0.rdata_q[0])``: the read registers under the pin edges lie inside the halos, which the gap clusters left out.
- ``sea_reach: sea_17_flop_3 takes D from elsewhere``: repair had buffered the Q net of that chain's last flop towards scan_out, so D took a buffered copy of Q. The flop still holds its value, and the check now follows buffers.
- The bias revision failed setup by 3.54 ns: its threshold gates were legalized around a 30 um box in a full street and spread up to 700 um (``eco_bias_zeros_10`` to ``_15`` at 880 um, the site at 1,578 um), with 2.5 ns slews.

The fixes, settings of flow/compact.tcl, are listed in doc/plan.rst (Late-change room): the sites' spares held in lines beside their registers, 45 um boxes, fanout buffers beside their loads, the halo's read registers in the sea's reach, and clusters aimed at 92 um.
The own checks eco-room and sea-reach were extended at the same time (05b9dc2).

Read-back path (r21b)
---------------------

In r21b the bias revision passed, and the closure revision passed every check but frozen:

::

  FAIL  frozen       7 of 8 items passed, 217 s
          fail layer/Metal5: 1 changes: u_cdc_record.hold_q[45] (Via4_YX gone from 1055.04 126.42)

The closure change reads ``u_cdc_record.hold_q[45]``, whose only net had wire on Metal5 and no buffered copy below it, so routing the net anew changed Metal5.
Its setup slack was +0.160 ns at sign-off, on the hrdata read path through both changes' OR gates, the spare multiplexer and the spare buffer; a flow build with other settings gave a flow estimate of +0.105 ns on the same path, which would have missed at sign-off.
The path is longer than at full size because the register file's read logic, the sites' boxes and the hrdata port buffers lie 150 to 300 um apart in the middle column.
The workload power had risen to 5.701 mW, 0.34 mW above r21a, with 62 more spare flops, 18 more of them on free-running leaves.

For r21c the layout stages time hrdata 2.0 ns tighter than its budget (constraints/dms_eye_compact_layout.sdc), the pins are placed before each hrdata and irq port's spare multiplexer and buffer so that these sit at the pins, and the clusters for gaps and near the bus outputs carry no extra flops.
Flow estimates before the run: glint +0.836 ns, bias +0.836 ns, closure +0.565 ns, with none of the closure's nets on Metal5.

Result (r21c)
-------------

A first attempt at r21c stopped in the base's sign-off: the electrical check found ``load_slew6262/X`` driving 13 loads, over the fanout limit of 8, after setup repair against the tighter hrdata budget.
Design repair now runs again after setup repair in the compact placement stage (``repair_design_again``, 4b07e3c), and r21c ran from there.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup (ns)
     - hold, fast (ns)
     - power (mW)
     - frozen
   * - base
     - SIGNOFF PASS, 29 passed
     - +0.957
     - +0.071
     - 5.618
     - not applicable
   * - glint
     - SIGNOFF PASS, 30 passed
     - +0.957
     - +0.071
     - 5.620
     - 179 added, 35 removed (the reused spare flops, renamed), 0 moved, 322 nets rerouted
   * - bias
     - SIGNOFF PASS, 30 passed
     - +0.957
     - +0.072
     - 5.624
     - 178 added, 32 removed, 0 moved, 324 nets rerouted
   * - closure
     - SIGNOFF PASS, 30 passed
     - +0.230
     - +0.073
     - 5.631
     - 0 added, removed or moved, 206 nets rerouted, Metal5 and TopMetal1 kept

The closure revision's worst path is again the hrdata read path, now +0.230 ns against +0.093 ns at full size (run r20).
Every own script passed but one:

::

  channel_budget: FAIL router, 1 cuts over capacity, worst ratio 1.02 at channel 12.5-32.6 at y 1081.0 (49 of 48 tracks)

The global route itself had no overflow and detailed routing left 0 markers.
The check had counted the west channel's capacity from the core's edge, while the router also takes the tracks of the die's 12.48 um margin beside it; counted from the die's edge (345d611) the worst cut of this layout is street C, 324 of 463 tracks (0.70), and release 1.3's layout reads 0.73.

The workload power is 5.618 mW, above the aim of no more than the full size's 5.42 mW.
Dropping the extra flops of the gap and port clusters took it from 5.701 to 5.618 mW; r21a, without the late-change settings, gave 5.359 mW.
The clock network takes 3.27 mW against 3.13 mW at full size: the tree serves three streets, its taps' trees reach up and down the 1,588 um middle column, and the spare flops on free-running leaves (18 of clk_core and 25 of hclk) run in every cycle.
This was the only attempt aimed at power; the aim stays missed in release 1.4.

