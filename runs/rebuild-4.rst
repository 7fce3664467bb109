rebuild-4
=========

A fresh build of main at commit 0cb09e5, which holds the SRAM clock
branches of run sram-branch-1: a new clone with an empty build folder (a
link to a new folder under ``/var/cache``), then ``make -j2 final-partition
views-partition synth-top`` from 21:30 to 22:45, and ``make
build/tfp_top/route.odb`` from 22:45 to 23:07. Nothing was copied into the
folder.

* The partition's ``synth.v``, every database from ``floorplan.odb`` to
  ``final.odb``, ``eco.odb``, ``eco.v`` and its views (the LEF, the netlist
  and the three Liberty files) equal those of run rebuild-3, the partition
  of release 1.1, byte for byte.
* The top's ``synth.v`` and its databases from ``floorplan.odb`` to
  ``repair.odb`` equal release 1.1's, and ``cts.odb``, ``shift.odb`` and
  ``route.odb`` equal those of run sram-branch-1, main's signed-off top,
  byte for byte.

The top's final stage (detailed routing and the antenna rounds), its patch
stage and GDS, and a whole ``make signoff`` were not run in this session,
so main's top is not yet a release.
