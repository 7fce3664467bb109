top-cts-2
=========

The top's clock-tree stage of commit 9752063 on the top of top-place-2, that
is around the 1,209.6 x 1,115.10 um partition. The partition's views were
written in a copy of the flow from the clock-tree database of
partition-floorplan-2 (variant h), one session per corner, with propagated
clocks and placement parasitics, because its routed database did not exist
yet. Figures are at the slow corner with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1 (earlier outline)
     - top-cts-2
     - Limit
   * - clk_core flat insertion (ns)
     - 5.009
     - 5.073
     - 5.1
   * - clk_core flat skew (ns)
     - 0.578
     - 0.689
     - 0.6
   * - clk_smp flat insertion, skew (ns)
     - 4.962, 0.276
     - 4.929, 0.263
     - 5.1, 0.6
   * - Partition pins, clk_core (ns)
     - 2.885 to 2.952
     - 2.494 to 2.613
     -
   * - clk_apb, clk_ro skew (ns)
     - 0.279, 0.488
     - 0.155, 0.350
     - 0.6
   * - adc_clk against the clk_smp window middle (ns)
     - +0.113
     - +0.039
     -
   * - Setup WNS (ns)
     - -3.033
     - -2.945
     - 0
   * - Hold slow, fast (ns)
     - +0.017, +0.025
     - +0.073, +0.035
     - 0
   * - Utilization of spine and top region
     - 61.0%
     - 60.7%
     -

The wider partition's own clk_core tree spreads over 0.55 ns, so its
window in the views is wider than before, and the top's registers, balanced
to the window's middle, leave 0.689 ns of flat skew. The flat figure here is
the stage's own estimate from the views' clock-tree arcs, not the flat check
of ``scripts/flat_timing``, which needs the routed levels. The setup misses
are the scan links of top-cts-1.

Not done: routing of the top. Its global route on this database ran for over
an hour without finishing and was stopped at the end of the session.
