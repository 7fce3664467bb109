top-signoff-11
==============

Whole sign-off run of the top of run top-final-8 (the final database of
run top-final-7 with the patch stage of commit e0e89c6), holding the
partition of run partition-route-17, at commit dce4cdb: ``signoff run
signoff/tfp_top.toml --record -j 10``, 15:23 to 15:41.

.. code-block:: text

   SIGNOFF PASS tfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-10
     - top-signoff-11
   * - Setup, worst mode and corner
     - +0.391 ns
     - +0.408 ns
   * - Hold, both modes, every corner
     - -0.0098 ns (shift, fast, 1 endpoint)
     - +0.045 ns
   * - Antenna nets
     - 2
     - 0
   * - Level check
     - open (partition FAIL)
     - pass (partition-signoff-12 says PASS)
   * - IR drop VSS / VDD
     - 0.515% / 0.234%
     - 0.515% / 0.234%
   * - Power on the workload
     - 133.6 mW
     - 133.6 mW
   * - Cell area
     - 725,980 um2
     - 726,718 um2

DRC, LVS, routing, grid, clocks, electrical limits, the bench, coverage,
mutants and the goals (die 8,763,585 um2 against 8,800,000; fit cycles 115)
pass as well. Its figures are in ``runs/signoff.csv``.

The layout came from ``make`` with ``-o`` on the top's final database: the
top's stages up to the final one were built on the views of run
partition-route-14, and only the patch stage and the GDS ran with the
partition of run partition-route-17, whose abstract LEF is the same and
whose timing views the patch stage and this run read. A fresh ``make``
would build the top's stages again on the new views; that run has not been
made.
