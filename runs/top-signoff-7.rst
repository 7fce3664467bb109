top-signoff-7
=============

A whole sign-off run of the top of run top-final-6 (this session's
floorplan on the partition of run partition-route-13), at commit e49a5f3 in
the build's clone, ``signoff run signoff/tfp_top.toml -j 6 --out
build/signoff-top6``, without ``--record``. The feed points in that commit
were the ones written from the layout of run top-final-3. Started 11:42,
about 25 minutes.

Verdict: SIGNOFF FAIL, 23 passed; failed grid, ir, clocks and record; open
antenna, slack, electrical and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - drc, lvs, routing
     - pass
     - first time at the top with the 40% notch
   * - slack (setup)
     - pass, +0.482 ns (+0.194 ns in run top-signoff-6)
     -
   * - slack (hold)
     - func passes at every corner; shift -0.586 ns at slow (19 endpoints),
       -0.218 ns at typical (11), -0.114 ns at fast (94)
     - the shift stage repairs on placement estimates; the worst is a FIFO
       synchronizer's first stage, ``u_event_fifo.u_written_sync.stage1[0]``
   * - grid
     - VSS: 119 pins and shapes cut off
     - the notch clips the followpin on the strip's top row edge, and the
       west entry segment's cells (the ADC input buffers of P0) had no rail
   * - ir
     - error
     - VSS not in one piece, and one feed point of the old layout on no wire
   * - clocks
     - clock-pin slew 341.5 ps against 150 at typical, one pin
     - lockup latch ``scan_lockup_4_13`` on a level-3 net of ``clk_ro``'s
       tree, 0.8 mm from its driver
   * - electrical
     - 17 pins over the slew limit, one over capacitance
     - the ``test_mode`` net (5.6 ns at the clock muxes' select pins at
       slow), held by case analysis so that no repair saw it; the ``clk_ro``
       mux driving 390 fF
   * - antenna
     - 4 nets, ratios 213 to 319 against 200
     - left after the final stage's two rounds
   * - levels
     - open
     - the partition's report in that build says FAIL (partition-signoff-8)
   * - record
     - fail
     - a run without ``--record`` compares its figures with the recorded
       ones of run top-signoff-6

.. code-block:: text

   fail connected/VSS: 119 pins and shapes are cut off: FILLER_291_0/VSS, input12880/VSS, input12891/VSS, ...
   fail slew/func/typ_1p20V_25C: 341.5 ps (at most 150), scan_lockup_4_13/GATE_N; 1 of 5866 pins over
   fail slew/func/slow_1p08V_125C: 17 pins over; worst ANTENNA_306/A 5.621 ns (at most 2.507)
   fail hold/shift/slow_1p08V_125C: -0.58612 ns, u_event_fifo.written_gray[0] to u_event_fifo.u_written_sync.stage1[0]; 19 of 12138 endpoints

Each of these is answered by the top's new patch stage (``flow/patch.tcl``)
on the routed database, which the next top run carries. The figures of this
run are not in ``runs/signoff.csv``.
