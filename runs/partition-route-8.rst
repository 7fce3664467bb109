partition-route-8
=================

The partition's ECO stage, new in the flow of commit 755d17f, on final.odb
of run partition-route-7 in the build folder (``make final-partition
views-partition``: the stages before it held their keys), then the GDS
merge and the views, now written from eco.odb. About 16 minutes for the
stage and 5 for the GDS and the three views. It repeats run
partition-eco-3 step for step:

* ``repair_design``: 21 capacitance and 3 fanout violations, 3 cells
  resized, 9 buffers; hold repair: 130 endpoints, 100 buffers; 1,172 cells
  new, moved or changed and 1,696 nets without wires.
* Detailed routing: 3,215, 818, 674, 23, 2, 0 violations. Antennas: 7 nets,
  20 diodes, routing again to 0; ``check_antennas`` finds no net.
* 37,104 cells, 65.7% utilization.

The stage's own closing report (``reports/eco.metrics``) times the design on
global routing's estimates and reads hold -0.677 ns at slow; it is not the
stage's measure, which is sign-off's extraction (run partition-signoff-5).

Own check: ``SCAN SHIFT PASS tfp_partition: 2 chains`` on eco.v.
