partition-signoff-10
====================

Whole sign-off run of the partition of run partition-route-15, ``signoff run
signoff/tfp_partition.toml --record -j 6`` at commit 2c3bb7c: SIGNOFF FAIL,
29 passed, ``electrical`` failed on one net (``_61935_/Y``, 385.8 fF against
300, and 2.545 ns of slew at its load ``wire13108/A`` against 2.507). Setup
+0.095 ns, hold +0.024 ns, port skew 0.499 ns against 0.5, power 27.4 mW.
Its figures in ``runs/signoff.csv`` were replaced by those of the next
recorded run. Details in runs/partition-route-15.rst.
