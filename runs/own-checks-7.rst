own-checks-7
============

The own checks that run own-checks-6 left out, on the same signed-off
layouts (run top-final-8 with the partition of run partition-route-17), in
a clone at commit 370aaf8 holding a copy of that build. ``make -o ...``
kept the layouts as built. 16:16 to 17:10, beside other runs.

Commit 370aaf8 changed two checks. The scan check's structure step now
accepts a scan flop on no chain only where it holds its value in shift,
that is where its scan input comes from its own ``Q`` through buffers and
its scan enable from ``scan_en``. That is how ``flow/scan.tcl`` ties the
clock divider, which stays off the chains. The hold-buffer check now counts
the patch stage's ``shift_hold`` delay cells with the resizer's ``hold``
buffers. Each has a new bad input, and both were seen to fail on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make hold-buffers``
     - PASS: 2.88% in the partition (1,012 cells), 3.48% at the top (1,573
       cells, the 206 ``shift_hold`` cells now counted), against 10%.
       Worst hold from run own-checks-6's flat sessions: partition +0.061,
       +0.106 and +0.042 ns, top +0.113, +0.108 and +0.006 ns at slow,
       typical and fast
   * - ``make hold-buffers-bad-input``
     - PASS: the check fails on a partition whose buffers are renamed
       ``hold_renamed_*``, and on one renamed ``shift_hold_renamed_*``
   * - ``make scan-shift``
     - PASS: 2 chains in the partition, 8 at the top (2,334 to 2,342 cells
       with 5 lockup latches each); ``u_clock_reset.u_smp_divider`` is on
       no chain and holds its value in shift
   * - ``make scan-shift-bad-input``
     - PASS: the check fails on a lockup latch held in reset, and the
       structure step fails on ``tests/cases/scan_off_chain_free.v``, whose
       divider has its scan input tied low, and passes on
       ``tests/cases/scan_off_chain_holds.v``
   * - ``make reset-x-final``
     - PASS
   * - ``make tm2-spacing``
     - PASS: 5,816 TopMetal2 shapes at the top, none wider than 5 um; none
       in the partition
   * - ``make channel-width``
     - PASS: 29.76 and 26.46 um
   * - ``make handoff``
     - built in 480 s (views in ``build/handoff/``, not committed)
   * - ``make handoff-compare``
     - FAIL on the ADC group (10 items), all else passes

The ADC group, model less flat at the worst port, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - -0.498 (``adc_data[98]``)
     - +0.455 (``adc_data[106]``)
   * - func
     - typical
     - -0.355 (``adc_data[185]``)
     - +0.293
   * - func
     - fast
     - -0.240
     - +0.192 (passes)
   * - shift
     - slow
     - -0.456
     - +0.412
   * - shift
     - typical
     - -0.332
     - +0.270
   * - shift
     - fast
     - -0.220
     - +0.172 (passes)

A negative setup difference is optimistic: a chip timer that reads the
model finds up to 0.50 ns more setup slack on these inputs than flat timing
does. The hold difference is pessimistic. The worst ports are channels 8 to
15 (P2 and P3). We read one path flat at the slow corner:

.. code-block:: text

     1    0.015    0.041    0.018   12.622 v adc_data[98] (in)
     1    0.680    0.156    0.197   12.819 v wire3320/X (sg13g2_buf_8)
     1    0.007    0.075    1.885   14.704 v u_partition_2/hold12911/X (sg13g2_dlygate4sd3_1)
     2    0.012    0.076    0.159   14.863 v u_partition_2/input7782/X (sg13g2_buf_1)
     1    0.006    0.074    0.663   15.526 v u_partition_2/hold12912/X (sg13g2_dlygate4sd3_1)

The top's repeater drives 0.68 pF of wire from the notch's east edge to
P2's pin, and the partition's hold repair put a delay cell between that pin
and the port's input buffer. The delay cell's delay grows with its input
slew (1.885 ns here, 0.663 ns for the same cell behind a buffer), while the
partition's timing view gives the pin a scalar check that no slew changes.
Two fixes follow, both for the next build of each level: keep the
partition's hold cells behind its input buffers, and give the top's ADC
nets to P2 and P3 a repeater near the partition's pin.

Not run here: flat timing and flat clocks (run own-checks-6 on the same
layouts), the soak and the formal proofs (no RTL change).
