partition-rc-4
==============

As run partition-rc-3, with the capacitance times 1.6 instead of 1.5 and the
partition's hold margin at 0.15 ns instead of 0.04, to reach the rest of the
setup miss and the hold misses that the heavier estimates left. Copy of the
repository at commit e9da7a4; ``make final-partition``, then ``signoff run
--only slack,electrical,antenna,routing,clocks``. Not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run partition-rc-3 (1.5, 0.04 ns)
     - This run (1.6, 0.15 ns)
   * - Cells after the tree, setup (flow)
     - 36,595, -0.050 ns
     - 37,458, -0.755 ns
   * - Cells at global route, setup (flow)
     - 36,975, -0.695 ns
     - 38,043, -2.352 ns
   * - Sign-off setup, func, slow
     - -0.591 ns (5 endpoints)
     - -0.964 ns (``u_fit_engine.u_fit_lane_0.derivative_residual_stage[2]``
       to ``derivative_product_low[23]``)
   * - Sign-off hold
     - -0.136 ns slow, -0.066 ns fast in func
     - -0.028 ns slow, -0.097 ns fast (47 endpoints) in func; -0.205 ns in
       shift at slow on the ADC inputs
   * - Slew, capacitance (slow)
     - 3 and 0 pins
     - 0 and 1 pin
   * - Antenna nets
     - 4
     - 7

The larger hold margin's buffers cost setup across the fit engine and did
not remove the hold misses at fast; both clock buffers of
``u_trigger_queue.entry_clk`` again drive 16 sinks against the fanout limit
of 8. The flow takes 1.5 and keeps its hold margin (run partition-route-7).
