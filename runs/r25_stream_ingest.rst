Run r25: the stream-ingest change, new layouts of the three products
=====================================================================

The stream-ingest change (commit 1437f8f) changes core_ctrl, plane_ingest, eye_resampler and the top: each stream's part of the ingest follows the analysed pair's own frame on that stream, from its start beat to its last beat or its error (doc/plan.rst, Stream errors).
The layouts of release 1.3 (full size), 1.4 (compact) and 1.5 (135 MHz) hold the old netlist, so each product was laid out again from synthesis, with its glint, bias and closure revisions made by the same ECO scripts on the new routed databases, and signed off again.
The runs used 15 cores with the flow at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - result
   * - r25a
     - 1437f8f, full size
     - base routed, +0.942 ns on clk_core in the flow's own timing; glint and bias routed with 0 markers; the closure change stopped at its seventh try with 7 routing markers, all within 5 um of (1827, 300) among the glint change's abutting cells at the register file, between dp_addr_q[4], dp_addr_q[5] and three glint nets; five of its 203 nets had runs on Metal5
   * - r25b
     - (a second router call after markers)
     - the second call of the router, which its message offered, left the same 7 markers; not kept
   * - r25c
     - (region below Metal5, free sites, 45 um boxes)
     - the closure change routed at try 3 with 0 nets on Metal5, but its read-back missed the hrdata budget by 0.054 ns in the flow's timing (hrdata[0]), with the base at +1.34 ns there
   * - r25d
     - (free sites and 45 um boxes alone)
     - the closure change routed at try 8, but six of its nets had runs on Metal5, which the closure revision's frozen check keeps; the compact block, laid out at 1437f8f with its own settings, routed its closure at try 11 with four such nets
   * - r25e
     - 2398736
     - the 135 MHz grade's rules for every product (region below Metal5, free sites and 45 um boxes but in the compact block, port spares at the hrdata and irq pins): the full size's glint change stopped on a register-file spare flop that ended the hclk chain and was to lose its reset
   * - r25f
     - 2398736
     - the glint change gives a chain-ending spare to a register that keeps its reset, as the bias change does: full size, glint 143 cells added, bias 145, closure routed at try 7 with 0 nets on Metal5 and the read-back at +0.184 ns in the flow's timing; compact closure routed at try 13 with 0 nets on Metal5, read-back +0.709 ns
   * - r25g
     - 1437f8f, 135 MHz
     - the base revision's sign-off alone, without ``--record``: every check passed but record (excepted endpoints 18,412 against 18,418 recorded); setup +0.295 ns, hold +0.094 ns, power 6.415 mW
   * - r25h
     - 1e4800f, fresh clone
     - ``make signoff SIGNOFF_FLAGS="--release --record"`` for the three products in turn: the sign-off command refused the pair of flags ("CI and releases compare figures with the record; write it in a run of your own"), and the chain was stopped
   * - r25i
     - 1e4800f, fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` for the three products in turn (3,302, 3,322 and 3,889 s): compact and 135 MHz SIGNOFF PASS for all four revisions and every own script; full size SIGNOFF PASS for base, glint and bias, but the closure revision failed setup by 0.052 ns at hrdata[1]
   * - r25j
     - 86fb1de
     - full size: the layout times hrdata 3.0 ns tighter: the base could not reach the target (-0.40 ns in the flow's timing) and repair stopped short on the SRAM reads (+0.79 ns); at 2.5 ns tighter it reached it (+0.19 ns), and the sign-off's slack check read +0.885 ns on the base and +0.399 ns on the closure revision
   * - r25k
     - 8849b16, fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` for the full size: SIGNOFF PASS for dms_eye and its glint, bias and closure revisions, every own script passed, hand-off views built (3,349 s)

The record runs r25i (compact, 135 MHz) and r25k (full size) wrote the twelve rows of runs/signoff.csv.
At this branch's last commit, the compact block's and the 135 MHz grade's base GDS were rebuilt and found equal to r25i's apart from the date fields (``scripts/gds_compare.py``).

The stream-ingest change
------------------------

The locked bench's stream_errors run holds the cases that failed: tlast with tuser on the plane's first beat (on the pair's first start and on the partner's start), the next plane frame's first beat with tlast one and two cycles after the pair's last beat, the next plane frame during the ingest (clean, and with a short line), and the next frame-stream frame while a slow plane stream still sends.
On the RTL before the change the run stopped on the first case: "tlast on the first beat of the plane: no record within 40000 cycles".
After it the run passes, and so does the whole bench (14 runs, 28 s), coverage (3 of 3) and mutants (2 of 2; 331 s).
The mutants check lists four survivors; two are new, both in core_ctrl: ``frame_ended_q`` loaded with 1 at the analysis start, and the partner-start decode of the opening stream stuck at 1.
The first changes the analysis only when the frame stream's earlier frame has an error before the partner's start, which no locked case sends; the second only when the opening stream's frame has ended before the partner's start, which frames longer than the pairing window rule out.
``make ingest-rules`` kills both (cases 10 and 11, seen failing on each mutated copy), and it failed on four other mutated copies: the stray-beat rule without the other frame's end, capture on the phase instead of the frame, no charge of an error on the opening start beat, and an ended flag that a later start does not clear.

``make bench-lanes`` passed at 4, 7, 9 and 12 lanes, 40 of 40 runs, with the clock and gate checkers (210 s wall).

