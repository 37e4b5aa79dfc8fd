Integration notes
=================

dms_eye is delivered as one flat hard block with its own clock trees, supply grid and scan chains.
These notes cover what the chip needs to place, connect, time and power it.
Ports, registers and behaviour are in the interface description; the figures quoted here name the run that measured them.

Views
-----

Four revisions are delivered:

- base, the block as frozen
- glint, the base with the glint-masking change made by ECO on its routed database
- bias, the glint revision with the eye-cascade bias change made by ECO on the glint database
- closure, the bias revision with the eyes-closed interrupt, made on the bias database by a metal-only change, in which the same cells stay in the same places and only the wiring changes

``make handoff`` builds the views of each revision from its own routed database into ``build/handoff/base``, ``build/handoff/glint``, ``build/handoff/bias`` and ``build/handoff/closure``, and writes ``build/handoff/compare.txt``, which says view by view whether the four revisions' files are equal.
The column below is from release run r10, which built base, glint and bias.
The closure revision has not been through a release run yet, so its views are not in the column.
The file names are those of the full size.
A derivative's views carry its product's name in place of dms_eye (see Products and cell names).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - equal in base, glint and bias
   * - layout
     - dms_eye.gds
     - no
   * - abstract
     - dms_eye.lef
     - yes
   * - timing, slow, typical and fast
     - dms_eye_<corner>.lib, one session per corner, written from the functional SDC without the driving-cell lines
     - no (the same pins and arcs; the delays differ)
   * - netlist
     - dms_eye.v (routed, scan stitched)
     - no
   * - parasitics
     - dms_eye_<corner>.spef, one extraction (the platform has a single set of extraction rules), so a revision's three files are equal
     - no
   * - constraints
     - dms_eye_func.sdc and dms_eye_shift.sdc, written from constraints/func.sdc and constraints/shift.sdc
     - yes
   * - pin order
     - dms_eye_pins.csv (port, edge, layer, position)
     - yes
   * - interface description
     - interface.rst, the base description with the revision's interface patches applied (eco/glint/doc.patch, then eco/bias/doc.patch, then eco/closure/doc.patch)
     - no

