rebuild-8
=========

Both levels laid out again from an empty build folder on a machine whose
build folders were all empty, in a fresh clone of commit 3c8d683 (the flow of
commit 3714370, as in run rebuild-7), which later took commit f13c513 (only
``signoff/pending`` and the README changed, which no stage reads). Thread
counts are the flow's pinned ones. Started with ``make final-top`` at 18:36.

Partition
---------

Synthesis to views from 18:36 to 20:24. As in run rebuild-7, the route stage
added 305 pin diodes before global routing and 8 after its repairs, and the
ECO stage ended with 0 routing violations, 37,894 cells and 565,873 um2 of
cell area.

Sign-off (``signoff run signoff/tfp_partition.toml -j 4``, without
``--record``, 20:48 to 21:26): SIGNOFF PASS, 31 passed, not applicable
frozen, rebuilt and levels. Its record check compares the run's main figures
with ``runs/signoff.csv``, written by run partition-signoff-23, and passed (15
of 15 items)::

   figures: bench_fit_cycles=115 synth_cells=34595 die_area_um2=1.3548e+06 core_area_um2=1.335e+06 cell_area_um2=5.6587e+05 wire_length_um=1.6634e+06 power_mw=26.222 period_ns=8.333 setup_slack_ns=0.048077 hold_slack_ns=0.029497 timed_endpoints=14397 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels

``scripts/antenna_gds/run.sh`` on the GDS (13 min 18 s on 4 threads)::

   PASS antenna_gds tfp_partition: 0 gates on 0 nets over the allowance of 220, 1 nets between the kit's ratio and the allowance
   ratio  layer      gates  x um       y um       rules
    200.2 Metal4         2     563.56    379.06  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

Setup (+0.048 ns), hold (+0.029 ns), power (26.22 mW) and the listed net
equal run rebuild-7's. The GDS was not compared byte for byte with run
rebuild-7's, whose build folder is gone.

Top
---

Floorplan from 20:24. Detailed routing ended clean at 22:38, and the first
antenna round's routing ended with 29 violations, as the final stage of run
rebuild-7 did before its patch stage cleared them. At 23:50 the antenna
rounds were still running; the patch stage, the GDS, the top's sign-off run,
the GDS antenna check and the flat checks had not run on this build when
this record was written.
