Release notes
=============

Release 1.1
-----------

Release 1.1 of Wakarusa-TFP is the block ``tfp_top`` with its four
``tfp_partition`` instances, as ``make`` builds them from a fresh clone
with an empty build folder at the release's commit:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Sign-off runs
   * - ``tfp_partition``
     - the partition of trial partition-clock-3 (merge b0c9d8a), rebuilt
       byte for byte in run rebuild-3
     - partition-signoff-16 (whole run in ``make signoff``, record check)
       and partition-signoff-17 (release run)
   * - ``tfp_top``
     - run top-final-9 with the patch stage of merge 8b5efa0 (run
       top-patch-2, trial 2), rebuilt byte for byte in run rebuild-3,
       holding that partition
     - top-signoff-18 (whole run in ``make signoff``, record check) and
       top-signoff-19 (release run)

The release's commit is the one that adds this section. Its RTL,
constraints, flow and sign-off configuration are those of commit 6feb69b,
at which the runs below were made; the commits between change only the
README, the records in ``runs/`` and the documents.

Verdicts
~~~~~~~~

One ``make signoff`` in the clone of run rebuild-3, at commit 6feb69b, ran
from 17:24 to 18:53 (run make-signoff-1). Every stage was up to date from
the clone's own build, so it ran both whole sign-off runs and the own
checks, and rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - partition-signoff-16
     - ``signoff run signoff/tfp_partition.toml``, in ``make signoff``
     - SIGNOFF PASS, 31 passed
   * - top-signoff-18
     - ``signoff run signoff/tfp_top.toml``, in ``make signoff``
     - SIGNOFF PASS, 31 passed
   * - partition-signoff-17
     - ``signoff run signoff/tfp_partition.toml --release``
     - SIGNOFF PASS, 31 passed
   * - top-signoff-19
     - ``signoff run signoff/tfp_top.toml --release``
     - SIGNOFF PASS, 31 passed

Both whole runs' ``record`` checks compare their figures with
``runs/signoff.csv`` and pass: partition setup +0.177 ns, hold +0.041 ns,
IR drop 0.071%, power 26.85 mW, die 1,354,812 um2; top setup +0.289 ns,
hold +0.025 ns, IR drop 0.482%, power 131.0 mW, die 8,763,585 um2.

Own checks on the same layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All in run make-signoff-1.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, both modes, slow, typical and fast
     - pass: setup +0.112 ns (functional, slow), hold +0.025 ns (shift,
       fast) at worst
   * - Flat clocks, both modes, slow, typical and fast
     - pass: ``clk_core`` skew 0.520 ns, insertion 4.983 ns, crossing
       0.481 ns; ``clk_scan`` in shift 0.598 ns of skew and 5.004 ns of
       insertion, at slow
   * - Hold buffers and worst hold per level
     - pass: 2.24% (778 cells) and 3.29% (1,583 cells) of cell area
   * - Scan shift through every chain
     - pass: 2 chains in the partition, 8 in the block
   * - Four-state reset, TopMetal2 spacing, channel width
     - pass
   * - Soak (wrap run)
     - pass
   * - Timing model against flat timing
     - pass: every group at every corner in both modes, the ADC inputs
       within 0.019 ns
   * - Proofs of ``make formal``
     - pass: the seven proofs

