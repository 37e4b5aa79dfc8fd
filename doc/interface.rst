dms_eye interface
=================

dms_eye has two clock domains.
clk_core (115 MHz) runs the ISP stream ports, the result port and the analysis.
hclk (100 MHz) runs the AHB-Lite slave, the register file and the interrupt.
The two are asynchronous, and everything that crosses goes through a synchronizer or a four-phase handshake.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - core clock, north-east corner
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - hclk
     - in
     - 1
     -
     - AHB clock, south edge
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, released in step with hclk
   * - s_axis_plane_tdata
     - in
     - 16
     - clk_core
     - search plane, two pixels a beat, left pixel in bits 7:0
   * - s_axis_plane_tvalid
     - in
     - 1
     - clk_core
     -
   * - s_axis_plane_tready
     - out
     - 1
     - clk_core
     - high outside reset
   * - s_axis_plane_tlast
     - in
     - 1
     - clk_core
     - last beat of a line
   * - s_axis_plane_tuser
     - in
     - 1
     - clk_core
     - first beat of a frame
   * - s_axis_frame_tdata, _tvalid, _tready, _tlast, _tuser
     - as plane
     -
     - clk_core
     - full frame, 320x240, 160 beats a line
   * - res_data
     - out
     - 64
     - clk_core
     - result record
   * - res_valid
     - out
     - 1
     - clk_core
     -
   * - res_ready
     - in
     - 1
     - clk_core
     -
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - level, active high
   * - scan_en, test_mode
     - in
     - 1
     -
     - 0 in functional mode
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8
     -
     - scan chains 0 to 6 on clk_core, chain 7 on hclk

Stream ports
------------

A beat is accepted when tvalid and tready are both high.
tready is high whenever rst_core_n is high and the core is out of reset, so beats are never held off.
Frame format, pairing, parity and stream errors are given in the specification (doc/plan.rst, Frame timing and analysis phases).
Beats outside a paired frame, and all beats of odd or dropped frames, are accepted and discarded.

Framing is checked on each stream alone.
After a stream error the stream's beats are discarded until its next tuser, and only the first beat after a completed frame counts as an error.
A tuser inside a frame is one error and also starts a frame.
The frame counter advances at the first start of frame of every pair, including one whose partner never comes, and the pair takes the value before the increment.
A second start on the same stream while the pairing window is open is a pairing error and opens a new pair.
If a second start on one stream and a start on the other fall in one cycle while the window is open, the open pair ends with a pairing error and a new pair opens; which of the two starts the new pair takes as its own is free.
STREAM_ERRORS adds one for every stream error and every pairing error; a time-out is not counted there.
A beat adds at most one to STREAM_ERRORS, whatever rules it breaks.

Result port
-----------

res_data is valid while res_valid is high and is taken when res_ready is also high.
The queue holds two records, and res_valid stays high while it is not empty.
A record that finds both entries full is dropped, counted in RECORDS_DROPPED and reported by IRQ_STATUS bit 2, even if an entry leaves in the same cycle.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - face_x
     - face window x in the plane (0 to 136)
   * - 14:8
     - face_y
     - face window y in the plane (0 to 96)
   * - 15
     - face_valid
     - a window passed the face cascade
   * - 22:16
     - left_pupil_x
     - left pupil, eye band column (patch x + cx)
   * - 27:23
     - left_pupil_y
     - left pupil, eye band row (patch y + cy)
   * - 31:28
     - left_open
     - left openness, 1 to 15
   * - 38:32
     - right_pupil_x
     - right pupil, eye band column
   * - 43:39
     - right_pupil_y
     - right pupil, eye band row
   * - 47:44
     - right_open
     - right openness
   * - 50:48
     - gaze
     - gaze region, 0 to 7
   * - 51
     - left_valid
     - left eye found
   * - 52
     - right_valid
     - right eye found
   * - 53
     - budget
     - the face or eye pass was cut by its budget limit
   * - 54
     - stream_error
     - the analyzed pair had a stream or pairing error
   * - 55
     - stream_timeout
     - ingest did not finish within the ingest limit
   * - 63:56
     - frame
     - frame counter of the analyzed pair, modulo 256 (always even)

Fields of an eye that was not found, and every field but the flags and frame of an error record, are zero.

AHB-Lite slave
--------------

