top-patch-2
===========

The shift-mode clock window of the top, at its patch stage. On main's
layouts the flat clock check fails only on ``clk_scan`` in shift: 0.994 ns
of skew at slow and 0.621 ns at typical against 0.6, and 5.418 ns of
insertion from the port against 5.1 (run own-checks-8). The patch stage
also needed 941 and 32 shift-mode hold cells (run top-final-9). Each trial
below reran only the patch stage on the final database of run top-final-9
(a copy of its build, ``make`` with the partition's files and the top's
``final.odb`` kept by ``-o``), so the partition is that of run
partition-signoff-14 throughout.

Probe of the final database
---------------------------

Read by scratch scripts, not committed: the patch stage's endpoint listing
(``flow/patch_shift.tcl``'s query at each corner) on ``final.odb`` with the
stage's extraction, and register clock arrivals from flat timing as
``scripts/flat_timing`` loads it, on the layouts of run top-signoff-13.

* Of the 959 endpoints within the stage's 0.06 ns hold margin in shift, 940
  lie at the fast corner, 14 at typical and 5 at slow. 923 of the fast ones
  are the configuration bridge's ``command_data`` registers, each captured
  from an APB register's output (``u_apb_regs.load_data``, a direct Q to D
  connection); the worst is -0.097 ns at ``command_data[48]``.
* The two clocks are level in shift: at fast the APB registers' mean
  arrival is 2.075 ns and the bridge's 2.100 ns (flat, late arrivals). They
  share only the ``clk_core`` port and its root buffer, 0.062 ns at fast.
  The APB clock then runs through its test input's 11 balance buffers, its
  mux and the APB tree, and the bridge's through the ``clk_core`` tree's
  root chain and its command gate, about 1.8 ns each at fast and 4.6 ns at
  slow. With sign-off's 5% early and late derates the launch reads 1.777 ns
  (early) and the capture 2.113 ns (late), 0.336 ns apart, against the
  0.23 ns that the register's clock-to-output (0.173 ns) and hold time
  (-0.107 ns) leave after the 0.05 ns uncertainty. Clock reconvergence
  pessimism removal credits 0.007 ns. The Liberty times D's hold whatever
  SCE holds, so these checks stand in shift although the flop then takes
  SCD.
* In shift at slow, flat: APB registers 4.756 to 4.991 ns, the top's
  ``clk_core`` registers 4.563 to 4.980 ns (the divider aside), the
  partitions' 4.424 to 4.867 ns, and the readout registers 4.922 to
  5.418 ns. The readout domain alone was beyond the window: its tree
  spreads over 0.5 ns, about 75 registers on its event-FIFO branch 0.3 ns
  behind the rest, and its test input's 17 balance buffers put its mean
  0.3 ns after ``clk_core``'s.
