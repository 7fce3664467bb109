partition-route-7
=================

The partition from its floorplan to final.gds and its views by ``make
views-partition`` and ``make final-partition`` in the build folder, on the
flow of commit 1cf28dd: the platform's wire capacitance times 1.5 in every
stage after the floorplan (``flow/setup.tcl``), as trialled in run
partition-rc-3, whose figures this run repeats cell for cell. Synthesis is
unchanged (its key held). Threads: 4 up to the route stage, 8 in detailed
routing; about 25 minutes to final.gds, and 3 more for the views.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own estimate, slow)
     - Run partition-route-6
     - This run
   * - After repair: cells, utilization, setup
     - 30,329, 54.0%, 0.000 ns
     - 31,034, 55.1%, -0.005 ns
   * - After the tree: cells, setup, hold slow and fast
     - 35,871, -0.043 ns
     - 36,595, -0.050 ns, +0.019 and -0.021 ns
   * - Tree (flow): clk_core insertion, skew; clk_smp
     - 
     - 2.708 ns, 0.655 ns; 2.578 ns, 0.256 ns
   * - Global route: overflow, repair
     - none; repaired
     - none; 110 buffers for slew and capacitance, 44 for setup (``Unable
       to repair all setup violations``), 195 hold buffers, 44 diodes
   * - Global route: cells, utilization, setup, hold slow and fast
     - 36,189, 64.3%, -0.754 ns
     - 36,975, 65.5%, -0.695 ns, +0.070 and +0.038 ns
   * - Detailed routing
     - clean
     - clean (0 violations)

The top was not built again on this partition in this session: its layout
(run top-final-2) holds the partition of run partition-route-6, and its
stage keys now call for a new run from the floorplan.
