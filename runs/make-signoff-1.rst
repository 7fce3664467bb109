make-signoff-1
==============

One whole ``make signoff`` in the fresh clone of run rebuild-3, at commit
6feb69b, from 17:24 to 18:53 (``make signoff`` with no other flag; the
clone's build folder is a link to its own folder under ``/var/cache``,
built only by that clone). The clone had built every stage itself in run
rebuild-3, and ``make`` found each stage's key unchanged, so it rebuilt
nothing and went straight to the two whole sign-off runs and the own
checks. The target's exit status was 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tfp_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run is run partition-signoff-16 and the top's run
top-signoff-18. Each one's ``record`` check compared its figures with
``runs/signoff.csv`` (those of runs partition-signoff-14 and
top-signoff-15, made on the same layouts) and passed. From their
``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tfp_partition``
     - ``tfp_top``
   * - Setup, worst (func, slow)
     - +0.177 ns
     - +0.289 ns
   * - Hold, worst
     - +0.041 ns (shift, fast)
     - +0.025 ns (shift, fast)
   * - Hold, func at slow / typical / fast
     - +0.108 / +0.097 / +0.046 ns
     - +0.129 / +0.121 / +0.061 ns
   * - Hold, shift at slow / typical / fast
     - +0.108 / +0.097 / +0.041 ns
     - +0.129 / +0.121 / +0.025 ns
   * - Static IR drop, VDD / VSS
     - 0.046% / 0.071%
     - 0.209% / 0.482%
   * - Power on the workload
     - 26.85 mW
     - 131.0 mW
   * - Die
     - 1,354,812 um2
     - 8,763,585 um2

Own checks
----------

Excerpts of the target's output, in its order:

.. code-block:: text

   FLAT SLACK PASS: setup func slow worst 0.112 ns; setup shift slow 0.484 ns;
     hold func 0.108 / 0.099 / 0.048 ns, shift 0.108 / 0.099 / 0.025 ns
   FLAT CLOCKS PASS: func slow clk_core skew 0.520 ns, insertion 4.983 ns,
     crossing 0.481 ns; shift clk_scan skew 0.598 / 0.496 / 0.486 ns,
     insertion 5.004 ns at slow
   HOLD BUFFERS PASS: tfp_partition 2.24% (778), tfp_top 3.29% (1583)
   SCAN SHIFT PASS tfp_partition: 2 chains
   SCAN SHIFT PASS tfp_top: 8 chains
   RESET X CHECK PASS
   PASS tm2_spacing tfp_top: 5816 TopMetal2 shapes, 0 wider than 5.0 um, 0 violations
   channel_width patch.odb: PASS
   wrap        PASS    2.9 s
   HANDOFF COMPARE PASS: table in build/handoff_compare/table.txt
   PASS partition_6, partition_90, partition_96_sum, partition_96_pass,
     top_91, partition_99_top, loader_wait

(The first three lines join the check's own PASS lines; the others are
the output's lines as written.) Every figure equals that of the own checks
of run top-patch-2 on trial 2's build, whose databases the clone rebuilt
byte for byte. ``make handoff-compare`` built every hand-off view on the
way (the filled GDS, the abstract and its pin tables, both netlists, the
SPEF, the constraints and the six models); each model session dropped four
tables on ``adc_clk``, as in run handoff-2. Its comparison passes with the
ADC inputs within 0.019 ns; ``doc/integration.rst`` gives its tables. The
extracted SPEF of both levels equals that of the two sign-off runs line for
line apart from the date and the typical corner's ``*C_UNIT`` line.

Release runs
------------

After ``make signoff``, in the same clone and at the same commit, the two
release runs, side by side, each with its own output folder:

* run partition-signoff-17: ``signoff run signoff/tfp_partition.toml
  --release -j 3 --out build/signoff-release-partition``, 19:04 to 19:25,
  SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, levels;
* run top-signoff-19: ``signoff run signoff/tfp_top.toml --release -j 3
  --out build/signoff-release-top``, 19:04 to 19:35, SIGNOFF PASS, 31
  passed; not applicable: frozen, rebuilt, faults.

These are the release runs of release 1.1 (``doc/release.rst``).
