top-place-1
===========

The top through placement and repair on the partition views of
partition-place-3 (``make place-top``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - clk_core WNS (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - floorplan
     - 23,562
     - 530,142
     - 49.6%
     - -26.400
     - -58,873.9
     - -21.112
     - -0.741
     - -0.302
   * - global placement
     - 28,401
     - 570,248
     - 53.3%
     - -2.781
     - -68.2
     - -2.781
     - -0.641
     - -0.260
   * - repair
     - 28,775
     - 575,800
     - 53.9%
     - -1.680
     - -7.1
     - -0.889
     - -0.641
     - -0.260

Cells and area are the top's own standard cells, without the partitions and
the FIFO SRAMs. The floorplan figures have unbuffered reset and enable nets
and are not a measure of the logic.

The grid joined every partition and both FIFO SRAMs, and the scan chains came
out as planned:

::

   [INFO PDN-0001] Inserting grid: partition - u_partition_0
   [INFO PDN-0001] Inserting grid: sram - u_event_fifo.u_fifo_sram_low.u_macro
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   scan: 8 chains, 25 lockup latches

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Depth
   * - -1.680
     - ``scan_lockup_0_0`` (lockup latch, clk_smp)
     - ``u_clock_reset.u_apb_reset_sync.stage2`` scan input
     - 1
   * - -0.889
     - ``u_event_fifo.release_gray_delay_2[7]``
     - ``u_event_fifo.core_lost_count[31]``
     - 49
   * - -0.381
     - ``u_correction.gain_1[5]``
     - ``u_correction.energy_product_2[16]``
     - 57

* The worst path is a scan path in the functional mode. The lockup latch
  after chain 0's clk_smp flops feeds the first clk_apb flop, and with the
  scan enable held low by case analysis the timer still checks the scan input
  between the two clocks. Scan inputs in the functional mode need an exception
  with its reason in the constraints, or the shift mode alone must judge them.
* ``core_lost_count`` is a 32-bit count behind the Gray release logic of the
  FIFO, 49 cells deep, and misses the goal of -0.42 ns by 0.47 ns. It is an
  RTL path.

The top has 28,775 standard cells after repair, against a planned 10,000 and
a limit of 20,000 in its sign-off limits. The block's bounding box is
2,943.84 um by 2,823.66 um. Hold is not repaired before the clock tree, and
the top has not been routed, so channel congestion is not yet measured.
