Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
A second reading of the plan added six more cases (S1 to S6), and the eyes-closed interrupt of the closure revision six more (C1 to C6).
The compact derivative's outline was reviewed in the same way, and its cases are K1 to K9.
The 135 MHz speed grade's cases are G1 to G8, and the findings on the comparison, the overflow figure and the cell names of release 1.4 are V1 to V3.
The eight-macro derivative dms_eye_m8 has cases D1 to D3; that product is planned and has locked limits, but it is not built at this commit, so their covering runs have not been made.
Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Software clears enable as a start of frame arrives; the core starts on the old enable while the register file sees a stale idle and passes a table write, so the face pass runs on mixed tables.
     - serious
     - The core alone decides table access: served only while idle, the next analysis waits for it, a request that finds the engine busy ends with ERROR. The idle bit comes from the core.
     - bench run table_busy (write during an analysis, enable cleared at a start of frame, record equal to the model's for the old table)
   * - R2
     - Band turns and row tails stall the cascade, so feature cycles measured over a whole pass are 16.1 to 16.5 and could never meet 16.
     - serious
     - feature_cycles is the issue rate while two groups are in flight; turns and tails have their own counters and sit inside the analysis budget.
     - bench run workload: FIGURE feature_cycles, turn_cycles, tail_cycles, analysis_cycles
   * - R3
     - With a synchronizer on hresetn, the first AHB transfer after reset completes OKAY without effect.
     - serious
     - hresetn is used directly in the hclk domain and timed as recovery and removal against the AHB input budget; rst_core_n keeps its synchronizer and the core-facing ports stay closed until the core is ready.
     - bench runs reset_ahb and reset_core (access in the first cycle after each reset); recovery and removal in sign-off timing
   * - R4
     - An asynchronous core reset clears SRAM address flops inside the macro's address hold window, so a write lands on a mixed address.
     - serious
     - The SRAM address, data and mask flops have no reset, and A_MEN and A_WEN are cleared at a clock edge.
     - CI netlist check that no SRAM address, data or mask pin comes from a flop with asynchronous reset; bench run reset_core (reset during table writes, every other word read back)
   * - R5
     - New ECO flops find no room on the frozen clock tree, because the kit's fanout limit of 8 binds clock nets too and hclk had no gate.
     - serious
     - A register-write clock gate on hclk; leaves at every ECO site built with spare sinks or clocked spare scan flops.
     - flow check of sink counts on the ECO-site leaves after clock tree synthesis, and of the spare flops left at each site after both ECOs; each ECO's sign-off with the clock tree frozen
   * - R6
     - A 0.4 ns early SRAM clock plus 0.3 ns of gated register spread exceeds the 0.6 ns skew limit.
     - serious
     - Any early SRAM tap is at most 0.15 ns; hold at the SRAM inputs is closed with delay cells (1,650 and 37 hold buffers at release 1.2).
     - the project's insertion delay and skew script over every clk_core sink, at the tree stage and on the routed layout; sign-off hold at slow and fast
   * - R7
     - With 12 lanes, ceil(64 / L) whole passes take 2,304 cycles against 2,048.
     - minor
     - The remaining candidates share the last pass over all lanes.
     - bench run workload: FIGURE fit_cycles held to 24,576 / PUPIL_LANES
   * - R8
     - Two configuration writes straddle an analysis start, which loads a half-written set.
     - minor
     - A commit bit; the core loads only the last committed set at analysis start.
     - bench run commit_torn
   * - R9
     - The 64-bit record is read torn when a new one lands between the two reads.
     - minor
     - Reading the low word holds the high word for the next read.
     - bench run commit_torn
   * - S1
     - After a core reset released between the two streams' starts of frame, the streams lock onto opposite frames for ever, and an analysis can wait for an eye band two frames later.
     - serious
     - core_ctrl owns one frame counter; both streams are dropped until their starts pair within 4,096 cycles, after reset and after any error, and pairing is checked on every frame.
     - bench run stream_errors (starts 5,000 cycles apart do not pair; the next good pair is analyzed with the right parity)
   * - S2
     - After hresetn alone, a stale acknowledge from the core completes the next core-space access, and a reset of the held payload can write a wrong table word.
     - serious
     - The held payload has no reset; after hresetn the acknowledge synchronizer starts at one and no request is raised until the acknowledge is seen low.
     - bench run reset_ahb (hresetn while an acknowledge is high, then a checked core-space access)
   * - S3
     - A stream that stops mid-frame leaves an analysis waiting for ever, and software waiting for idle deadlocks with it.
     - serious
     - The budget counter runs from the first pixel through every phase; an ingest that misses its limit ends with an error record and the streams are dropped until the next pair.
     - bench run stream_errors (stream stopped after 60 lines gives a stream_timeout record)
   * - S4
     - An asynchronous core reset clears the request flops in front of the SRAM input registers at different times, so a clean write reaches a wrong word.
     - serious
     - rst_core_n is synchronized on both edges, so every clk_core flop enters reset at one edge and the SRAM input registers take a whole request or none; the ports still close at once.
     - bench run reset_core (reset in the middle of table writes, every other word read back); recovery timing of the synchronized reset in sign-off
   * - S5
     - Sixteen new flops per ECO are too few, because each new register needs written, committed and active copies (24 flops for 8 bits).
     - serious
     - Room for 32 flops per ECO on the leaves of all three register copies and of the pupil_gradient window, with scan and placement space.
     - flow check of spare sink capacity at the ECO sites after clock tree synthesis
   * - S6
     - With 7 or 9 lanes, splitting the last candidates over all lanes needs more gradients per cycle than EYE supplies.
     - minor
     - The remaining candidates merge with the last whole pass, shared by pair number, so the lanes need at most two neighbouring gradients a cycle.
     - the model's self-check (model/test_model.py) gives equal scores and ceil(24,576 / L) cycles for 4 to 12 lanes; make bench-lanes runs the whole bench on the RTL built with 4, 7, 9 and 12 lanes and compares every frame of every case with the model's records (at 72a6024 all 10 runs passed at each lane count, FIGURE fit_cycles 6,166, 3,537, 2,759 and 2,082)
   * - C1
     - Software clears IRQ_STATUS bit 3 in the hclk cycle in which a closed-eyes record arrives. If the clear wins, that record raises no interrupt and the host misses the alarm.
     - serious
     - A set in the same cycle as a clear wins, as for the other bits.
     - closure revision, bench run closure (bit 3 reads 1 after a clear in the arrival cycle of a record at LEVEL 4)
   * - C2
     - With the alarm off, a compare against LEVEL 0 alone passes every openness field that reads 0.
     - minor
     - LEVEL 0 turns the alarm off whatever the openness. A found eye has openness 1 to 15, so the compare and the valid bits already keep bit 3 clear, and the LEVEL 0 term cannot be seen at the ports on its own.
     - closure revision, every record check of every bench run (LEVEL stays 0, so bit 3 must stay clear, for the workload's and the cases' records with both eyes too)
   * - C3
     - An error record has every field but the flags and frame at zero, so its openness fields pass any LEVEL.
     - minor
     - Bit 3 needs left_valid and right_valid, which an error record never has.
     - closure revision, bench run closure (two error records at LEVEL 15)
   * - C4
     - A record with one eye not found carries openness 0 for that eye, so a compare of the openness fields alone raises the alarm whenever the driver turns aside.
     - serious
     - Bit 3 needs left_valid and right_valid both 1.
     - closure revision, bench run closure (one_eye at LEVEL 11 and left_hidden at LEVEL 8, the found eye at LEVEL in each)
   * - C5
     - Software writes CLOSURE in the cycle in which a record arrives, and the result depends on whether the compare takes the written value or the one before.
     - minor
     - LEVEL as it stands in the cycle the record arrives decides, which is the old value for a write whose data phase is that cycle.
     - closure revision, bench run closure (LEVEL 3 to 4 in the arrival cycle gives no set, LEVEL 8 to 9 in the cycle before gives a set)
   * - C6
     - Software written for the closure revision runs on a base, glint or bias block, where a CLOSURE word or a bit 3 that kept a written value would make it believe that the alarm is armed.
     - minor
     - In base, glint and bias, 0x0038 and bit 3 of IRQ_STATUS and IRQ_ENABLE read 0 and ignore writes.
     - bench run regs of base, glint and bias (0x0038 reads 0 after reset and after a write of all ones, IRQ_ENABLE reads 7 after all ones, IRQ_STATUS reads 0 after ones are written); every record check of every run (IRQ_STATUS bits 31:3 read 0)
   * - K1
     - Every SRAM read bus crosses on Metal3 or Metal5 only, and the streets are 150 to 231 um tall against about 528 um at full size. In street C the read data of FEAT0 and FEAT1 goes into the sequencer's 256-bit subset mask, which fans into the four lanes' selects, so a cut at a column edge can carry the macro's 204 nets and the 256 mask nets besides. That may be all that a 150 um street offers once the Metal5 straps (0.8 um every 7 rows) and the global-route adjustments are taken off.
     - serious
     - Street heights set from the channel budget. C serves one pin edge per column and gets 150 um, B and A serve two and get 230 and 230.9 um. The read registers stay under the pin edge, and each cut's worst-case demand is compared with its Metal3 and Metal5 capacity, and after global routing with the router's guides. The budget's worst cut is street C, 204 of 463 tracks (0.44).
     - make channel-budget and make channel-use, own checks of make signoff, in run r22 (router's worst cut street C, 324 of 463 tracks (0.70)); the global route's overflow in make route
   * - K2
     - The delay and hold cells at the SRAM inputs (1,672 of the 1,887 at full size, run r20) must sit in the rows next to the pin edges, which the read registers also fill. In the compact block each street of B and A holds two pin edges per column, and street C holds FEAT0 and FEAT1 with their mask pins, so hold repair can find no legal place near a pin and the chains grow long wires or leave hold open.
     - serious
     - Hold at the SRAM inputs is closed by delay cells in hold repair, as at full size. The rows are cut 12 um from each pin edge, the read registers take the two rows next to it, and the delay cells the rows beyond them in the street.
     - run r22: scripts/hold_cells.py on the routed base (1,629 at the SRAM inputs and 251 between registers, 1,880 in all); make check-sram-inputs; sign-off hold at the slow and fast corners
   * - K3
     - At 60% starting utilization a change of 300 cells, the limit, needs about 5,700 um2 near its site at the block's mean cell area, while the reserved box at each site is 30 um square (914 um2). Near the regfile, pending, active, threshold and window sites the placement leaves less free room than at 45%, so the change moves other cells or spreads far from its site.
     - serious
     - Each site keeps its box within 150 um of its centre, its spare flops on its own clock leaves and its spare gates, and a change also takes the filler cells around the box. On a first compact layout the threshold site's spares had drifted 500 um along street C's clock leaf and the bias gates spread 700 um around the box, and the change missed setup by 7.4 ns. The compact block therefore holds each site's spares in lines beside its registers, reserves 45 um boxes and places the changes' fanout buffers beside their loads. The ECO room check also counts the free row area within 150 um of each site.
     - make eco-room in run r22 (spare flops after both changes, free area against about 5,700 um2); the glint and bias stage logs of run r22 (cells added, 0 moved, filler cells removed around the boxes); sign-off setup of the bias revision in run r22; 17,825 to 33,226 um2 free after both changes, 16 or more spare flops left at every site
   * - K4
     - The sea's lattice (170 um between clusters, rows 147 um apart) is laid over a core with five macro rows, a 150 um street and a 661 um middle column. Lattice points fall in halos and move to their edges, so a register in street C or in the east channel can lie more than 100 um from any cluster, and the sea's share of the placed cells changes with the smaller core.
     - minor
     - The same lattice and rules as at full size: a point in a halo moves to the halo's edge, a point with no register within 120 um gets no cluster, and a register still beyond 100 um gets a cluster of its own. In the compact block the read registers inside the halos count for the reach, and the clusters aim at 92 um, because registers move a few um after the clusters are placed.
     - make sea-reach in run r22 (222 clusters, 3.13% of the placed cells, farthest register 95.8 um, limit 100 um)
   * - K5
     - The trunk from the north-east pin now feeds three streets. The branch buffer stands about 125 um from the middle street's corner and about 507 um from the south and north corners, so the middle street's taps arrive early, and the run from the pin to the branch is over 700 um. The tree stage, written for two streets, stops on three.
     - serious
     - The tree stage finds two or three streets (south, middle and north), gives each a corner buffer, a middle buffer and its own H, and every run over 700 um a repeater. The taps' pads balance every branch against the latest one, and SRAM clock pins aim 0.13 ns early as at full size.
     - make clock-report and make clock-correlation in run r22 (2.555 ns, 0.203 ns and 0.134 ns early, limits 3.0 ns, 0.6 ns and 0.15 ns)
   * - K6
     - The compact core has 31 VDD and 32 VSS TopMetal1 straps against 36 and 37 at full size, for the same current, and the east channel's rows lie under one strap of each net only.
     - minor
     - The grid and the feed points are those of the full-size block, and the limit stays at 3% per rail.
     - sign-off IR drop in run r22 with the feed points of make power-sources (0.072%; 0.061% at full size, run r20)
   * - K7
     - The west edge beside street A is 190.8 um between the halos of R2 and R1, against about 488 um of the north street at full size. The 40 ISP pins need about 33 um at the least pitch, and a pin placed beside a macro would have to reach the logic over the macro on Metal5.
     - minor
     - The ISP pins are held to street A between the halos, and the south pins to the middle column between the halos of FEAT0 and FEAT1.
     - make check-floorplan (pins) and scripts/pin_order.py in run r22 (40 pins over 77.3 um at 0.84 um least pitch)
   * - K8
     - With an east channel of 60 or 80 um the power grid stage removes the rows beside the east macros as slivers that no strap of full width reaches, and the trunk's branch, the test pins' buffers and the spare cells there lose their rows.
     - serious
     - The east channel is 100 um, so its rows (2,315.04 to 2,402.88 um) lie under the VDD strap at 2,331.88 um and the VSS strap at 2,369.68 um and stay.
     - the grid stage's log and make check-floorplan in run r22 (269 pieces removed, all 8 um wide in the west channel, and every east-channel row kept)
   * - K9
     - The west channel is only the halo, and the macros of R3 and R2 block Metal1 to Metal4 from street B to street A in both columns. Nets between those streets, such as the plane ingest's writes from beside the ISP pins in street A to PLANE4, whose pins face street B, cross in the middle column, in the east channel or on the 48 Metal2 and Metal4 tracks of the west channel.
     - minor
     - The middle column keeps 661 um of rows between the halos, with its 1,752 Metal2 and Metal4 tracks free of macros from the south edge to the north edge. The router's use of every cut, the west channel's included, is checked after global routing. Counted from the die's edge, whose margin the router also uses, the west channel stays below street C's 0.70 in run r22.
     - make channel-use in run r22; the global route's overflow in make route and the router's DRC count in run r22 (no overflow and 0 markers)
   * - G1
     - At 7.407 ns the macro's 6.78 ns from A_CLK to A_DOUT (slow corner, late derate), 0.33 ns of register setup and 0.26 ns of uncertainty leave 0.04 ns with ideal clocks. At 115 MHz the read registers stood up to 160 um from their pins behind a buffer and two inverters (0.27 ns), and the SRAM pins were only 0.13 ns early, so the read missed by 0.32 ns when the 115 MHz layout was timed at 7.407 ns.
     - serious
     - Read registers under their own pins (the two rows take alternate pins), A_DOUT nets left out of repair, SRAM clock pins planned 0.40 ns before the register mean (doc/plan.rst, Speed grade at 135 MHz).
     - make path-classes (read path stage by stage) and the sign-off's slack check in run r24: worst read +0.237 ns, A_DOUT to register 0.001 ns
   * - G2
     - An SRAM clock 0.40 ns early plus a gated register spread of 0.3 ns is 0.7 ns, over the 0.6 ns skew limit over every sink (the case of R6), and the early clock takes 0.40 ns from the setup of every SRAM input.
     - serious
     - The registers' spread is held to 0.25 ns and the SRAM pins to 0.50 ns early by the clock report, besides the 0.6 ns over every sink. The SRAM inputs' setup has about 5 ns to spare. Hold at the SRAM inputs needs 0.40 ns less delay.
     - make clock-report in run r24: skew 0.481 ns over every sink, 0.111 ns over the registers, SRAM pins 0.310 to 0.429 ns early against 0.400 planned; SRAM input path +4.88 ns (make path-classes); 1,199 delay cells and 385 hold buffers at the SRAM inputs against 1,672 and 37 at 115 MHz (scripts/hold_cells.py)
   * - G3
     - Timed at 7.407 ns, the 115 MHz layout has fourteen endpoint groups under 1.29 ns of slack at 115 MHz: the ten SRAM read groups, the integral builder's ``low_four`` (-0.174 ns) and ``high_four`` (-0.011 ns) from ``plane_sel``, its ``int1_wdata`` from ``carry`` (-0.075 ns), and ``res_valid`` through the synchronised reset (-0.124 ns).
     - serious
     - The reads as in G1. The others by synthesis at 7.407 ns and repair after the tree to 0.25 ns of setup, without a change of the RTL.
     - make path-classes and the sign-off's slack check in run r24: worst register-to-register path +0.462 ns (a lane's ``pass0``), the builder's groups +0.5 ns or more, worst port path +0.480 ns (``res_valid``)
   * - G4
     - The stage-exit decision (leaf add, threshold compare, lane mask and next-feature select) must close in one cycle at 7.407 ns. At 115 MHz its lane registers (``pass0``, ``pass1``) had 1.40 ns.
     - minor
     - Synthesis at 7.407 ns and repair to 0.25 ns; no pipeline change.
     - make path-classes in run r24: the lanes' ``pass0`` at +0.462 ns is the worst register-to-register path
   * - G5
     - The late changes lengthen three paths: glint's gradient suppression in the gradient unit, the bias add ahead of the eye-stage compare, and the closure's read-back multiplexer and buffer ahead of hrdata against the unchanged 5.0 ns output budget.
     - serious
     - Each change is timed at 7.407 ns by its own sign-off. The base keeps the repair margin of 0.25 ns on clk_core. hrdata is on hclk, whose period and budget do not change, but the three changes lengthen its read-back path, so the layout times hrdata 3.0 ns tighter than its budget (constraints/dms_eye_135_layout.sdc), and each hrdata and irq port has a spare multiplexer and buffer at its pin (doc/plan.rst, Late changes).
     - the glint, bias and closure sign-offs of run r24, and ``make late-paths`` (the worst path through each change): glint's gradient suppression +2.489 ns, the bias add ahead of the compare +1.890 ns, the closure's read-back to hrdata[0] +0.047 ns (aim +0.05 ns, missed by 0.003 ns; runs/r23_speed_grade.rst, Closure setup aim)
   * - G6
     - The ports keep their budgets in ns, so the logic inside the block has 1.29 ns less on every port path of clk_core.
     - minor
     - Repair to 0.25 ns; the port registers' clock pins within the sign-off's 2% of the period of the mean.
     - make path-classes in run r24 (worst port path +0.480 ns, ``res_valid``) and the sign-off's clocks check
   * - G7
     - Power grows with the clock, and the 24 mW goal stays; the aim is no more than 5.42 x 135 / 115 = 6.36 mW, 6.4 mW.
     - minor
     - The read registers without buffers, fewer delay cells at the SRAM inputs, the same clock gates.
     - sign-off power at the typical corner with the workload at 7.407 ns, run r24: 6.380 mW, 3.66 mW of it in the clock network
   * - G8
     - The closure change reroutes whole nets on Metal2 to Metal4 and must leave Metal5 as it is; on the first layout at 7.407 ns three of its nets had runs on Metal5 and two glint pins were walled in.
     - serious
     - The late-change region keeps its nets below Metal5 in the base and both functional changes, and added cells keep a free site either side.
     - the closure stage and its sign-off's frozen check in run r24 (0 changed nets with Metal5 wire; Metal5 and TopMetal1 kept)
   * - V1
     - The comparison of run r22 names two files in a temporary folder outside the project as the sources of its worst-channel figures, so nobody can read them again.
     - minor
     - ``scripts/product_compare.py`` takes every figure from a file that the build writes or a make target (the channel figures from ``make channel-use``, the path classes from ``make path-classes``), names that file in its source column, and counts a missing or unparsed one as missing, which fails the script.
     - the comparison of run r24; seen to fail on a build folder without channel_use.rpt and on one with a garbled last line
   * - V2
     - "global-route overflow 0 (no congestion report)": the zero came from a report that the router writes only when it is congested.
     - minor
     - The router runs verbose, so the route stage's log always holds its final congestion report (GRT-0096), and the comparison takes the overflow from that or from the router's own overflow lines (GRT-9010). A missing or unparsed figure fails.
     - the comparison of run r24; seen to fail on a route log without the figure and on one with an unknown overflow line
   * - V3
     - The full-size and compact GDS and views both carry the cell name dms_eye, so an integrator cannot keep them apart in one library.
     - minor
     - The sign-off, equivalence and LVS judge each layout as built, with the top dms_eye, and the sign-off command takes no other top name. A derivative's hand-off views are written under its product's name (dms_eye_compact, dms_eye_135) in the GDS top cell, the LEF macro, the Liberty library and cell, the netlist module, the SPEF design, the SDC and the file names, and each is held to the view it came from but for the name (integration notes, Products and cell names). The released GDS do not change.
     - ``make handoff`` in run r24 (``scripts/handoff_names.py``, 13 views of each revision); seen to fail on eight tampered copies
   * - D1
     - The design description names the top and its files and nothing else, so a top parameter for the plane map is never set by the sign-off or the flow: dms_eye_m8's bench, coverage and mutants would judge the ten-macro RTL, and its equivalence would fail against an eight-macro netlist; editing the released files could rename the plane instances that the flow, the sign-off's A_DOUT rule and the memory gate checker name.
     - serious
     - The released RTL files stay unchanged; the derivative is built from its own design description, its change applied to a copy as the late-change revisions are, with glint, bias and closure on top of it.
     - not run: the derivative is not built at this commit (planned: the released products' netlists and GDS unchanged, and dms_eye_m8's bench, mutants and equivalence on the eight-macro RTL)
   * - D2
     - The change reaches beyond the two decodes: the memory gate checker, the GDS merge, the macro lists, the flow's macro table, the product list and the engine's 9-bit plane address all name or assume ten 512x64 memories.
     - serious
     - The plan lists each: top multiplexers, the engine's 10-bit plane address, a gate checker for eight memories, the GDS merge, the macro lists, the flow's macro table and the product list.
     - not run: the derivative is not built at this commit (planned: make bench-lanes with its gate checker, a plane write and read-back run seen failing on a map off by one row, its GDS merge and LVS)
   * - D3
     - An early clock tap for PLANE0 and PLANE1 would break R6 (SRAM pins at most 0.15 ns early) and is not needed: the 1024x64 read leaves about +0.30 ns with the register under its pin.
     - serious
     - No early tap; each plane read register under its own A_DOUT pin, A_DOUT unbuffered; R6 holds.
     - not run: the derivative is not built at this commit (planned: its path classes, SRAM read stage by stage, and the clock report's SRAM offsets)

Not changed
-----------

- The locked size is 64,000 cells, twice the estimate, because synthesis settings alone move the count by half. The lane count is set from the first synthesis to come near 32,000: 4 lanes, 37,174 cells.
- Clock insertion delay and skew are not sign-off goals, because the sign-off figures count only registers and leave out SRAM clock pins. The project's own script measures them over every clk_core sink.