Listed misses and weak points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` has no row. The README's open list gives these with
their figures:

* ``clk_scan`` in shift passes by 2 ps at the slow corner. The readout
  domain's tree spreads over 0.50 ns.
* Shift-mode hold takes 1,264 delay cells at the top (223 in the shift
  stage, 997 and 44 in the patch stage), over the thousand at which the
  tree is the thing to fix. The configuration bridge's image and command
  registers capture straight from APB registers, and the two clock paths
  share only the root buffer.
* Partition mutant 108 survives the sign-off runs; the proof
  ``loader_wait`` fails on it (run mutants-2).
* The time bias of the fit's floored shifts on small pulses, and the kit's
  TM2.bR rule, for which the project's own check stands in.

After the release
~~~~~~~~~~~~~~~~~

Main then took up a change of the top's tree stage (merge 62639b7): each
SRAM clock pin hangs from its tree on a branch of its own (run
sram-branch-1). It then mended three faults of this release: the overlap
offset after an ``APPLY`` that changes the pretrigger, the loader error
and the held readout loss count across the other domain's reset, and the
partition's ``rst_smp_n`` budget. Both levels were laid out again from a
fresh clone (run rebuild-5), and flat timing missed by 0.147 ns on two scan
entry paths (run make-signoff-2). The partition's ``scan_in`` budget now
counts from the falling edge on which the top's lockup latches launch it,
and both levels were laid out again (run rebuild-6). On those layouts one
``make signoff`` passes whole (run make-signoff-3), and the release runs
pass (runs partition-signoff-22 and top-signoff-28). The integration notes
still give this release's figures, so main is not a release.

Release 1.0
-----------

Release 1.0 of Wakarusa-TFP is the block ``tfp_top`` with its four
``tfp_partition`` instances, on these layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Flow
     - Sign-off runs
   * - ``tfp_partition``
     - run partition-route-17, ECO stage included
     - commit ae13fe8
     - partition-signoff-12 (whole run, recorded figures) and
       partition-signoff-13 (whole run and release run)
   * - ``tfp_top``
     - run top-final-8: the final database of run top-final-7 with the patch
       stage, holding the partition of run partition-route-17
     - commit 95353cd to the final stage, e0e89c6 for the patch stage
     - top-signoff-11 (whole run, recorded figures) and top-signoff-12
       (release run)

The release's commit is the one that adds this note. Its RTL, constraints
and stage scripts are those of the patch stage's commit, apart from a
comment in the hand-off model script. ``make`` builds the partition's layout
from it byte for byte. The top's layout was built in two steps (see
Reproducibility below).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
   * - partition-signoff-12
     - ``signoff run signoff/tfp_partition.toml --record``
     - SIGNOFF PASS, 30 passed
   * - partition-signoff-13
     - ``signoff run signoff/tfp_partition.toml``, then with ``--release``
     - SIGNOFF PASS, 31 passed, both
   * - top-signoff-11
     - ``signoff run signoff/tfp_top.toml --record``
     - SIGNOFF PASS, 30 passed
   * - top-signoff-12
     - ``signoff run signoff/tfp_top.toml --release``
     - SIGNOFF PASS, 31 passed

Own checks on the same layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Flat timing, both modes, slow, typical and fast
     - pass: setup +0.336 ns, hold +0.006 ns at worst
     - own-checks-6
   * - Hold buffers and worst hold per level
     - pass: 2.88% and 3.48% of cell area
     - own-checks-7
   * - Scan shift through every chain
     - pass: 2 chains in the partition, 8 in the block
     - own-checks-7
   * - Four-state reset
     - pass
     - own-checks-7
   * - TopMetal2 spacing, channel width
     - pass
     - own-checks-7
   * - Soak (wrap run) and the mutant proofs
     - pass: the wrap run, and the seven proofs of ``make formal``
     - rebuild-1 (no RTL change since)
   * - Flat clocks
     - fail, listed below
     - own-checks-6
   * - Timing model against flat timing
     - fail on the ADC inputs, listed below
     - own-checks-7

Listed misses
~~~~~~~~~~~~~

Each stands in ``signoff/pending`` or in the README's open list with its
figure.

* Flat clock skew and insertion delay (run own-checks-6). At the slow corner
  ``clk_core`` skew is 0.909 ns against 0.6, the skew between ``clk_core``
  and ``clk_smp`` at their crossing registers 1.003 ns, insertion from the
  port 5.194 ns (``clk_core``) and 5.288 ns (``clk_smp``) against 5.1, and
  ``clk_scan`` skew in shift 1.048 ns. Inside each partition the registers'
  ``clk_core`` arrivals spread by 0.79 ns. A clock-gated branch of the
  configuration port arrives about 0.25 ns early, and one level-6 net of
  the partition's tree runs 1,500 um to four leaf buffers, whose registers
  arrive about 0.3 ns late. The top's trunk spends 0.65 ns matching
  ``clk_core`` to the divider. Flat setup and hold pass on these layouts,
  so the skew costs no timing check. A trial on the partition (run
  partition-clock-1) brought its spread to 0.280 ns, but missed sign-off
  setup on the configuration read path. Its second ECO (run
  partition-clock-2) held 0.329 ns with that setup at -0.052 ns and shift
  hold at -0.008 ns at the fast corner, so the flow does not take it up
  yet. The next step is on the read path itself, whose two long wires take
  1.7 ns.
* The timing model against flat timing (run own-checks-7). On the ADC inputs
  of P2 and P3 the model's setup is up to 0.498 ns optimistic at the slow
  corner, 0.355 ns at typical and 0.240 ns at fast. The top's repeater
  drives 0.68 pF of wire into a hold delay cell that the partition's repair
  put ahead of its input buffer, and the partition's view does not tie that
  cell's delay to its input slew. The integration notes give the derate
  that the chip's timing must take until the next build.
* Partition mutant 108 survives the sign-off runs. It adds one core cycle
  to a loader access that waits an odd number of cycles for the engine,
  inside the interface's bound of 22 cycles, and no port rule of the
  specification can see it (run mutants-2).
* The top's shift stage took 1,040 hold cells (run top-final-7), over the
  thousand at which the shift tree is the thing to fix, and the patch stage
  206 more after routing.

Reproducibility
~~~~~~~~~~~~~~~

A ``make`` of the partition from a fresh clone with an empty build folder,
at commit ceda249, gave databases equal byte for byte to those of run
partition-route-17 (run rebuild-1). The top's own stages up to the final
one were built on the views of run partition-route-14, whose abstract
equals the signed-off partition's while its timing views differ, and only
the patch stage and the GDS ran with the signed-off partition. A fresh
build of the whole top on the signed-off partition was started in run
rebuild-1 and had not finished when this release was made. Its final
stage routed clean once, but the reroute after the first antenna round
still had 82 violations after five iterations and an hour in the sixth,
where run top-final-7 had come to none.

After the release, a ``make`` of the partition from an empty build folder
at commit 1155f93 again gave the signed-off databases byte for byte, and
the top's final stage was split so that its antenna rounds run in a session
of their own (commit 0fdd726). On the signed-off partition that stage now
ends, but with one Metal2 short at P1's north-east corner, so a fresh build
of the top does not yet reproduce a signed-off layout (run rebuild-2).

With the patch stage's port case (commit aeabdf0), the patch stage on that
database reroutes the short away and ends with no routing violation; that
top was not signed off. Main then took up the partition of trial
partition-clock-3 (merge b0c9d8a), which reads SIGNOFF PASS in its whole,
record and release runs (run partition-signoff-14), so ``make`` on main no
longer builds release 1.0's partition. The top built on it (run
top-final-9) reads SIGNOFF PASS in its whole run and its release run (run
top-signoff-13), and of the project's own checks on the two layouts only
the flat clocks fail, on ``clk_scan`` in shift (run own-checks-8); the
functional clocks, over their limits in release 1.0, now pass. These
layouts were not made by one ``make`` from a fresh clone (the top's final
stage was copied between two clones whose earlier databases were equal,
and the partition's final stage ran at the trial's commit), so they are
not yet a release. Release 1.0 stays as stated above.

A fresh clone of main with an empty build folder then rebuilt the partition
byte for byte, and it signed off again with the same figures (runs
rebuild-3 and partition-signoff-15); the clone's top equals run
top-final-9's databases through its route stage. The patch stage now takes
test-input balance buffers off the readout domain's chain, measured in
shift on the extraction (merge 8b5efa0). On run top-final-9's final
database that top reads SIGNOFF PASS (run top-signoff-15), and every flat
clock limit passes, ``clk_scan`` in shift by 2 ps (run top-patch-2). The
block's timing model is now written from the flat block and passes the
comparison with flat timing (run handoff-2). The clone rebuilds that top
byte for byte as well (run rebuild-3). Release 1.1 waits for one whole
``make signoff`` in the clone. That run is run make-signoff-1, and release
1.1 above stands on it.
