own-checks-8
============

The project's own checks on main's layouts: the partition of run
partition-signoff-14 and the top of run top-final-9 with its patch stage,
signed off in run top-signoff-13. They ran in the build folder ``wk-v``
(checkout at commit 9d8232c), one after another from 09:53, with
``make -o ...`` keeping the layouts as built; the partition's sign-off
output of its record run stands in ``build/signoff/tfp_partition``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - PASS. Worst setup at slow +0.112 ns (func) and +0.491 ns (shift);
       worst hold func +0.108 / +0.099 / +0.048 ns and shift +0.100 /
       +0.099 / +0.048 ns at slow / typical / fast; no failing endpoint
   * - ``make flat-clocks``
     - FAIL on 3 of 93 items, all ``clk_scan`` in shift: skew 0.994 ns at
       slow and 0.621 ns at typical against 0.6, insertion from the port
       5.418 ns at slow against 5.1. Every functional item passes: at
       slow ``clk_core`` skew 0.543 ns and insertion 4.980 ns, ``clk_smp``
       skew 0.394 ns and insertion 4.805 ns, ``clk_apb`` 0.235 ns,
       ``clk_ro`` 0.496 ns, crossing skew 0.480 ns; at typical and fast
       ``clk_core`` skew 0.339 and 0.292 ns, crossing 0.368 and 0.343 ns
   * - ``make hold-buffers``
     - PASS. Hold cells 2.24% of the partition's standard-cell area (778
       cells) and 3.16% of the top's (1,515 cells, the patch stage's
       ``shift_hold`` cells counted); worst hold at slow / typical / fast
       +0.108 / +0.099 / +0.048 ns in the partition and +0.100 / +0.103 /
       +0.058 ns at the top
   * - ``make scan-shift``
     - PASS: both chains of the partition and all eight of the block shift
       through (the block's chain 7, 2,334 cells long, compared 2,910
       bits); the divider's flop is on no chain and holds its value in
       shift
   * - ``make reset-x-final``
     - PASS on the final netlists
   * - ``make tm2-spacing``
     - PASS: 5,816 TopMetal2 shapes at the top, none wider than 5 um; none
       in the partition
   * - ``make channel-width``
     - PASS on the patch database: the channels along the notch and
       between P2 and P3 26.46 um wide, between P0 and P1 29.76 um; the
       spine (192 um) and the top region beside the notch count as gaps
   * - ``make formal``
     - PASS: every proof task of the seven proof files (RTL unchanged since
       run mutants-2), 06:17 to about 06:43 with four jobs
   * - ``make soak``
     - PASS: the wrap run, 3.1 s
   * - ``make handoff-compare``
     - FAIL on 7 of 84 items, all on ADC inputs: the model's setup is
       optimistic by up to 0.276 / 0.179 / 0.124 ns at slow / typical /
       fast in the functional mode (0.263 / 0.173 / 0.114 ns in shift), at
       ``adc_data[100]`` (P2), against the 0.05 ns allowed; its hold at
       slow is pessimistic by 0.259 ns at ``adc_data[108]`` against
       0.25 ns. On release 1.0's layouts the setup was optimistic by up to
       0.498 ns (run own-checks-7). Readout, APB, sync and scan agree
       within 1 ps on setup and hold
