partition-place-1
=================

The first run of the partition through placement and repair with the full
RTL and the functional constraints, at 368 rows (``make place-partition``).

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
     - 25,931
     - 413,006
     - 52.1%
     - -6.608
     - -2,431.8
     - -1.241
     - -0.802
   * - global placement
     - 32,876
     - 469,523
     - 59.2%
     - -3.598
     - -573.6
     - -0.996
     - -0.704
   * - repair
     - 33,042
     - 477,367
     - 60.2%
     - -1.915
     - -166.5
     - -0.938
     - -0.682

Timing-driven global placement added 12.7% of cell area in buffers, and the
scan chains added two chains with four lockup latches:

::

   [INFO GPL-1013] Total timing-driven delta area: 56389.37 (+12.69%)
   scan: 2 chains, 4 lockup latches

Setup repair
------------

The first pass of ``repair_timing`` left strings of single-fanout
``rebuffer`` cells on side paths, 331 cells in all. We remove them and repair
again without buffering:

::

       final |       5 |     305 |      467 |      0 |   122 |    +0.6% |   -1.915 |     -205.8 |     -293.9 |    433 | scan_out[0]
   rebuffer strings: 331 cells
       0* |       0 |       0 |      467 |      0 |     0 |    +0.0% |   -1.915 |     -201.5 |     -255.7 |    396 | scan_out[0]
       final |      18 |     765 |      467 |      0 |   399 |    +0.5% |   -1.915 |     -165.8 |     -147.1 |    345 | scan_out[0]

The endpoint TNS went from -293.9 ns to -147.1 ns, and the violating endpoints
from 433 to 345.

Worst paths
-----------

The worst paths after repair, at the slow corner. Depth is the number of cells
on the path.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Depth
   * - -1.915
     - ``scan_lockup_0_1`` (lockup latch)
     - ``scan_out[0]``
     - 1
   * - -1.571
     - ``u_fit_engine.u_fit_update.part_low[0]``
     - ``u_fit_engine.u_fit_update.product_sum[48]``
     - 69
   * - -1.157
     - ``u_trigger_queue.read_pointer[0]``
     - ``u_trigger_queue.drops_waiting[4]``
     - 58
   * - -1.075
     - ``u_fit_engine.u_fit_update.operand_a[6]``
     - ``u_fit_engine.u_fit_update.part_high[34]``
     - 57
   * - -1.035
     - ``u_fit_engine.u_fit_lane_0.residual[1]``
     - ``u_fit_engine.u_fit_lane_0.template_product[33]``
     - 46

* The scan output is launched by the chain's last lockup latch on the falling
  edge of clk_core, at 4.17 ns, and the functional constraints give it an
  output delay of 4.5 ns, so it misses by about 0.9 ns before any wire. The
  latch was also placed at the last flop, far from the pin. The flow now
  places it at the scan output pin. The functional output budget for
  ``scan_out`` needs a decision in the constraints, since the port carries no
  functional data.
* ``product_sum`` adds two partial products to the running sum (49 bits, three
  operands) in one cycle, ``part_low`` and ``part_high`` are 24x12 bit
  products, and the trigger queue's pointer logic is 58 cells deep. These
  paths exceed the period after wires, and synthesis changes did not help
  (partition-synth). They need pipelining in the RTL.

Hold is not repaired before the clock tree. The cell count after repair,
33,042, is above the limit of 29,000 cells in the partition's sign-off
limits.
