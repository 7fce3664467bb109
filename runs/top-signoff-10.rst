top-signoff-10
==============

Whole sign-off run of the top of run top-final-7 with its patch stage
(commit ae13fe8), holding the partition of run partition-route-16, at
commit 2274265: ``signoff run signoff/tfp_top.toml --record -j 8``, 14:33 to
14:50. The first whole run of a patched layout.

Verdict: SIGNOFF FAIL, 27 passed; failed antenna and slack; open levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, grid
     - pass
   * - slack
     - setup +0.391 ns; hold passes in func at every corner and in shift at
       slow and typical; shift at fast -0.0098 ns on one endpoint,
       ``u_event_fifo.release_gray[7]`` to
       ``u_event_fifo.u_release_pointer_sync.stage1[7]``
   * - antenna
     - 2 nets on Metal4, ratios 234.85 and 245.11 against 200 (the patch
       stage's check still counted 2 after its two rounds)
   * - clocks, electrical
     - pass; the top's port skew at most 0.124 ns (``clk_apb``)
   * - ir
     - pass: VSS 0.515%, at an ADC input buffer of the strip's west segment,
       fed along the patch stage's 1.6 mm Metal1 rail; VDD 0.234%
   * - power
     - 133.6 mW on the workload at typical
   * - goals
     - pass: fit cycles 115, die 8,763,585 um2 as signoff measures it
   * - levels
     - open: the partition's report says FAIL (run partition-signoff-11)

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net12092 on Metal4 at _29541_/A1 (ratio 234.85, at most 200.00), net12090 on Metal4 at _29459_/A1 (ratio 245.11, at most 200.00)
   fail hold/shift/fast_1p32V_m40C: -0.0098 ns (at least 0), u_event_fifo.release_gray[7]$_DFFE_PN0P_/Q to u_event_fifo.u_release_pointer_sync.stage1[7]$_DFF_PN0_/D; 1 of 12138 endpoints miss

The patch stage now keeps 0.06 ns of shift-mode hold margin (0.03 here)
and runs three antenna rounds (two here); run top-final-8 takes it on this
layout with the partition of run partition-route-17.
