make-signoff-2
==============

One whole ``make signoff`` in the clone of run rebuild-5 at commit 0470253,
from 08:34 to 09:24, on the top with the moved leaves (commit 97cf2d2) and the
record of runs partition-signoff-18 and top-signoff-23.
Every stage was up to date, so it rebuilt nothing. The target failed on
flat timing.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tfp_top: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL setup func slow worst -0.147 ns (at least 0.0), TNS -0.220 ns over 2 endpoints
   FLAT SLACK FAIL: 1 failures, table in build/flat_timing/slack/table.txt
   FLAT CLOCKS PASS: table in build/flat_timing/clocks/table.txt
   HOLD BUFFERS PASS: table in build/hold_buffers/table.txt
   SCAN SHIFT PASS tfp_partition: 2 chains
   SCAN SHIFT PASS tfp_top: 8 chains
   RESET X CHECK PASS
   PASS tm2_spacing tfp_top: 5816 TopMetal2 shapes, 0 wider than 5.0 um, 0 violations
   channel_width patch.odb: PASS
   wrap        PASS    1.9 s (cpu   1.9 s)
   HANDOFF COMPARE PASS: table in build/handoff_compare/table.txt
   PASS partition_6, partition_90, partition_96_sum, partition_96_pass,
     top_91, partition_99_top, loader_wait

The partition's whole run is partition-signoff-19 and the top's
top-signoff-24. The two failing endpoints are the first scan flops of
``u_partition_0`` (-0.147 ns) and ``u_partition_1`` (-0.073 ns), reached
from the top's lockup latches; the cause and a trial
that failed are in run rebuild-5. Hold buffers read 1.97% (681) in the partition and 3.26%
(1,516) at the top. The target ended at 09:24 with status 2.
