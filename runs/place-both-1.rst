place-both-1
============

Both levels were built by ``make place-top`` from commit ecc0808: the
partition through repair, its views (abstract LEF, and timing models written
one corner per session), then the top on those views. Timing is at the slow
corner with 5% derates, the SDC's uncertainty, ideal clocks and placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
   * - ``tfp_partition``
     - start of placement
     - 28,132
     - 439,918
     - 51.9%
     -
     -
     - -1.241
   * - ``tfp_partition``
     - repair
     - 30,133
     - 456,487
     - 53.8%
     - 0.000
     - 0.000
     - -1.117
   * - ``tfp_top``
     - place
     - 28,035
     - 565,436
     - 50.2%
     - -0.382
     -
     - -0.649
   * - ``tfp_top``
     - repair
     - 28,095
     - 566,300
     - 50.2%
     - 0.000
     - 0.000
     - -0.653

The top's cells and area leave out the partitions and SRAMs. The worst
setup endpoints left in the partition after repair::

   cfg_addr[1] (input port)                                   0.154
   res_ready (input port)                                     0.190
   u_fit_engine.u_fit_update.operand_b[10]
     -> u_fit_engine.u_fit_update.part_middle[15]             0.195

The repair above ran with a false path from the lockup latches, which left
scan inputs unconstrained. Timed again on the same databases with the
constraints that replaced it (a 1.0 ns functional budget on the partition's
``scan_out`` and a bound on the top's clk_smp to clk_apb scan link), the
worst setup slack is +0.15 ns at the partition and +0.08 ns at the top.

Setup at the slow corner is met at both levels before the clock tree, which
closes the trial's goal of -0.42 ns. Hold is negative at both levels because
it is repaired only after the clock tree, which this run did not build. Also
not run: clock tree, routing, parasitic extraction, the fast and typical
corners, the shift mode's timing (its SDC is only read for its names), and
IR drop. Placement pictures: ``tfp_partition_place.png`` and
``tfp_top_place.png``.
