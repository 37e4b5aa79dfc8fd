r11: power recovery for release 1.1
===================================

Release 1.0 (r10) took 34.79 mW at the sign-off's workload run, against the power goal of at most 24 mW that release 1.1 adds.
The base sign-off's power report of r10 put 22.08 mW in registers and 12.52 mW in the clock network; 4,563 registers (of 8,139 in the design and 160 spare flops) took their clock in every cycle, at about 4.9 uW each.
This record follows the power through each step that moved it, with the cells, the delay cells and the timing that each step cost.

Every power figure is the sign-off command's power group (``signoff run ... --only power``, each with its own --out) on that step's routed layout: final netlist, extracted parasitics, typical corner, the activity of the bench's ``+test=workload +pupil_lanes=4`` run.
Splits by unit come from ``scripts/power_split.py`` on the same output folders; a register counts as clocked when it takes more than 1 uW.
Setup and hold are the flow's figures at the finish stage unless marked as sign-off's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - content
     - power mW (sequential / clock)
     - registers clocked every cycle
     - cells placed (delay cells, clock gates)
     - setup / hold ns
   * - r10
     - release 1.0, e5d119a
     - 34.79 (22.08 / 12.52)
     - 4,563
     - 47,941 (1,778, 7)
     - +0.943 / +0.066 sign-off
   * - a
     - release 1.0 RTL with the tree of b5e7c34: taps, eighths and gate feeds sized to their loads, gate feeds in groups, buf_2 pads
     - 34.47 (22.08 / 12.20)
     - 4,563
     - 47,901 (1,805, 7)
     - +0.987 / +0.081
   * - b
     - a with the gates of the pupil units, the SRAM wrappers, the ingest and the resampler (pupil and mem branches)
     - 12.84 (6.86 / 5.78)
     - 1,283
     - 49,321 (2,262, 35)
     - +0.905 / +0.082
   * - c
     - b with the gates of core_ctrl, result_port, the crossings and ahb_regs: the RTL of a686ecf, the freeze of release 1.1
     - 6.02 (1.94 / 3.88)
     - 243
     - 50,159 (2,755, 43)
     - +0.871 / +0.079
   * - d
     - c with the pads of a gate's branch behind its output (6170ce9)
     - 5.55 (1.94 / 3.42)
     - 243
     - 49,477 (2,264, 43)
     - +0.642 / +0.061; sign-off +0.655 / -0.021
   * - e
     - d with the finish stage's extraction by OpenROAD and its hold ECO (dbd7770), the release 1.1 content
     - 5.55 (1.94 / 3.42), run r12
     - 243
     - 49,854 (2,325, 43)
     - sign-off +0.656 / +0.091

Step a moved 0.32 mW: the taps, eighths and gate feeds that drive one buffer or a few nearby went from sg13g2_buf_16 to sg13g2_buf_4 or sg13g2_buf_8 (22 of them in the tree-stage trial on the r10 placement), and the pads became sg13g2_buf_2.
Step b stopped 3,280 registers for most of the workload (gates open 0.05% of the cycles for the pupil gradient and the plane memories, 0.6% for the pupil fit, 4.8% for the integral memories).
Step c stopped 1,040 more; the control registers of core_ctrl load mostly while an analysis runs (5.5% of the cycles) or once a frame.
Step d took the pads in front of the gates (250 sg13g2_buf_2 at step c, toggling in every cycle) behind them, where they stop with the gate.
Of the 4.9 uW of a register whose clock runs, about 4.8 goes when its gate is closed; the clock network falls with it, since the trees below closed gates stop too.

Power by unit
-------------

mW, and registers clocked in every cycle, at each step.

.. list-table::
   :header-rows: 1

   * - unit
     - r10
     - a
     - b
     - c
     - d
   * - clock network (trunk, taps, trees, pads, gates at the top)
     - 12.51
     - 12.19
     - 5.73
     - 3.81
     - 3.35
   * - u_pupil_gradient
     - 3.56 / 721
     - 3.56 / 721
     - 0.03 / 4
     - 0.03 / 4
     - 0.03 / 4
   * - u_core_ctrl
     - 3.15 / 641
     - 3.15 / 641
     - 3.17 / 640
     - 0.37 / 64
     - 0.37 / 64
   * - u_pupil_fit
     - 3.05 / 610
     - 3.05 / 610
     - 0.10 / 9
     - 0.10 / 9
     - 0.10 / 9
   * - u_eye_resampler
     - 1.12 / 254
     - 1.12 / 254
     - 0.17 / 31
     - 0.17 / 31
     - 0.17 / 31
   * - ten SRAM wrappers
     - 6.99 / 1,518
     - 6.99 / 1,518
     - 0.35 / 30
     - 0.35 / 30
     - 0.35 / 30
   * - u_plane_ingest
     - 0.86 / 199
     - 0.86 / 199
     - 0.17 / 32
     - 0.17 / 32
     - 0.17 / 32
   * - u_ahb_regs
     - 0.68 / 158
     - 0.68 / 158
     - 0.68 / 158
     - 0.13 / 30
     - 0.13 / 30
   * - u_result_port
     - 0.65 / 132
     - 0.65 / 132
     - 0.65 / 132
     - 0.02 / 4
     - 0.02 / 4
   * - u_cdc_commit, u_cdc_record, u_cdc_access
     - 1.09 / 241
     - 1.09 / 241
     - 1.09 / 241
     - 0.16 / 33
     - 0.16 / 33
   * - u_iris_projection
     - 0.25 / 51
     - 0.25 / 51
     - 0.00 / 0
     - 0.00 / 0
     - 0.00 / 0
   * - u_cascade (gated since release 1.0)
     - 0.53 / 0
     - 0.53 / 0
     - 0.53 / 0
     - 0.53 / 0
     - 0.53 / 0
   * - top-level logic, repair buffers, delay cells, spares
     - 0.31
     - 0.31
     - 0.15
     - 0.15
     - 0.15