Late-change rules in every product
----------------------------------

The closure change of r25a left its markers where it reroutes the register file's address bits among the glint cells: within 5 um of (1827, 300) stood thirteen glint cells in three abutting rows, the glint and bias boxes at the register-file site.
The 135 MHz grade had met the same two causes at its first layout, walled-in pins and nets with runs on Metal5 (run r23), and its rules cure them; r25c and r25d showed that each is needed on the full size, and r25d that the compact block needs the first too.
With the region below Metal5, the full size's read-back needed the port spares and a tighter hrdata target in the layout, as the other two products have.
The compact block routes its closure change with abutting cells (try 13, 12 spares left out for shut-in pins), so it keeps ``eco_cell_padding`` at 0.

Results of the record runs
--------------------------

Sign-off figures of each product's revisions (report.json of each sign-off):

.. list-table::
   :header-rows: 1

   * - revision
     - setup (ns)
     - hold, slow / fast (ns)
     - power (mW)
     - clock power (mW)
     - IR drop (%)
   * - dms_eye
     - +0.885
     - +0.297 / +0.098
     - 5.496
     - 3.21
     - 0.068
   * - dms_eye-glint
     - +0.885
     - +0.297 / +0.098
     - 5.499
     - 3.21
     - 0.068
   * - dms_eye-bias
     - +0.884
     - +0.297 / +0.098
     - 5.503
     - 3.21
     - 0.068
   * - dms_eye-closure
     - +0.399
     - +0.297 / +0.100
     - 5.509
     - 3.22
     - 0.068
   * - dms_eye_compact
     - +0.919
     - +0.252 / +0.076
     - 5.529
     - 3.19
     - 0.072
   * - dms_eye_compact-glint
     - +0.919
     - +0.252 / +0.076
     - 5.532
     - 3.19
     - 0.072
   * - dms_eye_compact-bias
     - +0.919
     - +0.252 / +0.076
     - 5.535
     - 3.20
     - 0.072
   * - dms_eye_compact-closure
     - +0.564
     - +0.252 / +0.076
     - 5.538
     - 3.20
     - 0.072
   * - dms_eye_135
     - +0.295
     - +0.246 / +0.094
     - 6.415
     - 3.69
     - 0.070
   * - dms_eye_135-glint
     - +0.220
     - +0.246 / +0.084
     - 6.421
     - 3.70
     - 0.070
   * - dms_eye_135-bias
     - +0.221
     - +0.246 / +0.084
     - 6.423
     - 3.70
     - 0.070
   * - dms_eye_135-closure
     - +0.135
     - +0.246 / +0.084
     - 6.432
     - 3.71
     - 0.070

Own checks of the base (make signoff's log):

.. list-table::
   :header-rows: 1

   * - figure
     - full size
     - compact
     - 135 MHz
   * - clk_core insertion, skew over every sink, skew over the registers (routed, own clock report)
     - 2.580 ns, 0.198 ns, 0.139 ns
     - 2.670 ns, 0.312 ns, 0.274 ns
     - 2.603 ns, 0.506 ns, 0.132 ns
   * - SRAM clock pins, most early (limit)
     - 0.120 ns (0.15)
     - 0.145 ns (0.15)
     - 0.440 ns (0.50)
   * - spare-cell sea
     - 182 clusters, 2.44% of the placed cells, farthest register 97.5 um
     - 217 clusters, 3.14% of the placed cells, farthest register 97.5 um
     - 221 clusters, 3.18%, 98.3 um
   * - glint, bias: cells added, spare flops reused, cells moved
     - 143 and 35, 145 and 32, 0
     - 142 and 35, 145 and 32, 0
     - 143 and 35, 146 and 32, 0
   * - closure: spares reconnected, nets changed, nets with Metal5 wire, try
     - 122 (6 flops), 205, 0, try 11
     - 124 (6 flops), 216, 0, try 13
     - 122 (6 flops), 206, 0, try 12
   * - global route: gcell edges over adjusted capacity (free tracks beside them)
     - 1 edge by 1 track, then 0
     - 1 edge by 1 track
     - 2 edges by 2 tracks, then 1 by 1 after repair; Metal5 total 1 in the final report

CI
--

``bash .ci/run`` from a fresh clone of c818468 beside the project, with an empty build folder and an empty HOME: 29 steps passed in 803 s, among them the lock check, the test command (269 s), the directed bench of the ingest rules and the bench at four lane counts (222 s).

Extra DRC
---------

The kit's extra rules (``make drc-extra`` and its revision targets; 862 KLayout rules) ran alone, one or two at a time beside the record runs:

- full size, base (r25k's GDS): passed, 2,411 s
- full size, closure (a build whose GDS equals r25k's apart from the date fields): passed, 2,931 s
- compact, base, glint and closure (r25i's GDS): passed, 1,841, 1,801 and 1,613 s
- 135 MHz, base and closure (r25i's GDS): passed, 2,263 and 2,428 s

A first run on the full size's base failed its GDS-against-database items (696,961 shapes missing): the base GDS of that build was the first layout's, because ``make eco-closure`` does not rebuild the base GDS, while its routed DEF was the final one. It was run again on r25k's GDS.
The extra rules were not run on the GDS of the full size's glint and bias, the compact block's bias and the 135 MHz grade's glint and bias revisions.
