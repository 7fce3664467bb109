make-signoff-3
==============

One whole ``make signoff`` in the clone of run rebuild-6 at commit 0c3f1bb
(RTL, constraints and flow of commit 38a614a), from 19:10 to 20:00, on the
layouts of run rebuild-6 and the record of runs partition-signoff-20 and
top-signoff-26. ``signoff/pending`` had no row. Every stage was up to date,
so it rebuilt nothing. The target ended with status 0.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tfp_top: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT SLACK PASS: table in build/flat_timing/slack/table.txt
   FLAT CLOCKS PASS: table in build/flat_timing/clocks/table.txt
   HOLD BUFFERS PASS: table in build/hold_buffers/table.txt
   SCAN SHIFT PASS tfp_partition: 2 chains
   SCAN SHIFT PASS tfp_top: 8 chains
   RESET X CHECK PASS
   PASS tm2_spacing tfp_top: 5816 TopMetal2 shapes, 0 wider than 5.0 um, 0 violations
   PASS tm2_spacing tfp_partition: 0 TopMetal2 shapes
   channel_width patch.odb: PASS
   wrap        PASS    1.9 s (cpu   1.9 s)
   HANDOFF COMPARE PASS: table in build/handoff_compare/table.txt
   PASS partition_6, partition_90, partition_96_sum, partition_96_pass,
     top_91, partition_99_top, loader_wait

The partition's whole run is partition-signoff-21 and the top's
top-signoff-27.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - Flat timing
     - setup +0.177 ns (func, slow), +0.414 ns (shift, slow); hold +0.099 /
       +0.109 / +0.043 ns at slow / typical / fast (shift at fast the worst)
   * - Flat clocks, slow
     - ``clk_core`` skew 0.519 ns, insertion 4.765 ns; crossing 0.506 ns;
       ``clk_smp`` 0.376 ns; ``clk_apb`` 0.164 ns; ``clk_ro`` 0.337 ns;
       ``clk_scan`` in shift 0.569 ns (typical 0.457, fast 0.448),
       insertion 4.765 ns; partition pins in shift, ``clk_smp`` after and
       before ``clk_core``, at most 0.190 and 0.234 ns against 0.25
   * - Hold buffers
     - 1.88% (651 cells) in the partition, 3.13% (1,409) at the top; worst
       hold +0.045 ns in the partition and +0.043 ns at the top, at fast
   * - Timing model against flat timing
     - every group passes; ADC inputs within 0.022 ns

The figures were read from the tables under ``build/`` of the clone, which
is not committed.

Release runs
------------

On the same layouts and record, in the same clone, from 20:00 to 20:13,
side by side (``signoff run signoff/tfp_partition.toml --release --out
build/signoff-release-partition -j 4`` and ``signoff run
signoff/tfp_top.toml --release --out build/signoff-release-top -j 6``):

.. code-block:: text

   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tfp_top: 31 passed; not applicable: frozen, rebuilt, faults

These are runs partition-signoff-22 and top-signoff-28. No release was cut
on them: the integration notes give release 1.1's figures.
