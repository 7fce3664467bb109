partition-cts-3
===============

``make cts-partition`` after partition-route-1 had shown two nets with
slews of about 100 ns: the tie cell that holds every SRAM's bit masks and
delay pins and the unused resets, and scan_en. The stage now runs
repair_tie_fanout for both tie cells, and repair_design with scan_en's case
analysis lifted, before the clock tree::

   [INFO RSZ-0042] Inserted 2733 tie sg13g2_tiehi instances.
   [INFO RSZ-0042] Inserted 657 tie sg13g2_tielo instances.
   [INFO RSZ-0038] Inserted 575 buffers in 1 nets.

The electrical violations at global route fell from 6,773 to 202. The tree,
its balance and the repairs are otherwise as in partition-cts-2. Figures at
the slow corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-cts-2
     - partition-cts-3
   * - clk_core insertion max, mean (ns)
     - 2.348, 1.993
     - 2.263, 1.984
   * - clk_core skew (ns)
     - 0.525
     - 0.515
   * - clk_smp insertion max, mean (ns)
     - 2.133, 2.052
     - 2.132, 2.051
   * - clk_smp skew (ns)
     - 0.222
     - 0.223
   * - both domains together (ns)
     - 0.525
     - 0.515
   * - setup WNS, slow (ns)
     - 0.000 (slack +0.109)
     - 0.000 (slack +0.081)
   * - hold, slow and fast (ns)
     - 0.023, 0.025
     - 0.038, 0.033
   * - hold buffers, share of cell area
     - 280, 0.90%
     - 260, 0.79%
   * - cells, cell area (um2), utilization
     - 31,666, 508,934, 60.0%
     - 35,603, 537,082, 63.3%

One tie cell for each load costs 3,390 cells and about 24,600 um2, 4.6% of
the cell area. repair_tie_fanout's -max_fanout would share them, and is
the next change to try. The fast corner's hold is from the same session as
the slow one. Shift mode was not timed (see partition-cts-1).
