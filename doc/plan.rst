dms_eye specification
=====================

dms_eye is the eye-state and gaze-region detector of a driver-monitoring camera SoC.
It analyzes every second frame of the 60 fps near-infrared stream that the ISP scaler sends on two AXI4-Stream ports.
For each analyzed frame it finds the face in a 160x120 search plane with a multi-block LBP cascade, finds both eyes in a 96x32 eye band with a second cascade, fits each pupil by radial gradient alignment, measures eye openness, classifies the gaze into one of eight regions and sends one 64-bit record to the safety monitor.
Software loads the cascade tables and reads status over a 32-bit AHB-Lite port.

The block is one flat hard macro in IHP SG13G2.
Ports, registers, tables and the record are defined in the interface description (doc/interface.rst).
This document gives the function exactly enough for the bit-exact reference model (model/) and derives the main sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clk_core
     - 115 MHz (8.695 ns), setup uncertainty 0.26 ns, hold 0.05 ns
   * - hclk
     - 100 MHz (10.0 ns), asynchronous to clk_core, 0.3 ns and 0.05 ns
   * - modes
     - ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1, test_mode = 1, both clocks at 40 ns)
   * - corners
     - setup at slow (1.08 V, 125 C, maximum RC), hold at slow and fast, 5% OCV
   * - clk_core tree
     - insertion delay at most 3.0 ns, skew at most 0.6 ns at the slow corner over every clk_core sink, SRAM clock pins included
   * - port budgets
     - ISP streams 4.3 ns, result record 4.8 ns, AHB-Lite 4.5 ns in and 5.0 ns out, counted from the mean clock arrival at the registers
   * - throughput
     - one feature on four adjacent windows per 16 cycles while two window groups are in flight
   * - latency
     - every analysis ends within 3,800,000 clk_core cycles of its frame's first pixel
   * - pupil fit
     - 24,576 / ``PUPIL_LANES`` cycles per eye, ``PUPIL_LANES`` in 4 to 12, planned 8
   * - size
     - about 32,000 cells (an estimate) and ten 512x64 SRAMs; at 4 lanes, the fewest accepted, synthesis gives about 37,200 cells, which is the planned size (see Candidate scores)
   * - outline
     - rectangle 1.5 times as wide as tall, 45% starting utilization, fixed at RTL freeze (compact derivative: 60%, die area at most 3,891,100 um2)
   * - layers
     - signals on Metal1 to Metal5, supply grid on Metal5 and TopMetal1, nothing on TopMetal2
   * - static IR drop
     - at most 3% per rail
   * - power
     - at most 24 mW at the bench's workload run, on the final netlist with extracted parasitics at the typical corner (release 1.1 on)

Frame timing and analysis phases
--------------------------------

The plane stream carries the 160x120 search plane as 120 lines of 80 beats.
The frame stream carries the 320x240 frame as 240 lines of 160 beats.
Each beat holds two 8-bit pixels, the left one (even x) in bits 7:0.
``tuser`` marks the first beat of a frame and ``tlast`` the last beat of every line.
Both ports are always ready outside reset, so the ISP never stalls.

Frame pairing and parity
~~~~~~~~~~~~~~~~~~~~~~~~

``core_ctrl`` owns one frame counter for both streams.
A frame pair starts with the first start of frame seen on either stream, and the other stream must show its start of frame at most 4,096 cycles after the first (the pairing window).
Pairing does not depend on the analysis: a partner start inside the window completes its pair even after that pair's analysis has ended.
Every pair advances the frame counter by one, and pairs with an even counter are analyzed.
The counter starts at zero after the core's reset.

- After reset, and after any stream error, both streams are dropped until the next pair forms. Dropped frames are not analyzed; their framing is still checked and counted.
- A start of frame on one stream without its partner inside the window is a pairing error.
- An analyzed frame that fails its pairing ends with an error record.
- An even pair that arrives while the previous analysis still runs, while a table access is in progress, or with the enable bit clear, is not analyzed. The first two cases count in FRAMES_DROPPED. With the enable clear no pair is counted, even while an analysis runs.

Stream errors
~~~~~~~~~~~~~

Within a frame, ``tlast`` must be set exactly on the last beat of each line, and ``tuser`` only on the first beat of the frame.
A missing or early ``tlast``, a ``tuser`` inside a frame, or a beat after the frame's last line is a stream error.
A ``tuser`` inside a frame also starts the next frame.
A stream error counts in STREAM_ERRORS, and in an analyzed frame it ends the analysis with an error record (flag ``stream_error``).
An analyzed frame lasts on its stream from its start beat to its last beat.
An error on its start beat, a ``tuser`` that ends an earlier frame included, or inside it, ends the analysis.
A beat after its last line ends the analysis if it is taken no later than the last beat of the pair's other frame, and is only counted after that.
Starts, beats and errors of later frames on either stream never reach the analysis.

Phases of an analysis
~~~~~~~~~~~~~~~~~~~~~

#. Ingest, while the pair's two frames stream in. The plane goes to PLANE0-PLANE4 and the eye band, resampled from the frame, to EYE.
#. Face pass. The integral builder and the cascade engine scan every 24x24 window of the plane with the face table.
#. Eye pass, only if a face was found. The builder rebuilds the band from EYE and the engine scans the 24x16 windows of the eye band inside the face box with the eye table.
#. Pupil fit, for each eye found, left eye first: gradients, openness and the pupil candidates.
#. Output. The gaze classifier runs and the record goes to the result queue and to the register file.

Budget counter
~~~~~~~~~~~~~~

A budget counter runs from the first pixel of the analyzed pair through every phase.
The three limits are the committed BUDGET_INGEST, BUDGET_FACE and BUDGET_EYE values, each clamped to its reset value, so no register setting can push an analysis past 3,800,000 cycles.

- If ingest has not finished when the counter reaches the ingest limit, the analysis ends with an error record (flag ``stream_timeout``), and both streams are dropped until the next pair.
- At the face limit the engine issues no further feature slot. Windows that did not finish every stage are not candidates, the face pass ends with the best window so far, and the record has the ``budget`` flag.
- At the eye limit the eye pass ends in the same way, with the ``budget`` flag.
- The pupil fits and the output always run to completion.

Reset values: ingest 2,000,000, face 3,400,000 and eye 3,780,000 cycles.

Ingest
------

Search plane
~~~~~~~~~~~~

``plane_ingest`` packs eight pixels to a 64-bit word.
Plane row r (0 to 119) is stored in PLANE(r div 24) at word (r mod 24) x 20 + (c div 8), pixel c in byte c mod 8.
Words 480 to 511 of each PLANE memory are unused.

Eye band
~~~~~~~~

``eye_resampler`` takes a 48x16 region of the 320x240 frame and resamples it by two in both directions to the 96x32 eye band.
The region sits on the last face box (Lx, Ly), in plane coordinates, that an earlier analysis found.
After reset the last face box is (68, 48).

Band pixel (u, v), u in 0 to 95 and v in 0 to 31, is taken from frame position x = 2 Lx + (u div 2), y = 2 Ly + 8 + (v div 2), with fractions dx = u mod 2 and dy = v mod 2.
With p00 at (x, y), p10 at (x + 1, y), p01 at (x, y + 1) and p11 at (x + 1, y + 1), each coordinate clamped to the frame (x to 319, y to 239)::

    band(u, v) = ((2 - dx)(2 - dy) p00 + dx (2 - dy) p10 + (2 - dx) dy p01 + dx dy p11 + 2) >> 2

Band row v is stored in EYE words v x 12 to v x 12 + 11, pixel u in word v x 12 + (u div 8), byte u mod 8.
EYE words 0 to 383 hold the band and words 384 to 479 are gradient scratch for the pupil fit.

Integral band
-------------

The integral image of an image p is

    ii(y, x) = sum of p(r, c) over r < y and c < x, modulo 65,536

Row 0 and column 0 are zero.
A stored integral row holds columns 1 to W (W = 160 for the plane, 96 for the eye band), four 16-bit values a word, value of column c in word (c - 1) div 4, bits 16 ((c - 1) mod 4) + 15 to 16 ((c - 1) mod 4).
Even words go to INT0 and odd words to INT1 at address slot x (W / 8) + (word div 2).
Integral row R uses slot R mod B, where the band height B is 25 for the face pass (24-row windows) and 17 for the eye pass (16-row windows).
The face band fills 500 words of each INT memory and the eye band 204.

