rebuild-3
=========

A fresh build of main at commit f7c0048: a new clone with an empty build
folder (a link to a new folder under ``/var/cache``), then ``make -j2
final-partition views-partition synth-top`` from 11:22, and ``make
build/tfp_top/final.odb`` from 13:50 once the partition's views were
written. Nothing was copied into the folder.

Partition
---------

Synthesis to views took from 11:22 to 13:26 (the ECO stage from 11:59 to
13:24). Every database and view equals that of run partition-signoff-14,
the partition that main's top holds, byte for byte: ``synth.v``,
``floorplan.odb`` to ``final.odb``, ``eco.odb``, ``eco.v``, and the views
``tfp_partition.lef``, ``.v`` and the three Liberty files. ``final.gds``
differs only in the dates of its library and structure records (a
record-by-record comparison with the dates left out found the 4,222,159
records equal).

Its whole sign-off run (run partition-signoff-15, ``signoff run
signoff/tfp_partition.toml -j 4`` in the clone, 14:15 to 15:00) reads
SIGNOFF PASS, 31 passed, with the figures of run partition-signoff-14:
setup +0.177 ns, hold +0.041 ns, IR drop 0.071%, power 26.85 mW, die
1,354,812 um2. Its ``record`` check compares them with ``runs/signoff.csv``
and passes.

Top
---

Synthesis ran beside the partition; the floorplan stage started at 13:50
on the fresh views. ``synth.v`` and the databases from ``floorplan.odb``
to ``route.odb``, ``final_routed.odb`` (16:07) and ``final.odb`` (16:23)
equal those of run top-final-9 byte for byte. The clone then took main at
commit 46dfc1e, whose patch stage is that of run top-patch-2's trial 2
(commit 4da7ada), and ran ``make build/tfp_top/final.gds`` from 16:24 to
16:52: ``patch.odb`` equals trial 2's byte for byte, the database signed
off in runs top-signoff-15 and -16, and ``final.gds`` equals trial 2's
apart from record dates. So a fresh clone rebuilds main's signed-off
layouts of both levels. The top's whole sign-off run on the clone (run
top-signoff-17, ``signoff run signoff/tfp_top.toml -j 8``, 16:52 to 17:12)
reads SIGNOFF PASS, 31 passed; its ``record`` check compares its figures
with ``runs/signoff.csv``, which holds run top-signoff-15's, and passes.
One whole ``make signoff`` in the clone, with the own checks, has not been
run.
