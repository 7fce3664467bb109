sram-branch-1
=============

The readout domain's tree on main (release 1.1) spreads over 0.50 ns at the
slow corner, and ``clk_scan`` in shift passes its 0.6 ns by 2 ps (run
make-signoff-1). Run top-patch-2 found about 75 readout registers on the
event FIFO's branch 0.3 ns behind the rest of their domain. This run finds
the cause and changes the top's tree stage.

Cause
-----

Read on the release's final database with the patch stage's extraction at
slow (a scratch script, not committed): the net
``clknet_2_3_1_clk_ro_tree``, driven by ``clkbuf_2_3_1_clk_ro_tree`` at
(2,337, 1,098) um, drives two tree buffers beside it and both FIFO SRAMs'
``B_CLK`` pins at (1,954, 1,963) and (1,954, 2,033) um, 1,250 um away: 0.04
pF of pins and 0.29 pF of wire. The tree stage had attached each SRAM clock
pin straight to the latest ungated tree net near it that arrives before the
pin's target (``attach_to_tree`` in ``flow/tfp_top/cts.tcl``). No readout
net lies near the SRAMs, so the search widened until it took that one, and
the registers below it carried the SRAMs' wire. At the tree stage the
attachment took ``clk_ro`` from 0.237 to 0.340 ns of skew, and the SRAMs'
clock still came 0.26 ns after its target (2.189 ns for 1.926 ns), so it
lagged its registers' mean (``sram_lead`` -0.080 ns) where the plan has it
lead by 0.2 ns.

Change
------

