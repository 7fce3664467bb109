partition-route-1
=================

Global routing of the partition after the clock tree, with signals and
clocks on Metal2 to Metal5, the cells' track grid (0.48 um in x, 0.42 um in
y on Metal1 to Metal5) and layer adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 on Metal4 and Metal5. Timing is at the slow corner with the
global route's parasitics.

The router finished with overflow::

   [WARNING GRT-0281] Net _30962_ has a large fanout of 2730 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 3229 terminals.
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and ``reports/route.congestion.rpt`` lists 3,185 overflowed gcells, 2,598 of
them vertical, with an overflow of 1 to 6 tracks each. Every one lies
between y = 700 and 1,300 um, the height of the matrix SRAM, both ring
SRAMs and the ring channel. These four macros span x = 5 to 790 um of the
915 um core, and they block Metal1 to Metal4, while Metal5 runs horizontally
and carries the grid's straps. Every net between the pin band and the fit
engine band therefore runs north and south in the 125 um east of the
SRAMs, or through the ring channel and the 30 um gap above the matrix
SRAM, and that is where the vertical overflow is.

Overflowed gcells of partition-route-3 by height, against the macros
(none lies below y = 700 um or above y = 1,300 um):

.. list-table::
   :header-rows: 1

   * - y (um)
     - Overflowed gcells
     - Macros at that height
   * - 700 to 800
     - 88
     - matrix SRAM halo
   * - 800 to 900
     - 686
     - matrix SRAM (802 to 866), gap, ring SRAM 1
   * - 900 to 1,000
     - 865
     - ring SRAM 1 (896 to 1,033)
   * - 1,000 to 1,100
     - 328
     - ring channel
   * - 1,100 to 1,200
     - 630
     - ring SRAM 0 (1,143 to 1,280)
   * - 1,200 to 1,300
     - 579
     - ring SRAM 0, pin band edge

Setup fell from +0.11 ns after the tree to -5.3 ns. The worst paths are in
the fit engine's multiplier (``u_fit_update.operand_a[1]`` to
``part_middle[29]``), whose nets came out of the router at 0.13 to 0.54 pF.
The electrical report also had 6,773 violations, nearly all on two nets
that the placement stage had left whole: the single tie cell that holds
every SRAM's bit masks and delay pins and the scan flops' unused resets
(``_30962_``, 141 ns slew) and scan_en (100 ns slew), which repair_design
skips because the func constraints hold it constant. The clock tree stage
now gives each tie load its own tie cell and builds a buffer tree for
scan_en with the case analysis lifted (partition-cts-3).

A second global route (partition-route-2) was run on the same database from
a copy of the flow with adjustments of 0.3 on Metal2 and Metal3 and 0.1
above, to see how much of the overflow the adjustments cause.
partition-route-3 is ``make route-partition`` on partition-cts-3 with the
committed settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Adjustments (Metal2, Metal3, above)
     - Overflowed gcells (vertical)
     - WNS (ns)
     - TNS (ns)
     - Hold slow, fast (ns)
     - Slew and cap violations
   * - partition-route-1
     - partition-cts-1
     - 0.65, 0.5, 0.15
     - 3,185 (2,598)
     - -5.317
     - -388.2
     - -0.208, -0.299
     - 6,773
   * - partition-route-2
     - partition-cts-1
     - 0.3, 0.3, 0.1
     - 2,718 (2,628)
     - -2.726
     - -334.4
     - -0.360, -0.329
     - 6,747
   * - partition-route-3
     - partition-cts-3
     - 0.65, 0.5, 0.15
     - 3,176 (2,607)
     - -4.697
     - -360.3
     - -0.227, -0.309
     - 202

Lower adjustments relieve the horizontal layers and halve the worst slack,
but the vertical overflow stays, so the cause is the floorplan and not the
router's settings. We kept the committed adjustments, since only a run from
make is recorded with them. The floorplan needs a wider vertical corridor
beside the SRAM column, or SRAMs that leave one between them, before this
partition can route. That is a change to the floorplan stage, which these
runs did not make.

Not done: detailed routing, which is started only at zero overflow, and so
also filler cells, final.odb, final.v and final.gds. Antenna repair did not
finish. In partition-route-3 global route took about 8 minutes, and then
repair_antennas spent 22 minutes rerouting the congested nets (a stack
sample showed it in ``grt::FastRouteCore::getCongestionNets``). It was
stopped by hand, as partition-route-1 was after 8 minutes of the same, so
no route.odb was written and check_antennas has not run. The hold misses at
global route are not repaired, because a repair on a database with this
much overflow would follow detours that a new floorplan removes.