``integral_builder`` fills rows 0 to B - 1 at the start of a pass, writing row 0 as zeros.
A band turn advances the window row from y to y + 1 and builds integral row y + B into slot y mod B, from integral row y + B - 1 and image row y + B - 1.
The engine stops for a band turn, because the band leaves no free slot for the next row.

Because every block sum of a window is below 65,536, a block sum taken from four modular integral values is exact.

Cascade
-------

Windows and groups
~~~~~~~~~~~~~~~~~~

The face pass scans 24x24 windows at x = 0 to 136 and y = 0 to 96.
The eye pass scans 24x16 windows at x = 0 to 72 and y = 0 to 16 of the eye band.
Windows are taken in groups of four adjacent positions, x0, x0 + 1, x0 + 2 and x0 + 3 with x0 a multiple of 4, so a face row has 35 groups and an eye row 19.
A lane whose window lies outside the scan range, or in the eye pass outside the face box, is masked from the start.
Groups are scanned row by row, x0 ascending within a row, and a row's groups all finish before the band turns.

Features
~~~~~~~~

A feature is a 3x3 grid of equal blocks at offset (bx, by) inside the window, each block bw wide and bh tall (1 to 8).
Its 16 corners are ii(y + by + i bh, x + bx + j bw) for i, j in 0 to 3, and block (i, j) has the sum

    s(i, j) = A - B - C + D modulo 65,536

with A, B, C and D the corners (i, j), (i, j + 1), (i + 1, j) and (i + 1, j + 1).
The LBP code compares the eight outer blocks with the centre block s(1, 1), one bit each, set when the outer sum is greater than or equal to the centre:

.. list-table::
   :header-rows: 1

   * - bit
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - block (i, j)
     - (0, 0)
     - (0, 1)
     - (0, 2)
     - (1, 2)
     - (2, 2)
     - (2, 1)
     - (2, 0)
     - (1, 0)

The feature's 256-bit subset mask selects the leaf: leaf1 if mask bit ``code`` is set, else leaf0.
Leaves are signed 10-bit values.
The stage sum is a 16-bit two's complement sum of the leaves of the stage's features, starting from zero.

Stages
~~~~~~

A feature marked last-of-stage closes its stage.
Every active lane then compares its stage sum with the stage threshold (signed 16-bit), and a lane whose sum is less than the threshold is masked.
A group whose lanes are all masked exits at once, with no further slot.
A lane that passes the stage closed by the feature marked last-of-cascade has passed the cascade, and its score is that last stage sum.
The face table holds at most 128 features and 32 stages, the eye table at most 64 features and 32 stages.

Selection
~~~~~~~~~

The face pass keeps the window with the highest score among those that passed the cascade.
On equal scores the window first in scan order (lower y, then lower x) is kept.
If no window passed, the record says no face, and the eye pass and the pupil fits are skipped.

In the eye pass, with current face box (Cx, Cy) and last face box (Lx, Ly) from the ingest of this frame, the face box covers band columns 4 (Cx - Lx) to 4 (Cx - Lx) + 95 and band rows 4 (Cy - Ly - 4) to 4 (Cy - Ly - 4) + 95.
A window is scanned only if it lies wholly inside both the band and that box.
A passing window with x <= 35 is a left-eye candidate and one with x >= 36 a right-eye candidate.
Each eye keeps its best window by the face pass's rule, and that window is its 24x16 patch.

When a face is found, its box becomes the last face box for the next analysis.

Engine timing
~~~~~~~~~~~~~

One feature on one group takes a 16-cycle slot.
In each cycle of a slot the sequencer reads one corner row position for the four windows: word k from one INT memory and word k + 1 from the other, which together hold any four adjacent columns.
Column 0 reads as zero.
Two window groups are in flight and take alternate slots, so a group's stage decision, at most 8 cycles after its last integral read, is known before its next slot.
A lone group at a row's end may issue back to back on a predicted continue and loses at most 8 cycles when it exits.

The performance counters in ``core_ctrl`` separate three kinds of cycles:

- pair cycles, in which two groups are in flight, and the slots issued in them (feature_cycles is their ratio and must not exceed 16);
- turn cycles, in which the engine waits for a band turn;
- tail cycles, in which a lone group runs at a row's end.

Pupil fit
---------

Gradients
~~~~~~~~~

``pupil_gradient`` computes Sobel gradients on the 24x16 patch of an eye at band position (ex, ey).
Patch pixel (i, j), i in 0 to 15 and j in 0 to 23, uses band pixels at (ex + j + dj, ey + i + di) for di, dj in -1 to 1, each coordinate clamped to the band::

    gx = (P[-1][+1] + 2 P[0][+1] + P[+1][+1]) - (P[-1][-1] + 2 P[0][-1] + P[+1][-1])
    gy = (P[+1][-1] + 2 P[+1][0] + P[+1][+1]) - (P[-1][-1] + 2 P[-1][0] + P[-1][+1])

with P[di][dj] the pixel di rows down and dj columns right.
Both lie in -1,020 to 1,020.
With m = max(\|gx\|, \|gy\|):

- if m < 16 the gradient is (0, 0);
- otherwise, with s = bitlength(m) - 7, gxn = gx >> s and gyn = gy >> s (arithmetic shift right for s >= 0, shift left for s < 0).

The normalized pair lies in -128 to 127.
Gradient n = 24 i + j is stored in EYE word 384 + (n div 4), bits 16 (n mod 4) + 7 to 16 (n mod 4) for gxn and the next byte for gyn.

Openness
~~~~~~~~

``iris_projection`` projects the vertical gradients into a row profile, P(i) = sum over j of \|gyn(i, j)\|.
The upper eyelid row U is the first row of 0 to 7 with the largest P, and the lower eyelid row L the first of 8 to 15 with the largest P.
The openness is L - U (1 to 15).

Candidate scores
~~~~~~~~~~~~~~~~

The 64 candidate centres are cx = 5 + 2 a, cy = 4 + b for a, b in 0 to 7, numbered k = 8 b + a.
For each gradient at (j, i) and candidate (cx, cy), with dx = j - cx, dy = i - cy, d = \|dx\| + \|dy\|::

    dot = dx gxn + dy gyn
    t   = (dot * R(d)) >> 12        (arithmetic shift)
    score(k) += t * t   if t > 0

where R(d) = floor(4096 / d) for d in 1 to 38, and a gradient at the centre itself (d = 0) adds nothing.
The pupil is the candidate with the highest score, the lowest k on a tie.
Scores are 24-bit unsigned.

Each ``pupil_lane`` scores one candidate against the gradient stream, one gradient a cycle.
A pass streams all 384 gradients and takes ``PUPIL_LANES`` candidates.
With L = ``PUPIL_LANES``, there are 64 div L whole passes.
When L does not divide 64 the r = 64 mod L remaining candidates are merged with the last whole pass: its L + r candidates are shared over the lanes by pair number p = L t + lane, so that in cycle t each lane handles candidate p mod (L + r) and gradient p div (L + r), and the partial scores are added per candidate.
In a cycle the lanes then need at most two neighbouring gradients.
A fit takes ceil(24,576 / L) cycles plus a short pipeline fill of 18 + L + (64 mod L) cycles, counted from the cycle of its start through the cycle of its done.

The block is built with L = 4.
The first synthesis gave 44,639 cells at the planned 8 lanes and 37,653 at 4, so 4 lanes come nearest the 32,000-cell estimate, and a fit takes 6,144 + 22 = 6,166 cycles.

Gaze
----

``gaze_classifier`` works on the pupil offsets ox = cx - 12 and oy = cy - 8 of each eye found.
With both eyes, sx = oxL + oxR and sy = oyL + oyR; with one eye, twice its offsets.
The column is the number of the boundaries X0, X1 and X2 that sx reaches (sx >= Xn), and the row is 1 if sy >= Y0, else 0.
The region is 4 row + column, 0 to 7.
Without any eye the region is 0.

Output
------

``result_port`` holds a two-entry queue of records towards the safety monitor.
A record that finds the queue full is dropped, counted in RECORDS_DROPPED and flagged in IRQ_STATUS.
The register file always receives the newest record.

Sizes and margins
-----------------

