top-place-2
===========

The top placed around the 1,209.6 x 1,115.10 um partition of
partition-floorplan-2. The partition's timing views for this run were written
from that variant's clock-tree database with estimated parasitics and ideal
clocks, in a copy of the flow, because the routed partition did not exist yet.
The figures are therefore for floorplan and placement only.

With the earlier top region of 902.4 um, the shorter partition left the spine
and the top region 777,559 um2 of free area, and the top's cells stood at
69.0%; legalization then failed (DPL-0036). The top region is now 1,209.6 um
(2,520 sites), which gives 47.7% at the start of placement, close to the 47.6%
of place-both-1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
   * - floorplan
     - 24,624
     - 47.7%
     - -26.400
     - -59,733
     - -0.741
   * - repair
     - 27,961
     - 50.2%
     - -3.054
     - -16.147
     - -0.656

The worst setup path after repair runs from ``u_partition_0/scan_out[1]`` to
the block port ``scan_out[1]`` in functional mode, where the partition pin
drives 0.418 pF of unbuffered route from P0, the far partition, to the south
edge. It is timed only against the port's functional budget, since the chain
shifts in shift mode, but the net needs a buffer. Not repaired here.

The outline that signoff will read is 3,797.76 x 2,256.66 um, 8,570,253 um2,
and the L without the notch is 7,033,190 um2. The plain channels measure 19.2
and 18.9 um (scripts/channel_width on this database: PASS).

Not done: clock tree, routing, and any timing with the routed partition's
views.