Only 32-bit transfers (hsize = 2) at word addresses are supported.
Any other size ends with an ERROR response.
A transfer is taken when hsel, hready and htrans[1] are high.
Register accesses complete with no wait state.
Accesses to core space (0x0100 to 0x2FFF) cross to clk_core and complete with wait states, OKAY or ERROR.
Addresses not listed read as zero and ignore writes, in core space too (0x0124 to 0x0FFF).
A wrong size or an unaligned address ends with ERROR at once, also while a commit is in flight.
Writes to read-only registers are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - CTRL
     - RW
     - 0
     - 0 enable
   * - 0x0004
     - COMMIT
     - W
     - 0
     - 0 commit the configuration set (reads 0)
   * - 0x0008
     - STATUS
     - R
     -
     - 0 idle, 1 core ready, 2 record valid, 3 commit busy
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 record, 1 error record, 2 record dropped
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - 2:0 as IRQ_STATUS
   * - 0x0014
     - BUDGET_INGEST
     - RW, set
     - 2,000,000
     - 21:0 cycles
   * - 0x0018
     - BUDGET_FACE
     - RW, set
     - 3,400,000
     - 21:0 cycles
   * - 0x001C
     - BUDGET_EYE
     - RW, set
     - 3,780,000
     - 21:0 cycles
   * - 0x0020
     - GAZE_X
     - RW, set
     - 0x0006_00FA
     - 7:0 X0, 15:8 X1, 23:16 X2, signed
   * - 0x0024
     - GAZE_Y
     - RW, set
     - 0
     - 7:0 Y0, signed
   * - 0x0028
     - GLINT_THRESHOLD
     - reserved
     - 0
     - reads 0 in the base revision
   * - 0x002C
     - EYE_BIAS
     - reserved
     - 0
     - reads 0 in the base revision
   * - 0x0030
     - RECORD_LO
     - R
     - 0
     - bits 31:0 of the newest record; the read also holds bits 63:32
   * - 0x0034
     - RECORD_HI
     - R
     - 0
     - bits 63:32 held by the last RECORD_LO read

IRQ_STATUS bits are set by the events and cleared by writing ones.
Bit 1 is set by a record with stream_error or stream_timeout; the budget flag alone does not set it.
irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

Core registers
~~~~~~~~~~~~~~

Core registers are read through the handshake at any time the core is out of reset.
Each holds its figure for the last completed analysis, except the three event counters, which count since the core's reset.
The performance counters are 22 bits wide (16 for PERF_FIT_CYCLES) and the event counters 24 bits, wrapping; the bits above read 0, and writes are ignored.
PERF_ANALYSIS_CYCLES is E - F - 3, where F is the clk_core edge that takes the pair's first beat and E the edge that writes the record into the queue.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - meaning
   * - 0x0100
     - PERF_PAIR_CYCLES
     - cycles in which two window groups were in flight
   * - 0x0104
     - PERF_PAIR_SLOTS
     - feature slots issued in those cycles
   * - 0x0108
     - PERF_TURN_CYCLES
     - cycles the engine waited for band turns
   * - 0x010C
     - PERF_TAIL_CYCLES
     - cycles a lone group ran at a row's end
   * - 0x0110
     - PERF_FIT_CYCLES
     - cycles of the last pupil fit, from the cycle of its start through the cycle of its done; 0 after an analysis that ran no fit
   * - 0x0114
     - PERF_ANALYSIS_CYCLES
     - first pixel to the record's entry into the queue
   * - 0x0118
     - FRAMES_DROPPED
     - even pairs not analyzed because the core was busy
   * - 0x011C
     - RECORDS_DROPPED
     - records lost to a full queue
   * - 0x0120
     - STREAM_ERRORS
     - stream and pairing errors

Cascade tables
~~~~~~~~~~~~~~

FEAT0 lies at 0x1000 to 0x1FFF and FEAT1 at 0x2000 to 0x2FFF.
Table word w (64 bits) is reached at base + 8 w (bits 31:0) and base + 8 w + 4 (bits 63:32).
A write changes only its half, through the SRAM's bit mask.
Table accesses are served only while the core is idle (see below).

.. list-table::
   :header-rows: 1

   * - memory
     - words
     - content
   * - FEAT0
     - 2f, 2f + 1, f in 0 to 191
     - subset mask bits 0-63 and 64-127 of feature f
   * - FEAT1
     - 2f, 2f + 1, f in 0 to 191
     - subset mask bits 128-191 and 192-255 of feature f
   * - FEAT0
     - 384 + f, f in 0 to 127
     - geometry and leaves of face feature f
   * - FEAT1
     - 384 + (f - 128), f in 128 to 191
     - geometry and leaves of eye feature f
   * - FEAT1
     - 448 + s, s in 0 to 31
     - bits 15:0: threshold of face stage s, signed
   * - FEAT1
     - 480 + s, s in 0 to 31
     - bits 15:0: threshold of eye stage s, signed