Cycle budget of an analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 60 fps a frame lasts 1,916,667 clk_core cycles, so ingest ends before 1,917,000 cycles after the first pixel and the next even frame starts 3,833,333 cycles after it.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
   * - ingest at 60 fps
     - at most 1,917,000
   * - face band fill and 96 band turns
     - about 25 x 45 + 96 x 45 = 5,400
   * - face cascade, every window passing every feature
     - 3,395 x 128 x 16 = 6,952,960, cut by the face limit
   * - eye cascade, worst case
     - 323 x 64 x 16 = 330,752, cut by the eye limit
   * - two gradient passes and two fits at 4 lanes
     - about 2 x (600 + 6,166 + 50) = 13,632
   * - margin after the eye limit
     - 3,800,000 - 3,780,000 = 20,000

A real face table exits most windows in its first stages, so a typical analysis ends a few hundred thousand cycles after ingest.

SRAM read and hold budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A_CLK to A_DOUT is 6.4 to 6.6 ns at the slow corner.
With 0.26 ns of setup uncertainty and about 0.3 ns for the register's setup, 8.695 - 0.26 - 6.6 - 0.3 leaves about 1.5 ns for the wire to the read register under the pin edge, so no early clock tap is needed.
The hold time of A_ADDR, A_DIN and A_BM is 0.85 to 1.05 ns at the slow corner against about 0.3 ns of clock-to-output, so the 888 written pins (address, data and enables of all ten, masks of FEAT0 and FEAT1) need 0.6 to 0.9 ns of added delay; the unmasked memories tie their 512 mask pins high.
We close it with delay cells in hold repair, because that keeps every flop on the rising edge and every scan chain on one edge.
The macro's hold table falls with the data pin's slew (0.85 ns at 8 ps, 0.53 ns at 350 ps) and rises with the clock pin's, so sharp request registers ask for the most.
The longest delay cell of the library, sg13g2_dlygate4sd3_1, gives 0.54 to 0.66 ns at the slow corner at these loads (sg13g2_dlygate4sd2_1 0.26 to 0.36 ns, sg13g2_dlygate4sd1_1 0.18 to 0.28 ns), and no other cell of the library gives more in one instance, so most pins take two cells and some three, with the 0.1 ns hold margin of the flow.
A slower driver at each pin would lower the requirement, but no cell of the library has a transition near 0.35 ns at a single SRAM pin's load.
Release 1.1 counts the chains on its routed layout (run r11): 873 pins with delay cells, 83 with one, 589 with two and 201 with three, 1,864 cells in all, against 1,778 at release 1.0; the count follows the pins and the margin, not the clock gates in front of the request registers.
Release 1.2 counts 1,650 delay cells and 37 hold buffers at the SRAM inputs, and 20 delay cells and 140 hold buffers between registers, 1,847 in all against 4,098 at release 1.1 (``scripts/hold_cells.py``, run r15). The difference between releases lies between registers and in the buffers, because the clock tree that hold repair now times agrees with the routed one.

Area and outline
~~~~~~~~~~~~~~~~

The ten macros cover 10 x 784.48 x 191.34 um = 1.501 mm2.
With about 0.67 mm2 of cells at 45% utilization the core is about 4.82 mm2, 2,690 x 1,793 um at 1.5:1.
The outline is measured again at each synthesis and fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit f020906.
Its synthesis gives 37,174 cells, 782,941 um2 with every flop counted as its scan twin, and the ten macros add 1,501,024 um2.
At 45% utilization and 1.5:1 that is a core of 5,075,478 um2, 2,759.04 x 1,840.86 um on the track and row grids, in a die of 2,784.00 x 1,863.54 um (5,188,095 um2).
The floorplan now uses this outline as fixed.
From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Release 1.1 changed the RTL once after that freeze, for power: the release 1.0 power report gave 34.8 mW at the workload run against the goal of 24 mW, with 4,562 registers clocked in every cycle.
The clock gates of that change (see Clock gates and power) are in commit a686ecf, which is the RTL freeze of release 1.1; the outline stays as fixed at release 1.0. Release 1.2 keeps that RTL and changes only the layout flow (see Clocks and resets).
The stream-ingest change (commit 1437f8f) changes core_ctrl, plane_ingest, eye_resampler and the top once more, for a fault on legal input: the analysed pair was charged with the beats and errors of other frames (see Stream errors). Its synthesis gives 36,801 cells besides the ten macros, and the outline stays as fixed.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
   * - west
     - two ISP streams (16 + 4 each)
     - 40
   * - south
     - result (66), AHB-Lite (90), irq, hclk, hresetn
     - 159
   * - east
     - clk_core and rst_core_n at the north end, scan_en, test_mode, scan_in[7:0], scan_out[7:0] in the south half
     - 20

At the 0.48 um track pitch the south edge holds its 159 pins in under 100 um of its 2,784 um.

Floorplan
---------

The SRAMs keep their long edge horizontal (R0 or MX), because their supply pins are vertical Metal4 bars that the Metal5 straps must cross.
Their pins lie on one long edge, and Metal1 to Metal4 are blocked over them, so every macro faces a logic street.

.. list-table::
   :header-rows: 1

   * - row, south to north
     - macros, west to east
     - pins face
   * - R4, south edge
     - FEAT0, FEAT1, then the south pin zone
     - north
   * - R3, spine bottom
     - INT0, INT1, empty slot
     - south
   * - R2, spine top
     - PLANE3, PLANE4, EYE
     - north
   * - R1, north edge
     - PLANE0, PLANE1, PLANE2, then 300 um free at the north-east corner
     - south

- The south street holds the builder and the cascade between INT0/INT1 and FEAT0/FEAT1, with ``core_ctrl``, ``ahb_regs`` and ``result_port`` at its east end by the south pin zone.
- The north street holds the ingest and the resampler at its west end by the ISP pins, and the pupil units at its east end by EYE and near the clock entry.
- Channels of 80 um at the west edge and between spine macros, and the empty R3 slot, carry the north-south nets.
- Every macro has a halo, and the read registers under each pin edge are placed first.

Clocks and resets
-----------------

- clk_core enters at the north-east corner. A root buffer at the pin drives the trunk down the east channel to a branch buffer halfway between the centre lines of the two streets, and a corner buffer on each centre line feeds that street's middle buffer, about 1.3 mm to the west. No trunk wire runs more than 700 um between two buffers, so runs longer than that get evenly spaced repeaters.
- From the middle buffer the trunk splits as an H along the street's centre line to the quarters and eighths of the core width, so every tap of a street is reached through the same buffers and the same length of wire. Trunk buffers are sg13g2_buf_16. The trunk is routed on Metal5 with the default width and spacing, because a double-width wire found no straight track between the grid's via stacks at the TopMetal1 straps and jogged down to Metal4 about every 38 um, which doubled its delay against the estimate.
- Each street has eight tap regions, each an eighth of the core width. A region with fewer than 8 sinks joins its neighbour towards the middle, and a region with more than 256 gets one tap for each band of its sinks. Every SRAM clock pin has a tap of its own beside the pin. An eighth with more loads than the fanout limit gets buffers side by side from its quarter.
- The clk_core clock gates are placed at the centre of their registers. The gates of each half of a street hang, west to east in groups of up to eight, on gate feeds that the half's quarter drives beside its eighths, each feed at the centre of its group on the street's centre line.
- The tree builder grows only the trees below the taps and below the gates, in clusters of at most 8, the kit's fanout limit. Below gates of up to 64 registers it uses sg13g2_buf_4 and sg13g2_buf_8, and below larger gates up to sg13g2_buf_16, with a sg13g2_buf_16 at the top of each tree. The taps' registers run in every cycle and lie scattered along the street, so their trees take clusters of up to 150 um, sg13g2_buf_4 only, and a sg13g2_buf_8 at the top.
- Taps, eighths and gate feeds take the smallest of sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 that keeps the slew at each of their loads within 0.08 ns at the slow corner, and an SRAM tap may take sg13g2_buf_2. The runs from the root to the quarters stay sg13g2_buf_16.
- Each tap gets sg13g2_buf_2 pads in front of it, and each gate behind its output, for as long as one more pad of the delay that the last one added brings its mean arrival nearer that of the latest branch, one of the largest gated trees. The last pad of a branch then takes whichever of sg13g2_buf_1, sg13g2_buf_2 and sg13g2_buf_4 lands the branch nearest. Pads behind a gate stop with it, and the gate's own clock pin, at which its enable is timed, stays where the trunk puts it. SRAM taps aim 0.13 ns earlier, and any SRAM clock pin still more than 0.13 ns early gets an sg13g2_buf_2 in front of it. An SRAM read loses the 5% OCV of its unshared clock path, about 0.13 ns, and no repair shortens it, so its clock pin comes nearly as early as the clock report's 0.15 ns allows (0.10 ns until release 1.2).
- Every stage estimates wires from the kit's extraction rules, and the tree stage's clock report routes the stage's layout globally and times it on those routes. Its arrivals lie within 0.1 ns of the routed, extracted layout on every branch (make clock-correlation), so the clock targets are judged at the tree stage and again on the routed layout (make clock-report).
- hclk enters on the south edge beside the AHB pins and clocks only ``ahb_regs`` and its half of the crossings. The register file sits behind a register-write clock gate, and the tree builder grows hclk's tree from its port with that gate balanced inside it.
- ``clock_gate`` cells (sg13g2_slgcp_1, scan enable on scan_en) stop every unit's registers while the unit is idle and load the core shadow registers (see Clock gates and power).
- Every crossing is a two-flop ``sync_bit``, a ``reset_sync`` or data held under a four-phase handshake (``cdc_handshake``).

