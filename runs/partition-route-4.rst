partition-route-4
=================

Routing of the 1,209.6 x 1,115.10 um partition (partition-floorplan-2,
variant h), run in a copy of the flow whose scripts equal commit 8268f79
apart from the layer options that detailed routing refused (below). Threads:
4 for the stages up to the tree, 8 for detailed routing.

Global route and repair
-----------------------

Global routing with 50 congestion iterations left 881 overflowed gcells
(917 tracks), 814 of them over the SRAMs. Only 49 nets cross the SRAMs, five
of them clock nets, but each crosses 10 to 20 gcells. With 100 iterations it
was worse, 1,137 gcells, so the stage keeps 50.

With global-route parasitics the clock tree reads far worse than after its
stage, because the detoured clock nets are long:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - After the tree
     - At global route
   * - clk_core insertion, skew (ns)
     - 2.668, 0.552
     - 4.351, 2.195
   * - clk_smp insertion, skew (ns)
     - 2.490, 0.186
     - 3.212, 1.035
   * - Setup WNS (ns)
     - +0.115
     - -2.540
   * - Hold, slow (ns)
     - +0.039
     - -1.119

Repair at global route with incremental routing ran for over 40 minutes
inside ``repair_design``, which reroutes each buffered net in FastRoute's
maze router (a stack sample showed ``RepairDesign::makeRepeater`` under
``GlobalRouter::updateDirtyRoutes``). It was stopped. One round of
``repair_antennas`` then ran for 15 minutes in the same router
(``GlobalRouter::repairAntennas``) and was stopped too. The route stage
now writes its database after global routing alone, so neither timing nor
antennas are repaired on this partition.

Detailed route
--------------

The first final stage stopped at once::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The options were removed (commit a073d51). The router then started from
global routing's guides with 37,842 filler cells placed:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 3
     - 8
     - 10
     - 12
     - 14
   * - Violations
     - 9,699
     - 2,574
     - 464
     - 354
     - 328
     - 193
     - 149

At iteration 14, 134 of the 149 are Metal4 shorts and 15 are Metal4 and
Metal5 spacing; wire length is 1,595,398 um and there are
228,702 vias. Iterations took 2 to 15 minutes each, and iteration 15 was
still running when the session stopped, so no final.odb, final.v or
final.gds was written and no sign-off run has judged this partition.

What follows
------------

The Metal4 shorts and the clock skew at global route both come from the
nets that global routing leaves over the SRAM column. The next step is a
floorplan in which those 49 nets have a track: a corridor between the ring
SRAMs and the matrix SRAM, or the pin band's units placed so that fewer nets
cross, before any timing repair by ECO on the routed database.
