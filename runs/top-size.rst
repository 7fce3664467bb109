top-size
========

The first floorplan of the top, to set the width of the top region. The
partition's abstract came from the partition-size floorplan (367 rows, an
outline of 924.96 um by 1,394.82 um), which was enough to fix the top's
geometry.

With a top region of 801.6 um between the notch and P3, the top's own cells
(23,523 after ABC's buffers were removed, 526,931 um2 with scan flops) filled
the top region and the spine to 57.1%:

::

   METRIC floorplan area_um2 526931
   METRIC floorplan free_um2 922781
   METRIC floorplan util_pct 57.1

The free area counts the top region and the spine, less the FIFO SRAMs and
every halo, and leaves out the notch and the plain channels. We widened the
top region by 100.8 um (210 sites), which narrows the notch from 1,207.68 um
to 1,106.88 um, 37.6% of the width.

.. list-table::
   :header-rows: 1

   * - Top region (um)
     - Notch width (um)
     - Free area (um2)
     - Utilization
   * - 801.6
     - 1,207.68
     - 922,781
     - 57.1%
   * - 902.4
     - 1,106.88
     - 1,065,284
     - 49.5%

The top has 23,523 cells before placement against a planned 10,000 and a
ceiling of 20,000. This is reported to the RTL owners and is not changed by
the floorplan. Timing was not judged here.
