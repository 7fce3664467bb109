top-cts-1
=========

The first clock trees of the top, ``make cts-top`` on the placed and repaired
top of place-both-1. The partition's timing views were written from its tree
database (partition-cts-3), one OpenROAD session per corner, with propagated
clocks, as a trial. Figures are at the slow corner with placement parasitics
and 5% derates, counted from the ``clk_core`` port, unless noted.

Partition views with the tree
-----------------------------

Written from the tree database, the Liberty view carries the partition's own
insertion delay twice. Every clock-to-output arc and every setup and hold arc
includes it (``res_valid`` rises 2.24 ns after ``clk_core`` against 0.46 ns in
the view from the repaired database), and each clock pin has a
``min_clock_tree_path`` and a ``max_clock_tree_path`` arc without derate:

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow, min / max (ns)
     - Typical
     - Fast
   * - ``clk_core``
     - 1.472 / 1.959
     - 1.038 / 1.427
     - 0.785 / 1.123
   * - ``clk_smp``
     - 1.785 / 1.997
     - 1.154 / 1.323
     - 0.813 / 0.956

The view from the repaired database gives ``clk_core`` a
``max_clock_tree_path`` of 6.306 ns and 0 for the rest, from ideal clocks,
and the tree builder reads that arc as the insertion delay of a macro pin.
The ``clk_core`` pin also loads the top with 0.156 pF, the partition's whole
first clock net, against 0.0075 pF for ``clk_smp``.

The flow reads the window from the Liberty view of the session's first corner
and applies the late derate to it, as to every other arrival in the figures.

What the tree builder did at the top
------------------------------------

With every pin on the clock nets, the tree builder stopped at once::

   [ERROR CTS-0114] Clock clk_adc overlaps a previous clock.

``clk_adc`` is generated on ``adc_clk``, which was on the same net as the
partitions' ``clk_smp`` pins. With ``adc_clk`` on a driver of its own, it put
the partitions' pins, the FIFO SRAMs, the nine clock gates and the test inputs
of the three clock muxes on one macro tree of ``clk_core``, cloned the APB
clock mux, and inserted 106 delay buffers to bring the registers, the divider
among them, to the latest macro pin. It followed the test inputs into the APB
tree (``[WARNING CTS-0179] No paths found for pin u_apb_regs.rearm[15]...``,
1,000 times). Its obstruction-aware legalization put buffers that landed on
the FIFO SRAMs or the notch at x < 0, and the detailed placer then failed::

   [INFO DPL-0035]  clkbuf_2_1_1_clk_core_regs
   [ERROR DPL-0036] Detailed placement failed.

A second call of the tree builder on one new net in the same session stopped
with ``[ERROR CTS-0065] Normalized values in the LUT should be in the range
[1, 1023]``, and a call with ``-clk_nets`` inserted no delay buffer behind
the clock gates and put 613 buffers outside the core.

Tree structure
--------------

``flow/tfp_top/cts.tcl`` therefore takes the partitions' clock pins, the SRAM
clock pins, the divider and the muxes' test inputs off their nets, and lets
the tree builder, without obstruction awareness, build the register trees of
``clk_core``, ``clk_apb`` and ``clk_ro`` alone. Then:

* A trunk of ``sg13g2_buf_16`` repeaters, one every 700 um along a path over
  the rows, runs from the ``clk_core`` port to the divider. The divider, the
  sample mux's test input and the four ``clk_core`` partition branches hang on
  its end. A repeater beside the sample mux drives the four ``clk_smp``
  branches and ``adc_clk``. Both clocks thus leave the hub on branches of the
  same route.
* All eight partition pins are balanced to the latest of them with
  ``sg13g2_buf_4`` ahead of each branch's last repeater, and the last balance
  buffer is resized to split the step.
* The register trees of ``clk_core`` are delayed at their root until the
  registers' mean equals the partitions' pins plus the middle of their
  ``clk_core`` window, so that both levels are centred on one time.
* ``adc_clk`` gets the middle of the ``clk_smp`` window on top of the pins.
* Each SRAM clock joins the latest ungated net of its register tree near it
  that arrives before the domain mean less 0.2 ns.
