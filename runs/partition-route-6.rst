partition-route-6
=================

The partition from its floorplan to final.gds and its views, by ``make`` in a
copy of the flow, with the fixes that runs top-final-1, top-signoff-1 and -3,
partition-signoff-1 and own-checks-1 called for. Threads: 4 up to the route
stage, 8 in detailed routing. Synthesis is that of the committed flow.

Changes
-------

* ADC pins in bit order on the north edge, Metal2, from 5.28 um at a 1.44 um
  pitch, so that the top's ports stand straight above them and all of P1's
  lie on the notch's south edge (``flow/tfp_partition/floorplan.tcl``). The
  pin placer had put them between 458 and 493 um out of order, the top's
  channel between P2 and P3 overflowed there, and 39 of P1's ADC ports stood
  east of the notch, off the block's outline (run top-final-1).
* An antenna diode fixed in the row at each of the 85 signal inputs but the
  clocks, before placement, since the partition's abstract gives the top's
  antenna check no gate area to count.
* Each scan segment ends on a flop that is not a synchronizer's first stage
  and has a working reset (``flow/scan.tcl``; crossings in run
  top-signoff-3, four-state check in run own-checks-1).
* repair_design holds slew and capacitance 40% under their limits in the
  repair, tree and route stages, since sign-off's extraction reads the long
  nets with 1.6 to 2 times the flow's capacitance (runs partition-signoff-1
  and partition-rc-2).
* The views are extracted as sign-off extracts the partition
  (``flow/views.tcl``).

Two stops
---------

The route stage stopped twice after its repairs, each time on a gcell or two
of congestion that the incremental router would not leave::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

first in ``global_route -end_incremental`` after hold repair (two gcells with
one track over, at x 720 um, y 648 and 749 um, in the fit engine), then
inside ``repair_antennas`` after its second round of diodes. Both calls now
take ``-allow_congestion``, as the first global route already did, and
detailed routing takes the rest.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own estimates, slow)
     - Run partition-route-5
     - This run
   * - After repair: cells, utilization
     - 30,165, 53.8%
     - 30,329, 54.0%
   * - After the tree: setup (ns)
     - 0.000
     - -0.043
   * - Global route, before repair: setup WNS, TNS (ns)
     - -1.532, -40.139
     - -2.344, -45.194
   * - After repair: setup WNS, TNS (ns)
     - -0.285, -0.323
     - -0.754, -9.994
   * - After repair: hold slow, fast (ns)
     - +0.089, -0.030
     - +0.065, -0.005
   * - clk_core insertion, skew (ns)
     - 2.714, 0.468
     - 2.621, 0.695
   * - Hold buffers, share of cell area
     - 511, 1.54%
     - 427, 1.28%
   * - Antenna repair
     - 190 diodes, 25 jumpers
     - 48 diodes, 30 jumpers

The worst setup endpoint after repair is again ``u_config_port.cfg_rdata``,
from the configuration read multiplexer.
