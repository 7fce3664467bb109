top-final-7
===========

This session's top floorplan on the views of run partition-route-14:
``make final-top`` at commit 95353cd in a clone of its own (four threads,
eight in detailed routing), from synthesis. Started 09:58, final stage done
at 13:48. The partition of run partition-route-14 has the same abstract LEF
as those of runs partition-route-15 and -16, so its layout serves any of
them; its timing views differ by the ECO's sizing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ns, flow)
     - Hold slow / fast (ns, flow)
   * - cts
     - 36,543
     - 65.8%
     - -0.251
     - +0.095 / +0.045
   * - shift
     - 37,583
     - 67.4%
     - (shift mode)
     - +0.096 / +0.028
   * - route
     - 38,004
     - 68.0%
     - -0.828
     - +0.135 / +0.040
   * - final
     - 38,143
     - 68.1%
     - -0.188
     - -0.421 / -0.264

* Tree stage: the partition pins within 2.225 to 2.278 ns at the flow's
  estimate, at most one balance buffer each; ``clk_core`` skew 0.344 ns over
  the top's registers; 108 hold buffers.
* Shift stage: 1,040 hold cells (986 in run top-final-6), just over the
  thousand at which the test clock's tree, not the repair, is the thing to
  fix.
* Route stage: no global-routing overflow, no rebuffer string. Its worst
  setup path, -0.828 ns from a lockup latch to P0's ``scan_in[1]``, is timed
  with the fast corner's latency for the generated ``clk_smp`` at the slow
  corner (two corners in one session); sign-off, one corner a session, does
  not see it.
* Detailed routing, violations after each iteration::

    29147 15437 13758 1316 468 398 122 85 82 28 3 1 1 0

* Antenna repair after detailed routing: 78 nets, then 7 after round 1
  (``4195 678 489 45 23 23 2 1 1 0``) and 3 after round 2
  (``824 130 90 1 0``).
* The flow's figures on the final database are on global-route estimates,
  which the earlier runs showed pessimistic for hold after routing.

Patch stage
-----------

The patch stage ran on this layout at commit ae13fe8 with the partition of
run partition-route-16 taken in (its abstract unchanged): the Metal1 VSS
rail at 1,107.54 um from 4.8 to 1,602.42 um, no clock pin over 175 ps, two
buffers after overloaded drivers, the ``clk_ro`` mux sized up, 136 and 19
shift-mode hold cells, 298 nets routed again with 0 violations, then 7
antenna nets into its repair rounds. Its sign-off was still to run when
this record was written.
