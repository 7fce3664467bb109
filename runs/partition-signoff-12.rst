partition-signoff-12
====================

Whole sign-off run of the partition of run partition-route-17, ``signoff
run signoff/tfp_partition.toml --record -j 6`` at commit 2274265:

.. code-block:: text

   SIGNOFF PASS tfp_partition: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.055 ns, hold +0.021 ns in both modes at every corner, port skew
0.450 ns against 0.5, IR drop 0.081% with the real feed, power 27.39 mW,
die 1,354,812 um2 against 1,360,000, fit cycles 115, coverage 99.3% of
lines and 98.2% of branches, mutants 29 of 30 and 16 of 20 in control. Its
figures are those in ``runs/signoff.csv``. Details in
runs/partition-route-17.rst.
