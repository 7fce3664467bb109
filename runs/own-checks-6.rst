own-checks-6
============

The flat checks on the signed-off layouts (run top-final-8 with the
partition of run partition-route-17), in the build's clone at commit
dce4cdb, after the top's whole run top-signoff-11, whose netlists and
parasitics they read. ``make -o ...`` kept the layouts as built. 15:43 to
15:50.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS: setup +0.336 ns (func) and +0.344 ns (shift) at slow; hold in
       func +0.061, +0.106 and +0.042 ns and in shift +0.061, +0.106 and
       +0.006 ns at slow, typical and fast
   * - ``make hold-buffers``
     - PASS: shares 2.88% in the partition (1,012 cells) and 3.07% at the
       top (1,367 cells), against 10%; worst hold at fast +0.042 ns in the
       partition and +0.006 ns at the top. The check counts cells named
       ``hold*``, so the patch stage's 206 ``shift_hold`` delay cells are
       not in the top's share; they add roughly half a point
   * - ``make flat-clocks``
     - FAIL on 10 items: at slow ``clk_core`` skew 0.909 ns, insertion from
       the port 5.194 ns (``clk_core``) and 5.288 ns (``clk_smp``),
       crossing skew 1.003 ns; at typical ``clk_core`` skew 0.623 ns and
       crossing skew 0.615 ns; ``clk_scan`` skew 1.048, 0.737 and 0.648 ns
       at slow, typical and fast and insertion 5.333 ns at slow

Not run on this layout, for want of time before the session's end: scan
shift, four-state reset, TopMetal2 spacing, channel width, the hand-off
views and their comparison. Run own-checks-5 ran them on the layout of run
top-final-7 with its patch stage, which differs from this one only in the
patch stage's cells.
