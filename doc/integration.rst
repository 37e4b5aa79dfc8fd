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
The column below is from the record runs r25 of the three products, which give the same answer for each.
The file names are those of the full size.
A derivative's views carry its product's name in place of dms_eye (see Products and cell names).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - equal in base, glint, bias and closure
   * - layout
     - dms_eye.gds
     - no
   * - abstract
     - dms_eye.lef
     - in base, glint and bias; the closure's differs in the antenna areas of the output pins whose nets it reroutes and in the order of the supply pins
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
In all four the ports, the pin order, the pin shapes and the constraints are the same, so one chip floorplan and one set of chip constraints serve them all; the closure's abstract differs from the others' only in the antenna areas of the output pins whose nets it reroutes and in the order of the supply pins.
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
- The block's clock latency is the mean clock arrival at its registers with extracted parasitics and the sign-off's derates, from which the port budgets count. The table gives it for each product's base revision from the sign-off of its record run r25; the glint, bias and closure revisions lie within 0.032 ns of their base on hclk and 0.003 ns on clk_core. It is set by the trunk that the flow builds (doc/plan.rst), not by a tree-builder setting. Balancing the ISP's launch registers or the AHB fabric to another latency takes hold or setup margin from the stream or bus inputs, which are timed with a minimum delay of 0 from this arrival.

  .. list-table::
     :header-rows: 1

     * - product
       - clk_core, slow / typical / fast (ns)
       - hclk, slow / typical / fast (ns)
     * - full size, dms_eye
       - 2.448 / 1.562 / 1.068
       - 0.918 / 0.583 / 0.389
     * - compact, dms_eye_compact
       - 2.446 / 1.557 / 1.065
       - 0.903 / 0.572 / 0.382
     * - 135 MHz, dms_eye_135
       - 2.484 / 1.583 / 1.082
       - 0.914 / 0.579 / 0.385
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
- From release 1.1 every unit's registers stop behind a clock gate while the unit is idle. At the workload run (one frame pair at 60 fps and its analysis) the base revision takes 5.50 mW at the typical corner in the full size, of it 3.21 mW in the clock network, 5.53 mW (3.19) in the compact block and 6.42 mW (3.69) at 135 MHz (sign-off of run r25); most of it flows during the analysis, which opens the gates of the cascade, pupil and control units for a few per cent of the frame time, so the block's current steps up for that time and back while the streams come in.
- In shift mode scan_en opens every clock gate, so a scan shift clocks every scan flop in every cycle: 8,504 in the full size, 8,509 in the compact block and 8,558 at 135 MHz, the spare flops included (the stitch reports of run r25).

Test
----

- Scan: eight chains, seven on clk_core and one on hclk (chain 7). In shift mode scan_en and test_mode are high and both clocks run at 40 ns. The chain lengths are in the stitch report of the flow.
- scan_en is timed in shift mode as an input of both clocks with a budget of 10 ns of the 40 ns shift period, so the tester may switch it in any cycle between shift and capture. Its buffer tree reaches the scan enables of the scan flops and clock gates; the table gives its latest arrival from the pin and the worst slack of the paths from scan_en in shift mode (``make scan-enable`` on the base of each record run r25).

  .. list-table::
     :header-rows: 1

     * - product
       - scan enable pins
       - latest arrival, slow / fast (ns)
       - setup slack, slow (ns)
       - hold slack, slow / fast (ns)
     * - full size
       - 8,548
       - 7.417 / 2.944
       - 21.231
       - 1.188 / 0.380
     * - compact
       - 8,552
       - 9.618 / 3.664
       - 19.023
       - 0.575 / 0.129
     * - 135 MHz
       - 8,601
       - 10.743 / 4.188
       - 17.914
       - 0.638 / 0.203
- test_mode bypasses the core reset synchronizer, so rst_core_n resets the core directly in test.
- The SRAM BIST inputs are tied off in the block; the SRAMs are tested through the functional path.
