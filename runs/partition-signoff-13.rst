partition-signoff-13
====================

Whole sign-off runs of the partition in the build of the closing rebuild
(run rebuild-1), whose partition stages are those of run
partition-route-17, at commit ceda249. The first is the normal run,
``signoff run signoff/tfp_partition.toml`` (16:15 to 16:58, beside the
top's build), the second the release run, ``signoff run
signoff/tfp_partition.toml --release -j 4 --out
build/signoff-release/tfp_partition`` (17:09 to 17:37):

.. code-block:: text

   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels

Both runs give the same figures, which equal those of run
partition-signoff-12 in ``runs/signoff.csv`` (the record check passes on
all 15): setup +0.055 ns and hold +0.021 ns in both modes at every corner,
IR drop 0.081%, power 27.39 mW, die 1,354,812 um2, fit cycles 115. Only the
bench's simulation time differs between them. The release bars fail no
item. The mutant check's survivors are 6, 90, 96, 99 and 108, as before;
``make formal`` proves the first four equal to the RTL at the ports, and
108 is the listed survivor.