Commit aabc1c0: each SRAM clock pin now hangs from the chosen net on a
branch of repeaters of its own (``add_branch``, a ``sg13g2_buf_16`` every
700 um over the rows, the first beside the net's driver), so the tree net
sees one buffer's input. A branch whose pin still arrives after the target
is taken out again and the search asks for a net earlier by the branch's
delay, up to ``sram_branch_attempts`` (4) tries. From the tree stage's log:

.. code-block:: text

   u_event_fifo.u_fifo_sram_high.u_macro/B_CLK: on clknet_2_3_1_clk_ro_tree at 1.795 ns, 3 repeaters, 2.272 ns
   u_event_fifo.u_fifo_sram_high.u_macro/B_CLK: on clknet_1_1_0_clk_ro_tree at 1.359 ns, 4 repeaters, 1.957 ns
   u_event_fifo.u_fifo_sram_high.u_macro/B_CLK: on clknet_0_clk_ro_tree at 1.166 ns, 4 repeaters, 1.863 ns
   u_event_fifo.u_fifo_sram_high.u_macro/B_CLK: 1 balance buffers, 1.959 ns for 1.926 ns

The FIFO SRAMs' ``A_CLK`` pins on ``clk_core`` take the same path, on a
level-2 net of their tree with three repeaters.

Build
-----

In a clone of main at commit aabc1c0, with the build folder of the
release's clone copied in (``cp -a``), ``make`` with the partition's files
kept by ``-o``. The floorplan to repair stages ran again, since the
settings file is in their keys, and gave databases equal to the release's
byte for byte; the tree stage and everything after it are new. 17:33 to
19:50, at the flow's pinned thread counts.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Release 1.1
     - This run
   * - Tree stage: ``clk_ro`` skew, insertion (placement estimates)
     - 0.336, 2.411 ns
     - 0.229, 2.317 ns
   * - Tree stage: ``clk_ro`` SRAM lead on its registers' mean
     - -0.080 ns
     - +0.177 ns
   * - Tree stage: hold buffers; hold at fast
     - 127; +0.033 ns
     - 84; +0.050 ns
   * - Shift stage: hold cells
     - 223
     - 222
   * - Global route: ``clk_ro`` skew (the flow's estimate); hold buffers
     - 1.043 ns; 542
     - 0.746 ns; 402
   * - Detailed route: violations at the end
     - 0
     - 0
   * - Patch stage: shift window (``clk_apb``, ``clk_ro`` balance buffers removed)
     - 0 of 11, 4 of 17
     - 0 of 11, 3 of 17
   * - Patch stage: shift-mode hold cells, two passes
     - 997 and 44
     - 947 and 33

The patch stage's window session read, in shift at slow, the top's other
registers at 4.541 to 4.913 ns, the partitions' at 4.391 to 4.920 ns,
``clk_apb`` at 4.748 to 4.987 ns and ``clk_ro`` at 4.962 to 5.296 ns, and
after the three buffers it estimated the block's spread at 0.597 ns,
bounded by ``clk_apb``'s late end and the partitions' early end.

Own checks
----------

In the clone, ``make`` with the partition's files and the top's
``patch.odb`` and ``final.gds`` kept by ``-o``, 20:52 to 21:26. Every own
check of the layouts passes (``make soak`` and ``make formal`` check the
RTL, which this run did not change, and were not run):

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless named
     - Release 1.1 (run make-signoff-1)
     - This run
     - Limit
   * - ``clk_scan`` skew in shift, slow / typical / fast
     - 0.598 / 0.496 / 0.486 ns
     - 0.562 / 0.375 / 0.402 ns
     - 0.6 ns
   * - ``clk_scan`` insertion from the port
     - 5.004 ns
     - 4.979 ns
     - 5.1 ns
   * - ``clk_core`` skew, insertion
     - 0.520, 4.983 ns
     - 0.466, 4.914 ns
     - 0.6, 5.1 ns
   * - ``clk_smp`` insertion; ``clk_core`` to ``clk_smp`` at the crossing
     - 4.806; 0.481 ns
     - 4.783; 0.485 ns
     - 5.1; 0.6 ns
   * - ``clk_ro`` skew, insertion
     - 0.502, 2.953 ns
     - 0.326, 2.852 ns
     - 0.6, 5.1 ns
   * - Flat setup, worst (func, slow)
     - +0.112 ns
     - +0.123 ns
     - 0
   * - Flat hold, worst (shift, fast)
     - +0.025 ns
     - +0.034 ns
     - 0
   * - Hold buffers at the top
     - 3.29%, 1,583 cells
     - 2.87%, 1,382 cells
     - 10%
   * - Timing model against flat timing, ADC inputs
     - within 0.019 ns
     - within 0.011 ns
     - 0.05 ns optimistic

The partition's figures are unchanged (2.24%, 778 cells; its flat hold
+0.108 / +0.099 / +0.048 ns). Scan shift through all ten chains, the
four-state reset, TopMetal2 spacing (no line wider than 5 um) and channel
width pass; ``make handoff-compare`` passes with all 84 of its items. At
slow in shift the block's registers run from 4.418 ns (P3's earliest) to
4.979 ns (the top's latest); the top's registers span 4.540 to 4.979 ns and
the partitions' 4.418 to 4.862 ns (``build/flat_timing/clocks/table.txt``).
The layout picture is ``runs/sram-branch-1.png``.

Sign-off
--------

The first whole run in the clone (run top-signoff-20, ``signoff run
signoff/tfp_top.toml --record -j 6``, 19:50 to 20:52) read SIGNOFF FAIL
on ``levels``, ``lvs`` and ``drc``: the copied build folder held no
sign-off run of the partition, so nothing showed that the partition's GDS
was clean, and DRC looked inside it (8,192 ``metal1_pin_Offgrid`` markers
inside ``u_partition_3``, which the partition's own run, with its own
deck, had passed). With the partition's sign-off folder of run
partition-signoff-16 copied in, the same layout read SIGNOFF PASS, 30
passed, in run top-signoff-21 (``signoff run signoff/tfp_top.toml
--record -j 6 --out build/signoff-top-2``, 20:57 to 21:15): setup
+0.303 ns, hold +0.034 ns (shift, fast), IR drop 0.484%, power 131.3 mW.
``runs/signoff.csv`` now holds its figures. Its release run (run
top-signoff-22, ``signoff run signoff/tfp_top.toml --release -j 6 --out
build/signoff-release-top``, 21:35 to 21:54) reads SIGNOFF PASS, 31
passed; not applicable: frozen, rebuilt, faults. This layout was not built
from a fresh clone.

Trial 2: the window chosen jointly
----------------------------------

In the first pass of the window, ``clk_apb`` was weighed while ``clk_ro``
still ended the window, so taking its buffers off gained nothing; once
``clk_ro`` had moved, ``clk_apb`` ended it. A second trial (commit 1a2e532,
kept on the branch ``trial/sram-branch-window``, not merged) chose the counts for both
domains together, a domain at a time until none changed, and on this run's
final database took 1 of ``clk_apb``'s 11 buffers (0.109 ns earlier) and 3
of ``clk_ro``'s, for an estimated spread of 0.533 ns. On the release's
window the same rule keeps the release's choice (0 and 4), so it would not
change main's layout. But ``clk_apb`` launches into the configuration
bridge's registers, whose shift hold is the tightest of the block (run
shift-hold-1), and the patch stage then needed 954 and 656 hold cells, 630
more than trial 1. Trial 1's flat spread came to 0.562 ns without it, so
the joint rule was not taken up. Its sign-off run, whose build folder
also lacked the partition's sign-off run, was stopped during DRC, and its
own checks were not run.