* The ``clk_ro`` mux (``sg13g2_mux2_1``) drives 185 fF of wire to its
  tree's root, with a 1.16 ns ramp and 0.86 to 0.95 ns of delay at slow;
  the ``clk_apb`` mux drives 135 fF with 0.86 ns of ramp.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Outcome
   * - 1a
     - 43fca75
     - stopped after placement: the new section's name ``before`` took the
       place of the stage's cell places, so no cell was locked, every cell
       moved and 38,084 nets were to be routed again
   * - 1
     - 6a493f8
     - the section, measured in the functional mode: ``clk_ro`` drawn to a
       0.30 ns window (three clock buffers, ``delay_early_branches``), then
       4 of its 17 test-input balance buffers removed (estimated 0.5 ns
       earlier); ``clk_apb`` untouched (0 of 11); 945 and 43 shift-mode
       hold cells; 1,943 nets routed again, 20 router violations counted
       at the end (the spine's north end, as in run top-final-9), no
       antenna net; 12:08 to 13:42
   * - 2
     - 4da7ada
     - the section measured in shift, without window buffers: the session
       of ``flow/patch_window.tcl`` read the top's other registers at
       4.562 to 4.975 ns, the partitions' at 4.393 to 4.912 ns from their
       pins and views, ``clk_apb`` at 4.749 to 4.975 ns and ``clk_ro`` at
       4.922 to 5.400 ns; 4 of ``clk_ro``'s 17 balance buffers removed
       (0.526 ns earlier, block spread estimated at 0.582 ns), ``clk_apb``
       untouched; 997 and 44 shift-mode hold cells; 2,043 nets routed
       again, 0 router violations at the end and no antenna net after one
       round; 14:42 to 15:22

Trial 1 signed off (run top-signoff-14, ``signoff run
signoff/tfp_top.toml --record -j 6``): SIGNOFF PASS, 30 passed, setup
+0.280 ns, hold +0.028 ns (shift, fast), IR drop 0.482%, power 131.0 mW.
Its own checks: flat timing passes (setup +0.094 ns at slow, hold +0.048
ns func and +0.036 ns shift at fast), hold buffers 3.19% at the top (1,530
cells) and 2.24% in the partition, scan shift passes through all chains.
Flat clocks fail on one item only: ``clk_scan`` skew in shift at slow,
0.635 ns against 0.6 (0.994 ns before); insertion 5.060 ns at slow (5.418
before, limit 5.1) and skew 0.433 ns at typical (0.621 before) now pass.

The readout domain moved 0.20 to 0.41 ns, not the estimated 0.5 ns: its
registers in shift spread from 4.504 to 5.060 ns. On a clock path to a
late register (``u_event_fifo.out_data[32]``) the test input arrived
0.475 ns earlier, but ``clkbuf_1_1_0_clk_ro_tree`` took 0.444 ns against
0.280 ns before: a window buffer in front of the early branch had
rerouted the root net of ``clk_ro``'s tree (287 to 315 fF), whose wire to
the late branch grew. The window buffers therefore went, and the section
now measures in shift itself (trial 2).

Trial 2 signed off (run top-signoff-15, ``signoff run signoff/tfp_top.toml
--record -j 6``, 15:22 to 15:44): SIGNOFF PASS, 30 passed, setup +0.289
ns, hold +0.025 ns (shift, fast), IR drop 0.482%, power 131.0 mW. Its
release run (run top-signoff-16, ``--release -j 4 --out
build/signoff-release-top``, 15:50 to 16:18) reads SIGNOFF PASS, 31
passed. The
flat clock check passes every item (``make flat-clocks``):

.. list-table::
   :header-rows: 1

   * - ``clk_scan`` in shift
     - run own-checks-8
     - trial 1
     - trial 2
     - Limit
   * - skew, slow / typical / fast
     - 0.994 / 0.621 / 0.412
     - 0.635 / 0.433 / 0.384
     - 0.598 / 0.496 / 0.486
     - 0.6
   * - insertion from the port, slow
     - 5.418
     - 5.060
     - 5.004
     - 5.1

At slow both ends of the spread are the top's: its registers run from
4.406 ns (the readout domain's earliest) to 5.004 ns, the partitions' from
4.431 to 4.876 ns. The skew passes by 2 ps. The readout domain's own tree
spreads over 0.50 ns at slow, nearly the whole window that the partitions
and the top's ``clk_core`` registers leave (4.43 to 5.00 ns), so no place
of its test clock leaves margin; the margin needs that tree tighter. The
functional items are unchanged (``clk_core`` skew 0.520 ns, insertion
4.983 ns, crossing 0.481 ns at slow).

The other own checks on trial 2's layout, in its build's clone at commit
b204243 (``make`` with the same ``-o`` flags): ``make flat-timing`` passes
(setup +0.112 ns at slow, +0.484 ns in shift; hold +0.108 / +0.099 /
+0.048 ns in the functional mode and +0.108 / +0.099 / +0.025 ns in shift
at slow, typical and fast), ``make hold-buffers`` passes (3.29%, 1,583
cells, at the top; 2.24% in the partition), and ``make scan-shift``,
``reset-x-final``, ``tm2-spacing`` and ``channel-width`` pass. ``make
handoff-compare`` first stopped in the model's session on 1,979 loaded nets
without parasitics: the copied build's hand-off netlist predated the patch
stage, and ``-o`` on ``patch.odb`` had kept make from writing it again
(the removed balance buffers were still in it). With ``build/handoff``
removed and every view written again it passes every item, the ADC inputs
within 0.019 ns. The proofs and the soak run were not run again: they read
the RTL, which is that of run own-checks-8.