* The APB and readout muxes' test inputs take the port net again with balance
  buffers, so that in shift their registers get the ``clk_core`` mean. The
  sample mux's test input matches the divider's output.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Register trees alone
     - After balance and repair
   * - ``clk_core`` top registers, mean / max / skew (ns)
     - 3.005 / 3.265 / 0.517
     - 4.721 / 4.987 / 0.523
   * - ``clk_core`` partition pins (ns)
     -
     - 2.885 to 2.952
   * - ``clk_core`` pins plus window, min / max (ns)
     -
     - 4.431 / 5.009
   * - ``clk_core`` flat insertion / skew (ns)
     -
     - 5.009 / 0.578
   * - ``clk_smp`` partition pins (ns)
     -
     - 2.813 to 2.866
   * - ``clk_smp`` flat insertion / skew (ns)
     -
     - 4.962 / 0.276
   * - ``clk_core`` less ``clk_smp`` at each partition (ns)
     -
     - +0.034, +0.139, +0.052, +0.104 (P0 to P3)
   * - ``adc_clk`` less the middle of the ``clk_smp`` window (ns)
     -
     - +0.113 (-0.030 to +0.245 across the window)
   * - SRAM clocks ahead of the domain mean (ns)
     -
     - 0.139 to 0.142 ``clk_core``, 0.097 to 0.193 ``clk_ro``
   * - ``clk_apb`` / ``clk_ro`` mean, max, skew (ns)
     - 3.732, 3.873, 0.286 / 2.683, 2.986, 0.470
     - 3.721, 3.859, 0.279 / 2.686, 3.012, 0.488
   * - setup WNS / TNS, slow (ns)
     -
     - -3.033 / -36.228
   * - hold, slow / fast, stage session (ns)
     -
     - +0.017 / +0.025
   * - hold buffers, share of cell area
     -
     - 296, 0.70%
   * - cells, cell area (um2), utilization
     - 28,095, 566,300 (repair)
     - 35,423, 687,835, 61.0%

The stage took 22.7 minutes on 4 threads, most of it in the balance steps,
which time the whole block after each batch of buffers. The partition's
stage, run again in the same copy of the flow, gave the same metrics and the
same netlist as partition-cts-3.

Of the 7,328 added cells, 3,826 are tie cells, 1,041 buffer ``scan_en``,
2,199 (82,270 um2) are the tree builder's ``sg13g2_buf_16``, 49 are trunk and
branch repeaters, 74 balance buffers and 296 hold buffers.

ADC inputs and the two-corner session
-------------------------------------

In the stage's session with both corners, ``clk_adc`` got the fast corner's
latency at the slow corner too (2.089 ns at ``adc_clk`` against 4.932 ns),
and the ADC inputs showed a hold miss of 1.33 ns. Repair put about 160
buffers on them, most in the blocked channels above the partitions, and the
detailed placer failed on 136 hold buffers (DPL-0036). One corner at a time, the same paths meet hold by
+1.287 ns slow and +1.042 ns fast, and setup by +7.28 ns slow. Their hold
check is now cut for the stage's repair only.

Timed one corner at a time on the final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Hold (ns)
     - ``clk_core`` flat skew (ns)
   * - slow
     - -3.079
     - +0.017
     - 0.578
   * - typical
     - -2.508
     - +0.064
     -
   * - fast
     - -1.907
     - -0.057 (``ro_data`` outputs)
     - 0.576

Open
----

* All 20 setup misses after repair are scan links in functional mode: the
  partitions' ``scan_out`` to the top's ``scan_out`` ports (-3.03 ns, an
  unbuffered 0.43 pF route from P0 and a latch that opens on the falling
  edge), ``scan_in`` to the first ``clk_apb`` flop of each chain (-2.60 ns,
  the input delay counts from the ``clk_core`` mean of 4.7 ns while the
  crossing bound ignores the capture clock), and the top's lockup latches to
  the partitions' ``scan_in`` (-0.50 ns). The view from the repaired
  database had no arc on ``scan_out``, so these paths were not timed before.
* ``clk_core`` and ``clk_smp`` differ by up to 0.139 ns at P1 after repair
  and detailed placement, above the 0.10 ns of nominal mismatch that the
  partition's skew allowance assumes (Timing budgets).
* The flat insertion delay leaves 0.09 ns to the 5.1 ns target.
* The ``clk_core`` pin of P0 sees a slew of 0.284 ns at the typical corner,
  from the 0.156 pF of the partition's own first clock net behind the
  channel route.
* ``ro_data`` misses hold by up to 0.057 ns at the fast corner alone, where
  the stage's session reads +0.025 ns.
* ``test_mode`` has no buffer tree, and the sample mux's select pin sees a
  slew of 3.36 ns against the 2.51 ns limit.
* Shift mode was not timed. The views used here are a trial; the views rule
  still writes them from the repaired database.
