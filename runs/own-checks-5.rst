own-checks-5
============

The project's own checks on the layout of run top-final-7 with its patch
stage (commit ae13fe8) and the partition of run partition-route-16, in the
build's clone at commit 2274265, after the top's whole run top-signoff-10,
whose netlists and parasitics the flat checks read. ``make -o ...`` kept
the layouts as built. 14:50 to 15:34.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - FAIL: setup +0.339 ns (func) and +0.329 ns (shift) at slow; hold
       passes in func at slow, typical and fast (+0.076, +0.105, +0.041 ns)
       and in shift at slow and typical (+0.076, +0.073 ns); shift at fast
       -0.010 ns on one endpoint (``u_event_fifo.u_release_pointer_sync.stage1[7]``),
       as sign-off found
   * - ``make flat-clocks``
     - FAIL on 9 items: at slow ``clk_core`` skew 0.871 ns and insertion
       from the port 5.194 ns, ``clk_smp`` insertion 5.254 ns, crossing
       skew 0.930 ns; ``clk_core`` skew 0.609 ns at typical; ``clk_scan``
       skew 0.978, 0.698 and 0.635 ns at slow, typical and fast (4.324 ns
       at slow in run own-checks-4) and insertion 5.301 ns at slow. Every
       other clock, corner and partition item passes, among them the
       partitions' insertion (at most 3.0 ns) and the shift-mode pin skew
       between their two clock pins (at most 0.096 ns against 0.25).
   * - ``make hold-buffers`` (run again after the flat timing, which the
       first call lacked)
     - FAIL on one item: shares 2.89% (partition) and 3.07% (top) against
       10%; worst hold at slow +0.076 / +0.078 ns, typical +0.106 / +0.073
       ns, fast +0.041 / -0.010 ns (partition / top), the miss in shift
   * - ``make scan-shift``
     - FAIL on structure only: every chain shifts (2 in the partition, 8 at
       the top, 2,334 to 2,342 cells with 5 lockup latches each); the check
       counts ``u_clock_reset.u_smp_divider`` as a scan cell on no chain,
       which it is by design, since the divider stays out of the chains
   * - ``make reset-x-final``
     - PASS
   * - ``make tm2-spacing``
     - PASS
   * - ``make channel-width``
     - PASS: 29.76 and 26.46 um
   * - ``make handoff``
     - built (the views in ``build/handoff/``, not committed)
   * - ``make handoff-compare``
     - FAIL on the ADC group only (10 items): the block's model against
       flat timing differs by up to 0.50 ns at ``adc_data[159]`` and
       ``adc_data[106]``; readout, APB, sync and scan agree within 1 ps on
       inputs, and outputs are 0.05 to 0.17 ns pessimistic

Not run on this layout: the formal proofs and the soak (no RTL change).
The flat checks were not run on the layout of run top-final-8.