Resets
~~~~~~

rst_core_n asserts and releases the clk_core domain through ``reset_sync``, which synchronizes both edges, so every clk_core flop enters reset at one clock edge.
The SRAM input registers then take either a whole request from the cycle before reset or none, and a half-cleared address can never reach a macro.
clk_core must run for at least three cycles while rst_core_n is low.
The ports close at once: rst_core_n low forces both tready outputs and res_valid low without waiting for the synchronizer.
In test_mode the synchronizer is bypassed.

hresetn is released in step with hclk, as AHB-Lite requires, and resets the hclk domain directly.
Its release is timed as recovery and removal against the AHB input budget, so the slave takes a transfer in the first cycle after reset.

The effect of each reset alone is given in the interface description.

The synchronized core reset reaches its some 7,900 reset pins through the buffers that repair grows after placement: chains of up to about 15 buffers, most of them sg13g2_buf_1 at the fanout limit of 8.
It stays so rather than a tree built by query: it releases once per reset and never toggles in the workload, so it costs no power; any tree needs about a thousand leaf buffers for the fanout limit alone; and it is timed as recovery and removal at every corner, with its worst recovery slack +2.317 ns at the slow corner (u_reset_sync.stage2 to u_plane_ingest.u_check.frame_sof) and its worst removal slack +0.392 ns at the fast corner (to u_pupil_gradient.return_valid[2]), on the sign-off parasitics of release 1.1 (run r12).

Clock gates and power
~~~~~~~~~~~~~~~~~~~~~

At release 1.0, 4,562 of the 8,139 registers took their clock in every cycle, although the workload run spends 1.92 M of its 2.06 M cycles in ingest, where most units wait.
Release 1.1 gives every unit's registers a gate of its own, so that only the stream inputs, the synchronizers, the budget counter and the gates' own state flops run free.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - enable
     - registers
     - open in the workload run
   * - ``pupil_gradient``
     - ``u_cg_gradient``
     - start, busy, and 7 cycles after done or reset
     - 721
     - 0.05%
   * - ``iris_projection``
     - ``u_cg_projection``
     - start, a gradient, or reset
     - 51
     - 0.04%
   * - ``pupil_fit``
     - ``u_cg_fit``
     - start, busy, and 31 cycles after done or reset
     - 606
     - 0.6%
   * - each of the ten SRAM wrappers
     - ``u_cg_sram_request``, ``u_cg_sram_read``
     - the request; a macro access at the edge before, or reset
     - 73 (137 with masks) and 64
     - 0.05% (PLANE), 0.2% (EYE), 4.8% (INT), under 1% (FEAT)
   * - ``plane_ingest``
     - ``u_check.u_cg_stream_beat``, ``u_cg_ingest_word``
     - a registered beat
     - 46 and 121
     - 0.5%
   * - ``eye_resampler``
     - ``u_check.u_cg_stream_beat``, ``u_cg_resampler_region``, ``u_cg_resampler_word``
     - a registered beat; a pushed or pending word
     - 50, 27 and 146
     - 2%, 2% and 0.02%
   * - ``core_ctrl``
     - ``u_cg_ctrl_analysis``, ``u_cg_ctrl_frame``, ``u_cg_ctrl_table``
     - analysis phases and engine counts; frame starts, pairing, output and events; table accesses
     - 211, 292 and 75
     - 5.5%, 17 edges, 0.1%
   * - ``result_port``
     - ``u_cg_result_slots``
     - a record accepted, or reset
     - 128
     - 15 edges
   * - ``cdc_handshake`` (three)
     - ``u_cg_cdc_hold``
     - the held data's load
     - 45, 98 and 65
     - 0.1% of hclk, 1 and 3 edges
   * - ``ahb_regs``
     - ``u_cg_ahb_read_data``
     - an access done, a record load or a local read, or reset
     - 128
     - 0.1% of hclk

Each gate's enable holds every load condition of its registers, so that a closed gate only stops registers that would load their own value, or, where a register would follow an input while its unit is idle, a value that no reader takes before it is loaded again; the argument is written beside each gate.
Units with a pipeline keep their gate open for the pipeline's depth after done, and gates open in reset where registers would otherwise keep a reset value only on a free clock.
Enables come from registers through at most three or four levels of logic, since they are timed at the gate's own clock pin, which the trunk reaches before the registers behind it; at release 1.1 the least setup slack of a gate enable was 1.5 ns at the tree stage. The enable of ``u_core_ctrl.u_cg_pending`` takes the synchronized core reset through its long buffer chain (see Resets), and with the gates hung on the quarters it read +0.906 ns at sign-off until repair after the tree was set to keep 0.95 ns (run r15).
The gate checkers (tb/dms_eye_gate_checker_pupil.sv, _mem.sv and _ctrl.sv) count each new gate's clock edges while its unit is idle by the unit's own state; the lane bench binds them with the builder clock checker and fails a run on any edge while idle, on a gate that no checker names, or on a gate that is never seen idle.

Power is signed off on the final netlist with extracted parasitics at the typical corner, with the activity of the bench's workload run (one frame pair at 60 fps and its analysis, 2.06 M clk_core cycles).
The macros count as their Liberty gives them: 0.057 mW for all ten at release 1.0, from their read and write energies and leakage at the rate the workload run accesses them, which is a few per cent of the cycles for INT and under one per cent for the others.

Scan
----

Every flop is a scan flop.
Eight chains, seven on clk_core and one on hclk, never mix clocks, are stitched by placement and never end on a synchronizer's first stage.
A scan shift simulation flushes every chain.

Late changes
------------

Two functional changes are planned after netlist freeze, each as a script on the routed database with at most 300 cells added or moved, no other instance moved, and the clock tree frozen.

- Glint masking. A pixel above an 8-bit threshold (GLINT_THRESHOLD, reset 255) suppresses every gradient whose 3x3 window holds it. It lands in ``pupil_gradient``, whose 3x3 window registers hold the pixels to compare.
- Eye-cascade bias. Eye stages compare the stage sum against the threshold plus an 8-bit signed offset (EYE_BIAS); face stages are unchanged. The threshold is registered one cycle ahead of the stage-exit compare with at least 3 ns of slack, so the add fits there.

Each new register needs three copies (written, committed in the core, active for the running analysis), 24 flops for 8 bits, and the glint masking needs a few more to carry pixel marks across its window.
Room for 32 flops per change is therefore reserved: spare scan flops on the clock leaves of the hclk register file, of the core's pending and active configuration registers, of the threshold register and of the ``pupil_gradient`` window, with whitespace and spare gates beside each site.
The register map reserves GLINT_THRESHOLD and EYE_BIAS, which read as zero in the base revision.

The glint revision is built.
Its RTL and testbench changes are patches in eco/glint/, which make applies to a copy, and flow/eco_glint.tcl changes the routed base database.
The pending copy of GLINT_THRESHOLD loads straight from the written copy when a commit lands, so the change takes 24 flops for its three copies and three more in pupil_gradient to carry the marks of the two older window columns and the suppression.
All 27 are spare flops reused in place, and 116 gates are added.

