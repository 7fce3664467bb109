partition-place-3
=================

The partition through placement and repair on the RTL of this landing, with
the scan chain's last lockup latch placed at its scan output pin
(``make place-partition``, then ``make views-partition`` for the top).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - floorplan
     - 25,832
     - 419,961
     - 53.0%
     - -4.201
     - -1,322.3
     - -1.241
     - -0.802
   * - global placement
     - 29,636
     - 451,784
     - 57.0%
     - -2.417
     - -145.1
     - -0.844
     - -0.643
   * - repair
     - 29,830
     - 456,164
     - 57.5%
     - -1.024
     - -23.8
     - -0.873
     - -0.655

The RTL grew by 129 cells and 7,813 um2 since partition-size, so the
starting utilization is 53.0% on the same 368 rows. We keep the core, since
the RTL is still changing and the core is set again at RTL freeze.

::

   [INFO GPL-1013] Total timing-driven delta area: 31695.39 (+7.03%)
   scan: 2 chains, 4 lockup latches
       final |       6 |     353 |      683 |      0 |   130 |    +0.8% |   -1.062 |      -48.2 |      -40.0 |    100 | u_fit_engine.u_fit_lane_0.templat
   rebuffer strings: 540 cells
       final |      10 |     112 |      683 |      0 |   135 |    +0.1% |   -1.024 |      -38.5 |      -24.4 |     58 | scan_out[0]

Removing the 540 cells of rebuffer strings and repairing again took the
endpoint TNS from -40.0 ns to -24.4 ns and the violating endpoints from 100
to 58.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Depth
   * - -1.024
     - ``scan_lockup_0_1`` (lockup latch)
     - ``scan_out[0]``
     - 1
   * - -0.991
     - ``u_fit_engine.u_fit_control.update_step[4]``
     - ``u_fit_engine.u_fit_update.product_sum[47]``
     - 73
   * - -0.827
     - ``u_fit_engine.u_fit_control.stage_first[5]``
     - ``u_fit_engine.u_fit_lane_0.template_sum[39]``
     - 59
   * - -0.802
     - ``u_fit_engine.u_fit_update.operand_b[1]``
     - ``u_fit_engine.u_fit_update.part_low[31]``
     - 43

* With the latch beside the pin the scan output still misses by 1.0 ns in the
  functional mode. The latch opens on the falling edge at 4.17 ns, and the
  4.5 ns output delay leaves 3.58 ns, so no placement meets it. The port
  carries no functional data, and its functional budget has to be settled in
  the constraints.
* The fit update's running sum and its 24x12 bit partial products are the
  worst logic paths, 43 to 73 cells deep. They miss the goal of -0.42 ns by
  0.4 to 0.6 ns and need a pipeline stage or a narrower add in the RTL.

The partition's abstract and its slow, typical and fast timing models were
written from this database. Hold is not repaired before the clock tree.
