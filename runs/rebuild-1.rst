rebuild-1
=========

The closing rebuild: ``make`` from fresh clones of commit ceda249, in two
build folders, one for each level.

Partition
---------

``make final-partition views-partition`` in a fresh clone with an empty
build folder, 16:14 to 18:33, beside other runs. Every stage's database
equals the one of run partition-route-17 byte for byte: ``synth.v``,
``repair.v``, ``cts.v``, ``place.odb`` to ``shift.odb``, ``route.odb``,
``final.odb``, ``final.def``, ``eco.odb``, ``eco.def``, ``eco.v``, and
the views ``tfp_partition.lef`` and the three Liberty files. The two GDS
files hold the same records and differ only in the dates that the writer
stamps on the library and each cell. The flow is therefore repeatable at
its pinned thread counts, and the partition that signs off is the one that
``make`` builds from this commit.

Top
---

``make final-top`` in a second fresh clone, whose build folder was given a
copy of the partition's stages of run partition-route-17, so that the top
is built on the signed-off partition from synthesis. Started at 16:15; the
partition's whole run and its release run (partition-signoff-13), ``make
formal`` (all seven proofs pass) and ``make soak`` (the wrap run passes,
3.3 s) ran in the same clone meanwhile.

The top's stages up to routing ran from 16:15 to 16:51, and its final stage
was in detailed routing at the release (iteration 6, 563 violations left
at 18:36). Its layout differs from that of run top-final-8, whose stages
before the patch stage ran on the views of run partition-route-14: the
views' timing differs, so the repairs do. What this run reaches is
recorded here when it ends.