The bias revision is built on the glint revision in the same way (eco/bias/, flow/eco_bias.tcl).
The threshold plus the sign-extended EYE_BIAS is computed in 17 bits and saturated to the signed 16-bit range, because a wrapped sum could turn a strict threshold into one that every window passes.
Face stages add zero.
The sum enters stage_threshold_q through its existing load path, which keeps 3.0 ns of setup slack at the slow corner, so the one-cycle stage decision is unchanged.
It reuses 24 spare flops and adds 134 gates.

Release 1.1 made both changes again on the gated base, from the same patches and scripts.
The window registers of ``pupil_gradient`` now sit behind the unit's gate, and so do their spare flops and the glint flops that reuse them; the patched unit clocks them from the same gated clock.
A held copy without a reset never takes the spare flop that ends a scan chain, so that scan_out is known after reset in every revision.
Glint adds 144 cells and reuses 35 spare flops, bias adds 146 and reuses 32, with no other instance moved (run r17; bias added 147 at release 1.1). After both, every site keeps at least 16 spare flops (16 at the regfile, pending and active sites, 32 and 29 at the threshold and window sites), which the bias revision's own ECO room check requires.

Every product follows three rules that the 135 MHz grade met first (see its Late changes), set in flow/settings.tcl: the late-change region keeps its nets below Metal5 in the base and in both functional changes (``eco_low_units``); every cell that a change adds keeps a free site on either side, in whitespace boxes 45 um square (``eco_cell_padding``, ``eco_whitespace``; the compact block keeps its cells abutting); and each hrdata and irq port has its own spare multiplexer and buffer at its pin, with the full gate set in the clusters near the bus outputs and a change's fanout buffers beside their loads (``sea_port_spares``, ``sea_rich_ports``, ``eco_fanout_at_loads``).
On the full size, laid out again after the stream-ingest change without them, the closure change left seven routing markers among the abutting glint cells, and with the free sites alone it had to reroute six nets with runs on Metal5; the compact block had four (run r25).

Spare-cell sea
~~~~~~~~~~~~~~

From release 1.3 the base also carries spare cells for changes that may touch the metal layers only.
Clusters sit on a lattice over the standard-cell area, 170 um between clusters in a row and rows 147 um apart, offset by half a cluster pitch, so that no point of the area is more than 98 um from a cluster.
A lattice point inside a macro's halo moves to the halo's edge, a point with no register within 120 um gets no cluster, and a register still more than 100 um from every cluster gets a cluster of its own.
The clusters are placed legally before the second global placement and held while the rest is placed around them.

The mix follows the two changes made so far, which used mostly two-input gates, AND-OR terms, multiplexers and XORs, and adds what only a spare can give a metal-only repair, a buffer and a delay cell.
Each cluster has a NAND2, a NOR2 and, in turn, one of four sets (INV and AOI21, INV and OAI21, MUX2 and BUF2, XOR2 with INV and a delay cell), eight inputs, which one tie cell drives.
Clusters within 150 um of the centre of the register file, the result port or the record crossing add a second set of 18 gates (four NAND2, three NOR2, three INV, AOI21, two OAI21, two MUX2, XOR2, BUF2 and a delay cell), because a change to a register, its read-back or an interrupt lands there.
Gate inputs are tied low and outputs left open, and the gates are kept from repair.
Each cluster has a spare scan flop on the clock leaf, gated or not, that most registers within 100 um use, and the clusters near the register file and result logic add free-running flops, two on hclk and one on clk_core.
The flops hold their value, are left free for the tree builder and are stitched into their clock's chains.
A free-running flop in every cluster was tried first and cost about 2.4 mW of clock power at the workload run, which is why the other flops follow the local leaf.
``scripts/sea_reach.tcl`` measures the distance from every register to the nearest cluster and checks that every spare is still spare.

Closure revision
~~~~~~~~~~~~~~~~

The closure revision adds an interrupt when both eyes are closed, so that the host need not read every record to notice it.
CLOSURE (0x0038, reset 0) holds LEVEL in bits 3:0, the openness at or below which an eye counts as closed, and 0 turns the alarm off.
IRQ_STATUS bit 3 is set by the record event that sets bit 0 when the record has left_valid and right_valid both set, LEVEL is not 0 and both left_open and right_open are at or below LEVEL, with LEVEL as it stands in the cycle the record arrives.
It is cleared by writing a one, and a set in the same cycle as a clear wins.
IRQ_ENABLE bit 3 enables it into irq.
In the base, glint and bias revisions 0x0038 and bit 3 of IRQ_STATUS and IRQ_ENABLE read 0 and ignore writes, and no record field, port or core register changes in any revision.

The change is made on the routed bias database by new wiring alone (eco/closure/, flow/eco_closure.tcl).
Its registers run on hclk itself, from spare flops on free-running leaves, so the RTL writes them that way.
The script maps the logic onto the nearest free spares, reading each signal from a copy of it whose wire stays below Metal5 where one exists, and ORs the read terms in behind the hrdata port buffers.
Every other net is then held as special wiring, the changed nets are routed on Metal2 to Metal4, and their wiring is spliced into the edited layout, so that no other wire moves.
A spare whose pin the held wiring shuts in is left out and the change is made again.

Compact derivative
------------------

dms_eye_compact is the same block in three quarters of the full-size die area.
It is built from the same netlist as the full size, and its glint, bias and closure revisions come from the same patches in eco/ and the same ECO scripts.
Only the layout is new, a 1.5:1 outline at 60% starting utilization with the macros in two columns instead of rows of three.
One set of flow scripts builds both products.
``make PRODUCT=dms_eye_compact`` reads flow/compact.tcl after flow/settings.tcl, builds in build/compact and signs off with signoff/dms_eye_compact.toml and its glint, bias and closure configurations.
Every target in Targets and every rule in Late changes holds for the compact block unchanged, apart from the outline.

Compact outline
~~~~~~~~~~~~~~~

The locked limit is a die area of at most 3,891,100 um2, three quarters of the full-size die (5,188,095 um2 x 45 / 60).
We keep the die at 1.5:1 and take the most rows that stay under the limit.
With 420 rows of 3.78 um the core is 1,587.60 um tall, and with margins of 11.34 um at the south and north the die is 1,610.28 um.
A die 1.5 times as wide is 2,415.42 um, which leaves 2,390.46 um of core inside the 12.48 um margins, so the core takes 4,980 tracks of 0.48 um (2,390.40 um).
One more row would take the die to 3,898,536 um2 even at the same width, over the limit.

.. list-table::
   :header-rows: 1

   * - item
     - compact
     - full size
   * - die
     - 2,415.36 x 1,610.28 um, 3,889,406 um2 (limit 3,891,100)
     - 2,784.00 x 1,863.54 um, 5,188,095 um2
   * - core
     - 2,390.40 x 1,587.60 um, 4,980 tracks by 420 rows
     - 2,759.04 x 1,840.86 um
   * - aspect, die / core
     - 1.500 / 1.506
     - 1.494 / 1.499
   * - starting utilization
     - 60.2%
     - 45%

The synthesis of a686ecf gives 781,981 um2 of cells with every flop counted as its scan twin, and the ten macros add 1,501,024 um2.
Together they fill 2,283,005 of the core's 3,794,999 um2, which is 60.2%.

Macro columns
~~~~~~~~~~~~~

The full-size rows of three SRAMs no longer fit.
Three macros side by side take 3 x 784.48 = 2,353.44 um of the 2,390.40 um core, which leaves 37 um where a 20 um west channel and two 20 um halos between neighbours need 60 um, and nothing for the nets that cross a row.
The macros therefore stand in two columns of five, flush with the west and east channels.
Between the columns lie 701.44 um, of which the middle column's rows take 661.44 um between the halos, and the logic fills the middle column and the streets.
Five rows take 5 x 191.34 = 956.70 um of the core's height, and the 630.90 um left over go to three streets and the spine.

.. list-table::
   :header-rows: 1

   * - row, south to north
     - macros, west and east
     - pins face
     - street served
   * - R5, south edge
     - FEAT0, FEAT1
     - north
     - C, 150 um
   * - R4
     - INT0, INT1
     - north
     - B, 230 um
   * - R3
     - PLANE4, EYE
     - south
     - B
   * - R2, back to back with R3 at a 20 um spine
     - PLANE2, PLANE3
     - north
     - A, 230.9 um
   * - R1, north edge
     - PLANE0, PLANE1
     - south
     - A