The hold delay cells take 0.004 mW at r10 (not the 1.6 mW once estimated for them), because the request registers they delay change only with a request.

The macros take 0.057 mW at r10 and 0.05 mW after the gates, as their Liberty gives them at the rate the workload run accesses them.
The gate checkers' counts of the 4-lane workload run give the access rates, as clock edges of each wrapper's request gate over 2.06 M cycles: PLANE0 to PLANE4 0.047% each, EYE 0.22%, INT0 and INT1 4.8%, FEAT0 0.85% and FEAT1 0.98%.

Cost
----

The gates add 36 sg13g2_slgcp_1 cells and 19 small state registers (busy and settle flags, read-pending flops).
Synthesis gives 36,823 cells (sign-off count, run r12) against 37,164 at r10: the enables that now drive gates no longer need a multiplexer in front of each register.
Placed cells rose by about 1,500 at step d: 36 gates, about 400 clock buffers for the gated trees, about 200 more pads, and about 500 more delay cells; step e adds the finish stage's 377 hold buffers and ends at 49,854 (47.9% utilization against 47.4%).
Of the delay cells, 1,864 sit on 873 SRAM input pins at step d (83 pins with one, 589 with two, 201 with three; doc/plan.rst, SRAM read and hold budgets); the rest close hold between branches of the tree that the gates split, mostly on scan paths from one gated tree to another.
The worst setup path is no longer an SRAM read but the result port's ready input into the slot count: the input's budget counts from the mean clock arrival, and the few registers left on the taps are clocked about 0.24 ns before that mean.

Hold at the finish stage
------------------------

The sign-off of step d read -0.021 ns of hold at the fast corner on two scan paths, from the builder's gated tree in the south street into the ingest's in the north (u_cascade.u_builder.plane_addr[3] to u_plane_ingest.plane_addr[8]/SCD).
The flow's own extraction read +0.042 ns there: it put the clock nets up to 0.1 ns apart from the sign-off's extraction, which is OpenROAD's.
With the routed block extracted by OpenROAD from its DEF, with the same rules and the sign-off's 1.12 and 0.88 capacitance scaling, the finish stage reads the sign-off's -0.020 ns.
It now repairs hold below 0.03 ns by a scripted ECO on the routed block: hold buffers only, placed with every other cell held, their nets routed again, fill and extraction anew.
On the step d layout that took 570 buffers and 984 nets routed again at a 0.05 ns margin, with 0 routing markers and +0.088 ns after. At the release margin of 0.03 ns (run r12) it took 377 buffers and 597 nets, +0.088 ns after, and the sign-off read +0.091 ns.

Gate checkers seen to fail
--------------------------

Each gate checker failed once on a copy of the RTL with one gate's enable tied high, run by ``scripts/bench_lanes.py`` at 4 lanes outside the repository:

- u_pupil_fit.u_cg_fit: 2,059,463 clock edges, 2,047,010 idle cycles, 2,047,010 edges while idle; 0 of 10 runs passed.
- u_eye_resampler.u_cg_resampler_word: 2,059,463 clock edges, 2,018,553 idle cycles, 2,018,553 edges while idle; 0 of 10 runs passed.
- u_core_ctrl.u_cg_ctrl_analysis: 2,059,463 clock edges, 1,946,050 idle cycles, 1,946,050 edges while idle; 0 of 10 runs passed.

The lane bench also fails a run where a new gate has no checker line or is never seen idle.

Equivalence
-----------

Each branch's synthesized netlist was proved equal to its RTL.
For the control registers, the release 1.0 netlist was also proved equal to the new one with registers paired by name and the clock gates read as enables (8,139 registers): a closed gate never stops a register that would have loaded another value.
Dropping one term (fit_start) from one enable made that proof fail on run_fit_cycles_q.
