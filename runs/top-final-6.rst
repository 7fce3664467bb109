top-final-6
===========

The top on the partition of run partition-route-13, with this session's
floorplan and clock tree: ``make final-top`` at commit e49a5f3 in a clone of
its own, four threads, eight in detailed routing, started 05:12.

Changes from run top-final-3
----------------------------

* The notch at 40% of the width (1,601.76 um), the top region 1,140.0 um.
* Entry rows in the strip above P0 and P1, kept blocked through global
  placement and opened before legalization; a buffer at every port.
* The FIFO SRAM pair at the top region's north edge (run top-final-5).
* Clock tree: root buffer at ``clk_core``, a ``clk_core`` hub repeater
  matched to the ``clk_smp`` one, the clock wire estimate from sign-off's
  extraction, leaf trim, SRAM clocks ahead of their launching registers, the
  APB and readout test clocks 0.15 ns after ``clk_core`` in shift, the
  divider out of the scan chains.
* The shift stage, and setup repair by sizing only at global route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ns, flow, slow)
     - Hold slow / fast (ns, flow)
   * - place
     - 28,674
     - 53.9%
     - -1.052
     - (before the tree)
   * - repair
     - 29,410
     - 54.8%
     - 0.000
     - (before the tree)
   * - cts
     - 36,776
     - 66.2%
     - -0.168
     - +0.115 / +0.038
   * - shift
     - 37,762
     - 67.7%
     - (shift mode)
     - +0.070 / +0.032
   * - route
     - 38,089
     - 68.2%
     - -0.427
     - +0.181 / +0.040

* Repair: 147 input and 108 output port buffers; ``adc_clk``'s port buffer
  taken out again as a clock port's. Global placement kept out of the entry
  rows, and legalization found a row for every cell.
* Tree stage: the eight partition pins within 2.181 to 2.261 ns at the flow's
  estimate with at most one balance buffer each (seven to ten in run
  top-final-3); the top's ``clk_core`` registers over 0.313 ns; 90 hold
  buffers. The flow's flat figures from the partition's view (insertion
  5.116 ns, skew 1.166 ns) take the view's minimum clock tree path, 1.66 ns,
  which the partition's clock gates set, and so read wider than the
  registers.
* Shift stage: 985 endpoints missed hold in shift, 986 hold cells (1,188 in
  the trial of run top-final-5 before the test clocks' lag).
* Route stage: no global-routing overflow in five minutes, no rebuffer
  string, setup -0.427 ns on the global routes after sizing.
* Detailed routing, violations after each iteration::

    29058 14744 13787 1868 664 382 346 255 82 46 4 1 1 1 1 0

  16 iterations, 07:18 (34,000 violations and 25 minutes in the first two
  iterations; 0 at iteration 16).
* Antenna repair after detailed routing: ``Found 70 net violations``.
  Round 1 placed diodes and routed again::

    4950 802 662 142 113 67 62 62

  then ``1 1 1 0``, with 14 nets still over the ratio after it (08:03).
  The session ended in round 2. The final stage was run again from the
  routed database in the next session (08:21 to 11:41, the same commit and
  thread count): detailed routing again ended at 0 violations, the first
  antenna round left 14 nets and the second 4 (``Found 4 net violations``).
* Final database: 38,239 cells, 68.2%; the flow's figures on global-route
  estimates are setup -0.125 ns and hold -0.154 / -0.336 ns at slow / fast,
  which sign-off does not confirm (run top-signoff-7).

Sign-off of this layout
-----------------------

Run top-signoff-7, a whole run in a folder of its own, without
``--record``: SIGNOFF FAIL, 23 checks passed. DRC and LVS pass, and setup
passes by 0.482 ns. It found the faults that the patch stage answers (the
notch's cut rail, a lockup latch on a long clock net, the ``test_mode``
net's slew, shift-mode hold after routing). See runs/top-signoff-7.rst.

Open after this run
------------------

* The flow's flat estimates read the partition's window from its timing
  view, whose minimum clock tree path (1.66 ns) the partition's clock gates
  set; the own flat check, which counts registers only, is the judge.
* In shift 986 hold cells against the 1,000 that would call the tree into
  question: the APB and readout test clocks come level with the
  configuration image registers at slow and 0.1 to 0.2 ns early at fast.
* The partition of run partition-route-13 misses its own setup by 0.056 ns
  and its port skew by 0.073 ns (run partition-signoff-8), so the top's
  ``levels`` check cannot pass on it.