Street C serves one pin edge in each column and streets A and B two each, so C is the narrowest.
Street A takes what is left of the height once C, B and the spine are set.
The SRAMs keep R0 or MX as at full size.
Rows are cut 12 um from every macro edge, so that the read registers sit close to A_DOUT, and placement blockages widen the three sides away from the pins to the full 20 um halo.

Channels
~~~~~~~~

The west channel is 20 um wide, the width of the halo, so the west macros' halo ends on the core edge and the channel has no rows.
Its Metal2 and Metal4 tracks still carry nets between the streets (see Channel budget).
In the west channel the grid stage removes the row pieces beside the west macros, between the 12 um cut and the core edge, because no strap of full width reaches them. They lie under the halo's blockage, so nothing is lost (269 pieces in runs r21 and r22).

The east channel is 100 um wide.
It carries the clock trunk's branch from the north-east corner, the test pins' buffers and a line of spare cells.
The width is set by the power grid, whose TopMetal1 straps run at a 75.6 um pitch with VSS at 26.08 um from the die's west edge and VDD 37.8 um east of each VSS strap.
At 60 and 80 um the grid stage removed the rows beside the east macros in the same way, and the channel lost its rows.
At 100 um the channel's rows run from 2,315.04 to 2,402.88 um, under both the VDD strap at 2,331.88 um and the VSS strap at 2,369.68 um, and they stay.

Power grid
~~~~~~~~~~

The grid is the full-size grid on the smaller core: Metal1 rails, Metal5 straps along the rails every 7 rows, the SRAM grid's Metal5 straps over the macros and TopMetal1 straps at a 75.6 um pitch, which are the block's supply pins.
The compact core has 31 VDD and 32 VSS TopMetal1 straps of full height, against 36 and 37 at full size, for the same netlist and workload, so each strap carries about a sixth more current.
The feed points are again the crossings with the chip's TopMetal2 straps, assumed at 100 um per net, and ``make power-sources PRODUCT=dms_eye_compact`` writes them from the routed straps.
The static drop is given under Results below, against the limit of 3% per rail.

Channel budget
~~~~~~~~~~~~~~

The streets are sized from a worst case in which every SRAM pin that faces a street leaves it across the cut at the column edge, the vertical line through the street where the macro column ends and the middle column begins.
A pin counts unless its net is tied, and each net counts once.
FEAT0 and FEAT1 then give 204 nets each (address, data in, data out, mask, the enables and the clock), and the two macros that face street A or B on one side give 279, because their mask pins are tied.
The crossing nets run on the horizontal layers, Metal3 and Metal5, and the nets that cross a macro row run on Metal2 and Metal4.
The capacity of a cut is the number of tracks of each layer across it, less those that the power wires take, times one less the layer's global-route adjustment (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5).
``make channel-budget`` sets the demand against the capacity on the floor plan, and ``make channel-use`` counts the nets of the global router's guides across the same cuts.
Both fail a cut whose ratio exceeds 1, and both are own checks of ``make signoff`` for either product.

.. list-table::
   :header-rows: 1

   * - cut
     - span
     - capacity, tracks
     - worst-case demand, nets
     - ratio
   * - street C, at either column edge
     - 149.7 um
     - 178 Metal3 + 285 Metal5 = 463
     - 204
     - 0.44
   * - street B, at either column edge
     - 229.9 um
     - 273 + 437 = 710
     - 279
     - 0.39
   * - street A, at either column edge
     - 230.8 um
     - 274 + 439 = 713
     - 279
     - 0.39
   * - west channel, at each macro row
     - 20.2 um
     - 14 Metal2 + 34 Metal4 = 48
     - known after placement
     -
   * - middle column, at each macro row
     - 701.1 um
     - 511 + 1,241 = 1,752
     - known after placement
     -
   * - east channel, at each macro row
     - 100.2 um
     - 72 + 176 = 248
     - known after placement
     -

Note that the FEAT read data does not end at the read registers.
The sequencer loads it into the 256-bit subset mask, which fans into the four lanes' selects, so street C also carries those 256 nets wherever the mask register and the lanes lie on different sides of a cut.
The router takes the west channel for nets between streets A and B in the west column.
Counted from the core's edge alone, that channel read 46 of 48 tracks on the first compact layout and 49 of 48 in run r21c, but the router also uses the tracks of the die's 12.48 um margin, and the check now counts the channel from the die's edge.
So counted, the worst cut of the released layout is street C, 324 of 463 tracks (0.70, run r22), and the west channel stays below it.
Release 1.3's layout gives 0.21 on the budget and 0.75 at the router (run r20).

Pins of the compact block
~~~~~~~~~~~~~~~~~~~~~~~~~

The ports keep their edges.
The ISP streams enter street A from the west.
The AHB-Lite port, the result record and the interrupt leave on the south edge of the middle column, between the halos of FEAT0 and FEAT1 less 20 um at each end.
clk_core and rst_core_n sit at the north end of the east edge, and the test pins take its south half.
Positions are given from the die's south-west corner, along the edge, from the placed layout of run r21, and the full-size figures are those of run r20.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - stretch used, compact
     - stretch used, full size
     - least pitch
   * - west
     - ISP streams
     - 40
     - 1,197.42 to 1,274.70 um (77.3 um) of street A's 190.8 um between the halos
     - 1,153.74 to 1,293.18 um (139.4 um)
     - 0.84 um, two Metal3 tracks
   * - south
     - AHB-Lite, hclk, hresetn, result record, irq
     - 159
     - 857.76 to 1,476.96 um (619.2 um) of the 621.1 um zone
     - 1,762.08 to 1,986.72 um (224.6 um)
     - 0.96 um, two Metal2 tracks
   * - east, north end
     - clk_core, rst_core_n
     - 2
     - 1,490.58 and 1,491.42 um, 119 um below the north-east corner
     - 1,744.26 and 1,745.10 um
     - 0.84 um
   * - east, south half
     - scan_en, test_mode, scan_in, scan_out
     - 18
     - 51.66 to 804.30 um
     - 51.66 to 931.14 um
     - 0.84 um

No port is on the north edge.
``scripts/pin_order.py`` writes the order along each edge from the routed DEF.
Two differences from the full size follow from the outline:

- The west edge is shorter, and the ISP pins stay within street A, between the halos of R2 and R1. They take 77 um of its 191 um, against 139 um at full size, at the same least pitch.
- The south pins stay within the middle column, whose zone is 621 um wide against about 1,000 um east of FEAT1 at full size. The pin placer spreads them over it, so that 158 pins lie between 857.76 and 1,284.00 um, and htrans[0], which the AHB-Lite slave does not read, stands alone at the east end of the zone.

Clock trunk
~~~~~~~~~~~

clk_core enters at the north-east corner as at full size.
The root buffer at the pin drives the trunk down the east channel to a branch buffer halfway between the centre lines of the south and north streets, and a corner buffer on each street's centre line feeds that street's middle buffer at the middle of the core.
From there the trunk runs as an H along the centre line to the quarters and eighths of the core width, and the taps stand at the sixteenths.
The compact block has three streets, named south (C), middle (B) and north (A), against two at full size, so the branch drives three corner buffers.
The middle street's corner lies about 125 um from the branch and the other two about 507 um, so its taps arrive earlier and take more of the pads that balance every branch against the latest one.
Runs longer than 700 um get repeaters as at full size, which gives one between the pin and the branch and one on each street's run to the middle.

Late-change room
~~~~~~~~~~~~~~~~

The ECO sites, their spare flops and gates, and the spare-cell sea follow the full-size rules (see Late changes), with the settings below in flow/compact.tcl.
On a first compact layout the bias change missed setup by 7.4 ns at the threshold site.
The threshold register's clock leaf spans street C, and placement had pulled the site's spares 500 um east along it.
The change's gates, about 110 of them, were legalized around a 30 um box in a full street and spread over 700 um.

