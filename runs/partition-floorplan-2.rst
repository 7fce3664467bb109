partition-floorplan-2
=====================

The partition's global route overflowed in partition-route-3 (3,176 gcells)
between the fit engine band and the pin band. We ran eight floorplan and
placement variants from the same synthesized netlist, each to global route
after the clock tree, in copies of the flow with their own build folders, and
judged them there. None was taken to detailed routing.

Reading the congestion report of the first runs changed the diagnosis. We had
taken the overflow to lie in the 125 um corridor east of the SRAM column. In
fact 90 to 97% of the overflowed gcells have no vertical capacity at all:
they lie over the matrix SRAM and both ring SRAMs, whose obstructions cover
Metal1 to Metal4, while Metal5 runs east-west and carries the SRAM straps.
Over the matrix SRAM every row of gcells across its 784 um width was in
overflow (run g)::

   violation type: Vertical congestion
   comment: capacity:0 usage:3 overflow:3

About 450 nets cross the matrix SRAM from north to south there, among them
``matrix_read_data``, ``u_fit_engine.u_window_loader.ring_word_0``,
``result_count`` and the config port's template word clock. The router had
no room left for them in the corridor, which also holds its own cells, so it
left them straight over the macros. Such nets cannot be detail-routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Change
     - Overflowed gcells
     - Setup at global route (ns)
   * - partition-route-3
     - 915 x 1,452
     - committed floorplan
     - 3,176
     - -4.697
   * - a
     - 915 x 1,452
     - blockage stripes east of the SRAMs, routability-driven placement
     - 3,082
     - -4.990
   * - b
     - 1,060 x 1,251
     - wider core, routability-driven placement
     - 1,822
     - -1.753
   * - c
     - 1,060 x 1,251
     - wider core and blockage stripes
     - 1,550
     - -4.738
   * - d
     - 915 x 1,452
     - placement density 0.72
     - 2,724
     - -3.813
   * - e
     - 1,060 x 1,251
     - placement density 0.72
     - 2,054
     - -3.931
   * - g
     - 915 x 1,452
     - fit engine fenced into the fit band
     - 4,314
     - -2.491
   * - h
     - 1,200 x 1,108
     - wider core, routability-driven placement
     - 881
     - -2.540
   * - i
     - 1,200 x 1,108
     - wider core and blockage stripes
     - 1,532
     - -3.313

Every core has the same area, so the starting utilization stays at 52%. Run f
(the fence with timing-driven placement alone) stopped in legalization with
DPL-0036, because the placer's own buffers inside an exclusive region belong
to no group. The fence now guides global placement only and is removed before
legalization, which run g used.

The stripes and the fence both made things worse. The stripes push cells
into the ring channel and over the SRAM rows, and the fence forces every
net between the north units and the fit engine across the SRAMs. Raising the
placement density gave little. Only the width of the corridor beside the
SRAM column helped, because the crossing nets are inherent to the plan's
order of units: configuration and results at the pin band, samples in the
ring channel, and the fit engine and its two SRAMs in the south. We kept run
h, a core of 1,200 x 1,107.54 um (2,500 sites, 293 rows), with both options
off in flow/tfp_partition/settings.tcl. The corridor beside the matrix SRAM
is now 401 um wide, against 116 um.

Run h still leaves 881 overflowed gcells (917 tracks), 814 of them again
over the SRAMs, between y = 400 and 1,000 um. Its detailed routing is the
partition-route-4 record. A partition that routes clean needs either a yet
wider core or an order of units in which fewer nets cross the SRAM band;
both change the plan's floorplan, and neither was tried here.

Not done: detailed routing of any variant except h, and timing repair on the
variants, whose setup at global route includes the detours.
