own-checks-3
============

The project's own checks on the final layouts of runs partition-route-6 and
top-final-2, with the flow and scripts of commit 2180cce. Flat timing and
clocks read the final netlists and sign-off's SPEF of runs
partition-signoff-3 and top-signoff-4 (``FLAT_*`` variables), both modes at
the slow, typical and fast corners, three sessions at a time.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``scripts/scan_shift``, Verilator)
     - PASS: both chains of the partition (1,606 and 1,604 flops) and all
       eight chains of the top (2,329 to 2,337 flops, 5 lockup latches each,
       through the partitions' chains), 500 s for the top
   * - Four-state reset (``scripts/reset_x`` on the final netlists)
     - PASS: no output unknown after reset; every ``scan_out`` bit is now
       known (run own-checks-1: all eight unknown)
   * - Plain channels (``scripts/channel_width``)
     - PASS: 29.76 um between P0 and P1, 26.46 um between P2 and P3
   * - TopMetal2 spacing (``scripts/tm2_spacing`` on the top's GDS)
     - PASS: 6,005 TopMetal2 shapes, none wider than 5 um
   * - Hold-buffer share (``scripts/hold_buffers``)
     - shares PASS: partition 1.28% (427 buffers), top 1.57% (680 buffers);
       worst hold slack FAIL at every corner, from shift mode
   * - Flat timing, func (slow, typical, fast)
     - setup -2.658 ns at slow (278 endpoints, in each partition's
       configuration read path; the top -2.356 ns); hold -0.025, -0.008 and
       -0.040 ns
   * - Flat timing, shift
     - setup passes (0.560 ns at slow); hold -0.495, -0.294 and -0.194 ns
       (134, 114 and 539 endpoints)
   * - Flat clocks, func at slow
     - clk_core skew 0.994 ns FAIL (run own-checks-2: 1.217), clk_core
       insertion from the port 5.285 ns FAIL (limit 5.1), clk_smp skew 0.461
       ns and insertion 4.996 ns PASS, crossing skew 0.696 ns FAIL (1.201),
       insertion inside each partition 2.36 to 2.52 ns PASS, clk_apb and
       clk_ro PASS
   * - Flat clocks, func at typical and fast
     - clk_core skew 0.634 ns FAIL at typical; everything passes at fast
       (crossing skew 0.404 ns)
   * - Flat clocks, shift
     - clk_scan skew 4.649, 2.829 and 1.912 ns FAIL; insertion from the port
       5.702 ns FAIL at slow

The flat setup miss in the partitions (-2.658 ns) is smaller than the
partition's own run (-3.222 ns), where ``cfg_addr`` arrives at its 3.5 ns
budget; flat, the top's driver sets its arrival. The shift-mode hold misses
are the synchronizer inputs between domains, which only the shift mode
times. clk_scan reaches every domain through the test clock muxes, whose
trees are balanced per domain and not against each other.