- The spares of each site are laid in lines of up to 120 um, four or five flops a line, beside the site's registers and held there as the sea's clusters are (``eco_spares_held``), so that placement cannot pull them along a long leaf.
- The whitespace boxes are 45 um square (``eco_whitespace``), so that each change's gates are legalized beside its site; every product has them since the stream-ingest change.
- A buffer that a change adds for the fanout limit is placed at the centre of the loads that it takes over, not in the site's box (``eco_fanout_at_loads``, every product since the stream-ingest change). The register file's read data reaches hrdata through both changes and the closure's spare multiplexer and buffer, and in the compact block the port buffers lie 150 to 300 um from the sites' boxes.
- The changes' cells abut (``eco_cell_padding`` 0): the closure change routes without a marker that way here.
- The read registers under the pin edges lie inside the macros' halos, and in the narrow streets the nearest cluster of the sea can miss them, so they count for the sea's reach too (``sea_halo_registers``).
- Registers move a few um after the clusters are placed. With the clusters aimed at 100 um the farthest register ended 104 um from a cluster, and at 95 um it ended at 100.0 um, so the clusters aim at 92 um (``sea_reach_placed``) and every register stays within 100 um.
- Clusters within 150 um of the hrdata, hreadyout, hresp and irq pins take the second set of 18 gates, as the clusters near the register file do, but not their three flops on free-running leaves (``sea_rich_ports``, every product since the stream-ingest change), because a change that ends at an output port lands there and needs gates.
- Each hrdata and irq port has a spare sg13g2_mux2_1 and sg13g2_buf_2 of its own just inside its pin (``sea_port_spares``), because a read-back change ORs its term in behind the port buffer and then drives the port anew. The pins are placed once, before these spares, and keep their places, so that the spares sit at them.
- Clusters added for gaps carry gates only (``sea_gap_flops``). With a flop in every cluster and the free-running flops near the outputs, the workload power rose from 5.36 to 5.70 mW.
- The layout stages time hrdata 2.0 ns tighter than its 5.0 ns output budget (constraints/dms_eye_compact_layout.sdc, which reads constraints/func.sdc and tightens only that delay), so that repair keeps room in the base for the glint and bias OR gates and the closure's multiplexer and buffer. The sign-off, the late changes' own timing and the hand-off views use constraints/func.sdc. With the budget alone the closure revision's read path kept +0.16 ns at sign-off on one layout and missed on another.

The changes' search for their box, and the ECO room check, take only the sites' boxes as whitespace, never a macro's halo.
For both products the ECO room check (``make eco-room``) also counts the free row area within 150 um of each site's centre against a change of 300 cells at the block's mean cell area, about 5,700 um2.
The compact sites have had 14,000 to 33,000 um2 free in the layouts built so far.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - compact, run r22
     - full size, run r20
   * - utilization, routed (make utilization)
     - 64.4%
     - 48.0%
   * - setup, slow corner, base
     - +0.957 ns (glint and bias +0.957 ns, closure +0.230 ns)
     - +0.968 ns
   * - hold, slow / fast
     - +0.281 / +0.071 ns
     - +0.283 / +0.049 ns
   * - clk_core insertion delay / skew, routed
     - 2.555 / 0.203 ns, SRAM clock pins at most 0.134 ns early
     - 2.530 / 0.178 ns
   * - delay and hold cells, at SRAM inputs / between registers
     - 1,629 / 251 (1,880 in all)
     - 1,672 / 215
   * - power, workload run
     - 5.618 mW, 3.27 mW of it in the clock network
     - 5.419 mW
   * - static IR drop, worst rail
     - 0.072%
     - 0.061%
   * - channel budget / router use, worst cut
     - 0.44 (street C) / 0.70 (street C, 324 of 463 tracks)
     - 0.21 / 0.75
   * - spare-cell sea, clusters / share of placed cells / farthest register
     - 222 / 3.13% / 95.8 um
     - 154 / 2.27% / 99.2 um
   * - ECO room, spare flops left after both changes at each site
     - 16, 16, 16, 32, 29
     - 16, 16, 16, 32, 29
   * - glint and bias, cells added / moved
     - 144 / 0 and 146 / 0
     - 144 / 0 and 146 / 0

Speed grade at 135 MHz
----------------------

The next SoC runs its ISP and clock spine at 135 MHz, so ``dms_eye_135`` is the full-size block with clk_core at 7.407 ns in functional mode.
The RTL, the glint, bias and closure patches, the outline, the floor plan, the pins, the power grid, the scan chains, the ECO sites and the spare-cell sea are those of the full size.
Every other figure of the specification holds as it is: 0.26 ns of setup and 0.05 ns of hold uncertainty, hclk at 10 ns, scan shift at 40 ns, the OCV derates, hold at the fast corner, the port budgets in ns against the mean clock arrival, insertion delay and skew, IR drop, layers and the ECO rules.
The bounds that the constraints set to one core period follow the period: the reset input, the scan ports and the crossing into clk_core.

The period comes from the product.
``make PRODUCT=dms_eye_135`` reads the functional clk_core period of signoff/dms_eye_135.limits.toml and passes it to every stage as CORE_PERIOD, and constraints/func.sdc takes it from there; a run without it stops at the constraints.
Each sign-off configuration names the same value in its functional mode, and the workload bench runs at it (``+period_ns=7.407``), so the power is measured at 135 MHz.
Synthesis runs at the product's period too.
The product's own settings are in flow/speed_135.tcl, read after flow/settings.tcl. They touch only the read path, the clock tree's SRAM branches, repair and the late-change region, and the full-size and compact products do not use them.

SRAM read path
~~~~~~~~~~~~~~

From the macro's slow-corner Liberty, A_CLK to A_DOUT takes 6.42 to 6.46 ns at the clock slews and the few fF of load that a register under the pin gives, and 6.78 ns with the 1.05 late derate.
The read register (sg13g2_sdfrbpq_1) needs about 0.33 ns of setup.
With ideal clocks the budget is then 7.407 - 0.26 - 6.78 - 0.33 = 0.04 ns for the wire and the clocks.
At 115 MHz the read registers packed two rows in pin order, so a register stood up to 160 um from its pin, and repair put a buffer and two inverters on A_DOUT (0.27 ns).
Three changes design the path:

- The two rows under each pin edge take alternate pins. The pins are 11.24 um apart and a register is 16.8 um wide, so every register then stands under its own pin, and the wire adds well under 1 ps.
- A_DOUT nets are left out of repair, so A_DOUT drives its register directly. The macro's Liberty gives A_DOUT a max_capacitance below any load, and the sign-off holds these pins to their tables' range instead (``[[timing.macro_pin]]``).
- The SRAM taps reach the clock pins 0.40 ns ahead of the register mean, against 0.13 ns at 115 MHz.

.. list-table::
   :header-rows: 1

   * - stage of the worst read, slow corner
     - budget
     - 135 MHz, routed (r24)
     - 115 MHz, routed (r20)
   * - launch clock at the SRAM clock pin, late derate
     - 0.40 ns before the register mean
     - 2.280 ns
     - 2.506 ns
   * - A_CLK to A_DOUT, late derate
     - 6.78 ns
     - 6.773 ns
     - 6.770 ns
   * - A_DOUT to the register
     - none
     - 0.001 ns
     - 0.265 ns
   * - capture clock at the register, early derate
     -
     - 2.362 ns
     - 2.291 ns
   * - setup time
     - 0.33 ns
     - 0.327 ns
     - 0.324 ns
   * - uncertainty, and the reconvergence credit
     - 0.26 ns
     - 0.260 ns, 0.109 ns
     - 0.260 ns, 0.108 ns
   * - slack
     - >= +0.10 ns (aim)
     - +0.237 ns
     - +0.968 ns at 8.695 ns

Useful skew on the SRAM branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage builds the SRAM branches early by design: each SRAM tap aims 0.40 ns before the mean arrival of the registers when the branches are balanced with pads, and no buffer goes in front of an SRAM clock pin unless it is more than 0.40 ns early.
What the offset costs and gains:

- Reads gain the full offset, less the OCV of the two unshared clock paths, about 0.11 ns.
- The SRAM inputs lose it in setup. Their worst path, a memory enable, keeps +4.88 ns.
- Hold at the SRAM inputs (0.85 to 1.05 ns at the slow corner) needs 0.40 ns less delay. The SRAM inputs take 1,199 delay cells and 385 hold buffers (1,584 cells), against 1,672 and 37 (1,709) at 115 MHz (r20), so the gain is 125 cells. At the tree stage the first layout at 7.407 ns took 983 delay cells in all, and the released one 1,268. The 1,821 delay and hold cells in all stay under the aim of 2,000; 237 of them lie between registers, against 215.
- It uses 0.40 of the 0.6 ns skew over every clk_core sink and leaves 0.2 ns for the registers above the mean. The clock report therefore holds the SRAM pins to at most 0.50 ns early and the registers alone to at most 0.25 ns of skew.
- It shortens the insertion delay of the SRAM pins, not of the registers, so the latest sink and the insertion delay stay those of the registers.