Face features are 0 to 127 and eye features 128 to 191, each cascade starting at its first feature and running to the feature marked last-of-cascade.
Stages are numbered from 0 in the order their last features appear.
The feature marked last-of-cascade also closes its stage, and a cascade with no such mark ends at its table's last feature (127 or 191).
A stage number above 31 wraps to its threshold word modulo 32.

.. list-table::
   :header-rows: 1

   * - geometry word bits
     - field
   * - 4:0
     - bx
   * - 9:5
     - by
   * - 12:10
     - bw - 1
   * - 15:13
     - bh - 1
   * - 25:16
     - leaf0, signed
   * - 35:26
     - leaf1, signed
   * - 36
     - last feature of its stage
   * - 37
     - last feature of the cascade
   * - 63:38
     - zero

A table must keep every block inside the window (bx + 3 bw <= 24, by + 3 bh <= 24 for the face and 16 for the eye).

Configuration set
~~~~~~~~~~~~~~~~~

BUDGET_INGEST, BUDGET_FACE, BUDGET_EYE, GAZE_X and GAZE_Y form the configuration set.
Writing COMMIT sends the written set to the core, which keeps it as the committed set.
Each analysis loads the committed set at its start, so a half-written set is never used and a set committed during an analysis applies from the next one.
While a commit is in flight (STATUS bit 3), accesses to COMMIT and to the set's registers wait with hreadyout low until it completes.
CTRL.enable is not part of the set and reaches the core through a synchronizer.
A COMMIT write while the core is not ready (STATUS bit 1 clear) ends with ERROR, and a COMMIT write with bit 0 clear does nothing.
The set is copied into a hold register when COMMIT is written, so an hresetn during a commit cannot send a mixed set.

Records and status in hclk
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new record crosses to hclk, where it replaces RECORD_LO/HI, sets STATUS bit 2 and sets IRQ_STATUS bit 0 (bit 1 too for a record with any error flag).
A RECORD_LO read copies the high word into a hold register that RECORD_HI returns, so the two reads give one record even when a new one arrives between them.
STATUS bit 2 is set by the first record that reaches hclk after hresetn and is cleared only by hresetn.
STATUS bit 0 (idle) and bit 1 (core ready) come from the core through synchronizers.
A STATUS read in the first hclk cycle after hresetn returns bits 0 and 1 as 0, while their synchronizers refill.
With CTRL.enable clear, STATUS.idle is set only once the core is idle and has seen the enable low, so a table access made after it reads 1 is served.
Core registers and table words read back 4 clk_core cycles after the core takes the request, plus the synchronizer delays in both directions, about 10 to 12 hclk cycles of wait states in all.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table access while an analysis runs
     - ERROR response; the table is unchanged and the analysis goes on
   * - table access while idle
     - served; the next analysis waits until it completes (that frame counts in FRAMES_DROPPED if its start of frame arrives meanwhile)
   * - enable cleared as a start of frame arrives
     - the order is free: the pair is analyzed in full or not at all; a table access made after software sees STATUS.idle is served
   * - enable cleared during an analysis
     - the analysis finishes and sends its record; no further analysis starts
   * - commit at the same time as an analysis start
     - the order is free: the analysis uses either the old or the new committed set, never a mix
   * - new record with the result queue full
     - the new record is dropped and counted; the two queued records are kept
   * - new record while the previous one is still crossing to hclk
     - the newer record follows once the crossing is free; RECORD_LO/HI end with the newest
   * - even pair while an analysis still runs
     - not analyzed, counted in FRAMES_DROPPED, if the pair's first beat is taken before the edge two cycles before the previous record enters the queue; from that edge on it is analyzed
   * - core register read during an analysis
     - served
   * - any core-space access while the core is in reset
     - ERROR response

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - clk_core side
     - hclk side
   * - rst_core_n low
     - tready and res_valid fall at once; the core clears at the third clk_core edge; the queue empties; the frame counter, the last face box and the committed set return to their reset values; the cascade tables keep their contents
     - registers keep their values; a core-space access in flight ends with ERROR; new core-space accesses end with ERROR until STATUS.core_ready returns
   * - rst_core_n high
     - the core is ready after two clk_core edges; a beat in the first cycle after that is taken, and dropped until a pair forms
     - STATUS.core_ready rises two hclk cycles later; core-space accesses are then served
   * - hresetn low
     - keeps running; an analysis in progress finishes, and records keep flowing to res_data; the disabled enable stops further analyses
     - every register returns to its reset value; an access in flight is abandoned
   * - hresetn high
     - a record waiting to cross is delivered
     - a transfer in the first cycle is taken; a core-space access waits until the core has dropped the acknowledge of any access that the reset cut off