The revisions differ only inside the block.
In base, glint and bias the ports, the pin order, the abstract and the constraints are the same, so one chip floorplan and one set of chip constraints serve all three.
The sign-off of the closure revision holds its ports, pin shapes and outline to those of the bias revision.
At the registers, glint adds GLINT_THRESHOLD and bias adds EYE_BIAS to the configuration set (addresses, reset values and fields in each revision's interface description); both load at a commit as the other members of the set do.
Closure adds CLOSURE at 0x0038 and bit 3 (eyes closed) of IRQ_STATUS and IRQ_ENABLE.
These are hclk registers outside the configuration set, so a write takes effect without a commit.
Each record is compared with the LEVEL that stands in the cycle the record arrives.
The eyes-closed bit drives the same irq port as the other interrupt bits.
A revision is chosen by taking its GDS, netlist, timing views and parasitics together.

Products and cell names
-----------------------

One design is built as three products, each with its own build folder and sign-off configurations, chosen by ``make PRODUCT=...``.
Each product's views carry its own cell name, so that the three can stand in one chip library.

.. list-table::
   :header-rows: 1

   * - product
     - PRODUCT
     - signed-off GDS, top cell dms_eye
     - hand-off views and their cell name
   * - full size, 115 MHz
     - dms_eye (the default)
     - build/flow/dms_eye.gds
     - build/handoff/REVISION, dms_eye
   * - compact derivative, 115 MHz
     - dms_eye_compact
     - build/compact/flow/dms_eye.gds
     - build/compact/handoff/REVISION, dms_eye_compact
   * - speed grade, 135 MHz
     - dms_eye_135
     - build/135/flow/dms_eye.gds
     - build/135/handoff/REVISION, dms_eye_135

The glint, bias and closure revisions' GDS are in eco_glint/flow, eco_bias/flow and eco_closure/flow of the same build folder, each with the top cell dms_eye.

In a derivative's views the product's name replaces dms_eye in the file names (dms_eye_compact.gds, dms_eye_compact_slow.lib, dms_eye_compact_pins.csv and so on) and in every place where a view names its own cell or design:

- the GDS top cell
- the LEF MACRO, with its FOREIGN and END lines
- the Liberty library (dms_eye_compact_slow) and its cell
- the netlist's module
- the SPEF design (``*DESIGN``)
- ``current_design`` in both SDC files

Nothing else changes.
Ports, pin shapes, instance and net names, and every cell below the top keep their names.
The cells below the top are kit cells, the SRAM's own cells and vias, which have the same names and the same layout in all three products (compared cell by cell on the three base GDS), so the libraries merge without a clash.
The interface description still names the design dms_eye, because a derivative has the same ports and registers.

Inside the sign-off every product is the design dms_eye.
The RTL top, the synthesized and routed netlists, the routed database and the GDS that DRC and LVS judge all keep that name, so equivalence runs on the netlists as built and LVS on the layout as built, both with the top dms_eye.
The signed-off GDS of release 1.3 (full size) and release 1.4 (compact) therefore stay as they are and need no new sign-off.
Release 1.4 delivered the compact views under the name dms_eye, and they now carry dms_eye_compact.

A derivative's views are first written under dms_eye into handoff/as_built/REVISION of its build folder.
scripts/handoff_names.py then writes the copies under the product's name and holds each to its source.
The GDS is compared shape by shape on every layer of every cell, with the same cell tree, after its top cell takes the name dms_eye again in memory.
Every other view is compared line by line, and a line may differ only by the name in one of the statements listed above.
A copy that differs in anything else, a missing view, a file left over or a name statement still reading dms_eye fails ``make handoff``.
The full size's views are written straight into build/handoff/REVISION, as before.

The sign-off command cannot judge a renamed layout.
It takes the top from the design description, where the same name is the top module of the RTL, and it has no setting for another top cell.
A configuration with a top-cell key (``files.top`` or ``decks.topcell``) is refused as an unknown setting.
DRC and LVS hold the GDS to the routed database and accept added shapes only in the design's top cell, with no wrapper cell above it.
A product-named GDS is therefore never signed off itself.
It is the signed-off GDS under another name, and the check above ties the two together.

Placement and pins
------------------

- The outline is a rectangle 1.5 times as wide as tall, fixed at RTL freeze. Macros and pins must not be rotated; the block may be mirrored about the vertical axis only if the ISP is then on the east side.
- The ISP streams are on the west edge, level with the north street.
- AHB-Lite, the result record, irq, hclk and hresetn are on the south edge, in the pin zone east of FEAT1.
- clk_core and rst_core_n are on the east edge at the north-east corner, where the chip's clock spine ends.
- scan_en, test_mode, scan_in and scan_out are on the east edge, in its south half.
- Pins are on Metal2 (south edge) and Metal3 (west and east edges).

Clocks
------

- clk_core must arrive at the block's pin with the latency that balances the ISP's launch registers against the block's own insertion delay, at most 3.0 ns at the slow corner.
- The block's clk_core latency, the mean clock arrival at its registers with extracted parasitics, is 1.84 ns at the slow corner, 1.22 ns at the typical and 0.87 ns at the fast one in the base, glint and bias revisions (release run r10). It is set by the trunk that the flow builds (doc/plan.rst), not by a tree-builder setting.
- hclk is asynchronous to clk_core. The AHB fabric balances its tree against the block's hclk insertion delay.
- Port budgets are counted from the mean clock arrival at the block's registers, so the chip's timing sees the block's inputs and outputs as if its registers were at the pins with the listed budgets (ISP streams 4.3 ns, result record 4.8 ns, AHB-Lite 4.5 ns in and 5.0 ns out).

Resets
------

- rst_core_n may be asserted at any time and released at any time. clk_core must run for at least three cycles while it is low.
- hresetn must be released in step with hclk, as AHB-Lite requires.
- Each reset may be used alone. Its effect on the other domain is given in the interface description.

Power
-----

- The supply pins are the block's vertical TopMetal1 straps of VDD and VSS. TopMetal2 belongs to the chip and is not used inside the block.
- The chip's TopMetal2 straps are expected to run horizontally across the block and to connect to every TopMetal1 strap they cross. The static IR drop figure of the block assumes feed points at those crossings, with a TopMetal2 pitch of 100 um per net: VDD rows at y = 50 + 100 k um and VSS rows 50 um above them, in block coordinates. scripts/power_sources.py writes those points from the routed DEF into signoff/dms_eye.sources.toml.
- The block's share of the static drop is 3% per rail. The chip's own drop down to the feed points comes on top and must be budgeted at chip level.
- The SRAM array supply (VDDARRAY) is joined to VDD inside the block.
- From release 1.1 every unit's registers stop behind a clock gate while the unit is idle. At the workload run (one frame pair at 60 fps and its analysis) the block takes 5.55 mW at the typical corner, of it 3.42 mW in the clock network (run r12); most of it flows during the analysis, which opens the gates of the cascade, pupil and control units for a few per cent of the frame time, so the block's current steps up for that time and back while the streams come in.
- In shift mode scan_en opens every clock gate, so a scan shift clocks all 8,318 scan flops in every cycle.

Test
----

- Scan: eight chains, seven on clk_core and one on hclk (chain 7). In shift mode scan_en and test_mode are high and both clocks run at 40 ns. The chain lengths are in the stitch report of the flow.
- scan_en is timed in shift mode as an input of both clocks with a budget of 10 ns of the 40 ns shift period, so the tester may switch it in any cycle between shift and capture. Its buffer tree to the 8,306 scan enables of the scan flops and clock gates takes at most 5.8 ns from the pin at the slow corner, with 22.76 ns of setup slack and 0.85 ns of hold slack (release run r10).
- test_mode bypasses the core reset synchronizer, so rst_core_n resets the core directly in test.
- The SRAM BIST inputs are tied off in the block; the SRAMs are tested through the functional path.
