r03: SRAM mask pins tied high
=============================

With the A_BM pins of the unmasked memories tied high, the flow reran from synthesis to GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - cells after synthesis
     - 37,659
     - 37,174
   * - registers
     - 8,651
     - 8,139
   * - hold delay cells
     - 2,557
     - 1,540
   * - setup WNS after the clock tree
     - +0.92 ns
     - +0.90 ns
   * - hold WNS after the clock tree
     - +0.10 ns
     - +0.10 ns
   * - router violations
     - 0
     - 0

Before placement repair the worst path is the integral builder's pixel prefix sum behind the five-way plane read mux (``u_cascade.u_builder.high_four[9]``, -2.56 ns).
Gate sizing and buffering close it to +1.02 ns at placement, so the RTL was left as it is.

The clock report over every clk_core sink at the slow corner:

.. code-block:: text

   clock_tree_report: 7719 register and 10 SRAM clock pins of clk_core at the slow corner
   clock_tree_report: insertion delay 2.979 ns (limit 3.0), earliest 2.549 ns, register mean 2.722 ns
   clock_tree_report: skew 0.430 ns over every sink (limit 0.6)
   clock_tree_report: SRAM clock pins at most 0.051 ns early (limit 0.15)

The insertion delay is only 21 ps inside its limit, and earlier runs moved by 0.3 ns with the buffer distance of the tree builder.
The planned trunk along the east edge and the streets is not built yet, and the stock builder grows the tree from the pin.