On the routed layout the SRAM pins come 0.310 to 0.429 ns before the register mean, the registers alone spread over 0.111 ns, every sink over 0.481 ns, and the insertion delay is 2.600 ns (``make clock-report``).
Review row R6 limited the early tap to 0.15 ns at 115 MHz, where the read kept about 1 ns without it and the register spread was taken as 0.3 ns. At 135 MHz the read needs the offset, and the clock report holds the spread that R6 feared (review row G2).

Logic, ports and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 115 MHz layout timed at 7.407 ns, fourteen endpoint groups had slack under 1.29 ns at 115 MHz: the ten SRAM read groups, three register groups of the integral builder (``low_four`` and ``high_four`` from ``plane_sel``, ``int1_wdata`` from ``carry``) and ``res_valid``, which the synchronised core reset gates.
Synthesis at 7.407 ns and repair after the tree to 0.25 ns of setup close the others without a change of the RTL (review row G3).
At 135 MHz the worst register-to-register path is the stage-exit decision into a lane's ``pass0`` register (+0.462 ns), the worst port path the reset's gating of ``res_valid`` (+0.480 ns), and the worst crossing +2.712 ns.
Repair keeps 0.25 ns where it can, not the 0.95 ns of 115 MHz, because the SRAM reads, which no repair shortens, have only about 0.28 ns.
The ports keep their budgets in ns, which leave 1.29 ns less inside the block.

Late changes
~~~~~~~~~~~~

The changes are the same scripts as at full size, and the ECO rules do not change.
Four things differed from release 1.3's full size, each set after a first layout at 7.407 ns showed its cause (run r23).
The region below Metal5, the free sites and the port spares hold in every product since the stream-ingest change (flow/settings.tcl); the tighter hrdata timing and the sea's aim stay in flow/speed_135.tcl.

- The closure revision is wiring alone, and its frozen layers include Metal5, but it reroutes about 200 whole nets of the register file and the result logic on Metal2 to Metal4. Three of them had short runs on Metal5 at first. So the nets whose pins all lie within 100 um of the cells of ``ahb_regs``, ``result_port`` and ``cdc_record`` (the sea's rich units), and which reach a named register of those units, a spare cell or a port, stay on Metal2 to Metal4 in the base (about 1,500 nets, flow/eco_region.tcl), and the glint and bias changes keep their own nets in that box below Metal5 too. Keeping every net of the box below Metal5 (4,742 nets) left the closure's global route congested there.
- Two output pins of the glint change's cells stood walled in by their abutting neighbours, so every cell that a change adds keeps a free site on either side (``eco_cell_padding``). The boxes are then 45 um square, as in the compact block, and the sites' spares are held in lines beside their registers (``eco_spares_held``), because with 30 um boxes the bias change's carry chain was legalised 750 um away, and with the larger boxes the threshold site's registers ended more than 150 um from theirs.
- The hrdata read path runs through the register file's read multiplexer, the glint and bias OR gates, the port buffer and the closure's spare multiplexer and buffer, and the three changes took 2.6 ns of it. Each hrdata and irq port has its own spare multiplexer and buffer at its pin, clusters near the bus outputs take the full set of gates, a change's fanout buffers go beside their loads, and the layout stages time hrdata 3.0 ns tighter than its 5.0 ns budget (constraints/dms_eye_135_layout.sdc, which reads constraints/func.sdc and tightens only that delay). The sign-off, the changes' own timing and the hand-off views use constraints/func.sdc.
- The sea's clusters aim at 92 um, as in the compact block, so that every register stays within 100 um of one after placement moves it.

Results
~~~~~~~

Figures of the 135 MHz grade are those of run r23j, a ``make signoff PRODUCT=dms_eye_135 SIGNOFF_FLAGS=--record`` of the layout that release 1.5 builds; the late-change paths are from ``make late-paths PRODUCT=dms_eye_135`` on the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - aim
     - 135 MHz, run r23j
     - full size at 115 MHz, run r20
   * - setup, slow corner
     - >= +0.10 ns base, glint and bias; >= +0.05 ns closure
     - +0.237 ns base, glint and bias (an SRAM read); closure +0.047 ns (hrdata[0] read-back, aim missed by 0.003 ns)
     - +0.968 ns; closure +0.093 ns
   * - hold, slow / fast; finish-stage hold ECO
     - >= 0; none
     - +0.213 / +0.067 ns; none (finish: hold 0.067 ns)
     - +0.283 / +0.049 ns; none
   * - delay and hold cells
     - under 2,000
     - 1,821: 1,199 delay cells and 385 hold buffers at the SRAM inputs, 72 and 165 between registers
     - 1,887
   * - clk_core insertion / skew over every sink, routed
     - <= 3.0 / <= 0.6 ns
     - 2.600 / 0.481 ns (tree stage 2.526 / 0.470 ns)
     - 2.530 / 0.178 ns
   * - skew over the registers alone, routed
     - <= 0.25 ns
     - 0.111 ns
     - 0.160 ns (release 1.2)
   * - SRAM clock pins against the register mean, routed
     - planned -0.400 ns, at most 0.50 ns early
     - -0.310 to -0.429 ns (tree stage -0.305 to -0.425 ns)
     - -0.120 ns at most
   * - power, workload run at 7.407 ns, typical corner
     - <= 6.4 mW
     - 6.380 mW base, 6.386 glint, 6.389 bias, 6.394 closure; 3.66 mW of the base in the clock network
     - 5.419 mW; 3.13 mW
   * - late-change paths, slow corner
     -
     - glint's gradient suppression +2.489 ns (``glint_threshold_q`` to ``sobel_glint``); the bias add ahead of the compare +1.890 ns (into ``stage_threshold_q``); read-back to hrdata +1.401 ns glint, +0.902 ns bias, +0.047 ns closure
     - closure read-back +0.093 ns
   * - spare-cell sea: farthest register / clusters / share
     - <= 100 um
     - 96.4 um / 224 / 3.26%
     - 99.2 um / 154 / 2.27%
   * - spare flops left after both changes, each site
     - >= 16
     - 16, 16, 16, 32, 29
     - 16, 16, 16, 32, 29
   * - glint and bias: cells added / moved
     - <= 300 / 0
     - 143 / 0 and 145 / 0 (35 and 32 spare flops reused)
     - 144 / 0 and 146 / 0
   * - closure: cells added, removed, moved; frozen layers; nets rerouted
     - 0; base layers, Metal5 and TopMetal1 kept; only changed nets
     - 0, 0, 0; kept; 204 rerouted, all among the 205 that change
     - 0, 0, 0; kept; 203 of 204
   * - utilization, routed
     -
     - 48.0%
     - 48.0%

Verification
------------

- A bit-exact Python reference model (model/) computes the record of each test case in tests/cases/ from synthetic frames and synthetic cascade tables that its own generator writes.
- A self-checking testbench, written from this specification apart from the RTL, compares every record with the model's and measures the throughput and latency figures.
- The sign-off command judges the testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in both modes, layout, power, IR drop, DRC and LVS.
- Own scripts cover the scan shift, a four-state reset check, utilization, clock insertion delay and skew, the channel budget and the router's use of it, and the floorplan and scan checks.

The bench of design.json stays at the ports, because gatesim runs it on the flat netlists and the mutants check on a flat copy of the RTL in which only the top's ports keep their names.
The builder clock checker and the gate checkers therefore run in the lane bench alone, and the mutant draw cannot see a clock gate held open.
Two survivors remain in the draws of release 1.1, and no bench run can catch either (run r14):

- The builder's clock gate held open (u_cascade.u_builder.busy stuck at 1 in build_active), in every revision. It changes power only, and the lane bench's builder clock checker fails on it.
- In the bias draw, candidate_y of the sequencer loaded in every cycle instead of at a decision. window_select reads candidate_y only at update, the cycle after the decision, when the mutant also holds the decision's row, so no output can differ. An equivalence check of the sequencer and window selection, all their other inputs free, proves the mutant equal from reset.
