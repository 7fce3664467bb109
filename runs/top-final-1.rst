top-final-1
===========

The top with four instances of the routed partition (run partition-route-5,
views from its final database), from synthesis to final.gds by
``make final-top`` at commits fe79855 to 90b83d1. Threads: 4 up to the
route stage, 8 in detailed routing. Each failure below stopped the make; the
fix named with it went into the flow before the make was run again.

Failures on the way
-------------------

1. Placement, top region 1,209.6 um::

      [INFO DPL-0034] Detailed placement failed on the following 19 instances:
      [ERROR DPL-0036] Detailed placement failed.

   With the wider partition, spine and channel, the notch had grown to
   1,527 um, and the buffers at P0's core-side pins lay about 560 sites from
   the nearest row, beyond the legalizer's 500. The top region is now
   1,367.04 um, which brings the notch back to 1,374.72 um.
2. Route stage, hold repair at global route put 48 buffers at the
   partitions' ADC pins in the blocked channels (DPL-0036 again), because
   the flow-only hold exception on ``adc_data`` was set in the tree stage
   alone. The route stage now sets it too, where ``clk_adc`` exists.
3. Route stage, hold repair ran for over 20 minutes: a stack sample showed
   ``RepairHold::makeHoldDelay`` under ``GlobalRouter::updateDirtyRoutes``
   and ``FastRouteCore::mazeRouteMSMD``. Global routing had kept 525
   overflowed gcells, all on three nets (below), and each reroute ran the
   congestion iterations again. Repair and antenna repair at global route
   now run only where global routing leaves no overflow.
4. Sign-off's first run on this layout (top-signoff-1) found two faults of
   the flow's outputs: a cell and a net both named
   ``adc_clk_driver16827_A_balance16884`` (Yosys refused the netlist; 108
   such nets, among them the hub's clock trunk ``clk_hub_0`` to
   ``clk_hub_3``, which the parasitics check also missed), and P2 and P3
   one partition width west of their places in the GDS. The final stage now
   renames such nets, and the GDS merge reads the partition's LEF with an
   ORIGIN. Only the final and GDS stages ran again.

Global route
------------

525 overflowed gcells, all without capacity, on three nets from wire
buffers near the notch's east edge to ADC pins of P3::

   net3019  wire3019/X (1401, 1123)  ->  u_partition_3/adc_data[46] (3507, 1108)
   net3038  wire3038/X (1415, 1127)  ->  u_partition_3/adc_data[27] (3515, 1108)
   net3056  wire3056/X (1592, 1120)  ->  u_partition_3/adc_data[9]  (3518, 1108)

Each crosses 175 gcells over P3 or P2. All 96 ADC nets of P2 and P3 share
the 26.46 um channel between them, and the pin placer put each partition's
48 ADC pins within 35 um of its edge, so the channel's east end has no room
left. With global-route parasitics: setup -2.707 ns, hold -0.119 ns slow and
-0.283 ns fast, clk_core insertion 4.930 ns and flat skew 1.261 ns, clk_smp
4.624 ns and 0.336 ns, hold buffers 0.68% of the cell area.

Detailed route
--------------

19,275, 8,204, 7,564 violations in the first three iterations, then 147
from the seventh to the tenth, where the stage stops. The 147 are Metal3
shorts of those three nets with u_partition_2 (sign-off's routing check).
check_antennas found 233 nets over the ratio, since antenna repair was left
out with the overflow.
