r01: trial netlist at eight pupil lanes
=======================================

The first synthesis of the whole RTL, with the planned ``PUPIL_LANES`` = 8, gave 44,639 cells and 9,519 registers, 40% over the 32,000-cell estimate.
The cascade engine (about 14,000 cells) and the eight pupil lanes (about 15,600) make most of it.
We placed it on the planned floorplan to see timing and congestion before choosing the lane count.

Findings
--------

- Placement legalized at 46.3% utilization with no macro or pin violation.
- Setup at the slow corner after placement repair: WNS +0.76 ns, TNS 0.
- Hold with ideal clocks: -0.71 ns, all at SRAM address, data and mask pins, as the SRAM hold budget predicts.

Decision
--------

A second synthesis at 4 lanes gave 37,653 cells, the nearest to the estimate in the accepted range of 4 to 12, so the block is built with 4 lanes (commit d39ca74).
A fit then takes 6,166 cycles, well inside the analysis budget.
