partition-rc-1
==============

A trial, in a copy of the flow at commit c5f91f8, of estimates nearer to
sign-off's extraction (run partition-signoff-1): every stage after the
floorplan took the platform's layer and wire capacitances times 1.5 and
20 ohm a cut on Via1 to Via4, the value that sign-off extracts with. The
floorplan stage kept the platform's values. Stopped in detailed routing;
nothing was taken.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, flow's own estimates)
     - Committed flow (run partition-route-5)
     - Trial
   * - After repair: cells, utilization
     - 30,165, 53.8%
     - 31,038, 55.0%
   * - After the tree: cells, setup, hold slow and fast (ns)
     - 35,746, 0.000, +0.062, +0.039
     - 36,451, -0.162, +0.012, +0.028
   * - Global route: overflowed gcells
     - none
     - 55
   * - Global route: setup, clk_core skew (ns)
     - -1.532, 0.396
     - -8.185, 2.251

The heavier estimates cost 900 cells before routing, and global routing then
kept 55 overflowed gcells, so the route stage skipped its repair and the
clock tree read 2.25 ns of skew there. The factor of 1.5 rests on two nets
(run partition-signoff-1); a fit per layer of the flow's estimates against
sign-off's SPEF is the next step, not done here.
