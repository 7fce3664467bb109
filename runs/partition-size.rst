partition-size
==============

The first floorplan of the partition with the full RTL (LANES = 2), used to
set the core height.

Synthesis gave far more cells than planned:

::

   31285  8.1E+05 cells
    4103 2.98E+04   sg13g2_buf_1
    3043 1.49E+05   sg13g2_dfrbpq_1
   Chip area for module '\tfp_partition': 809800.196400

We removed ABC's 5,344 buffers at the floorplan, as the resizer does better
from a clean netlist, and replaced the flops by scan flops. That left 25,931
cells and 413,006 um2 of standard-cell area. The planned 14,500 cells was an
estimate before the RTL, and the core follows the measured area.

With the core 915.36 um wide and 367 rows high (1,387.26 um), the floorplan
stage reported:

::

   METRIC floorplan core_um2 1269842
   METRIC floorplan free_um2 789574
   METRIC floorplan util_pct 52.3

One more row adds 3,460 um2 of free area, which gives 52.1%. The floorplan
derivation in ``doc/physical.rst`` uses these figures.

.. list-table::
   :header-rows: 1

   * - Rows
     - Core height (um)
     - Free area (um2)
     - Utilization
   * - 367
     - 1,387.26
     - 789,574
     - 52.3%
   * - 368
     - 1,391.04
     - 793,034
     - 52.1%

Timing was not judged in this run, since the netlist was not yet buffered.
