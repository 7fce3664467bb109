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

The top's stages up to routing ran from 16:15 to 16:51. In the final stage
detailed routing took 29,086 violations after the first pass to none in
1 h 53 min. The first antenna round then found 73 nets, and its reroute
went from 5,255 violations to 1,053, 782, 148, 104 and 85 in five
iterations of 0.75 to 6.7 minutes each. The sixth iteration had run for
over an hour at 20:55, with 82 violations left and one worker routing
alone for most of that time. Run top-final-7, from the same scripts on
the views of run partition-route-14, had come to 23, 2, 1 and none at this
point. The layout differs from that of run top-final-8, since the views'
timing differs and the repairs with it, and we have not yet read where these
violations lie. The run had not ended when this record was last written,
and the top's whole sign-off on a fresh build is still to be run.
