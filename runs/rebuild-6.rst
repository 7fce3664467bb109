rebuild-6
=========

Both levels laid out again for the partition's ``scan_in`` budget, in a
fresh clone whose build folder was a copy of run rebuild-5's, at the flow's
pinned thread counts. Only the partition's constraints changed, so both
synthesis keys held and every later stage of both levels ran, the top's
because the partition's views changed. The top's patch stage then needed
two changes, each found on this run's layout and made in the stage on the
routed database.

Mend
----

``scan_in`` budget (partition constraints, commit 8ee7e3b). Every top scan
segment ends on a lockup latch that opens on the falling edge of
``clk_core``, and the partition's ``scan_in`` pins are taken from those
latches in both modes. The budget counted from the rising edge, with a
minimum of 0.0 ns, so the partition's hold repair put a 1.39 ns delay cell
on ``scan_in[0]``, and flat timing missed by 0.147 ns from the latch to the
first scan flop (run make-signoff-2). Both modes now count ``scan_in`` from
the falling edge (``-clock_fall``), 0.0 to 1.5 ns (timing note, Partition
port budgets). On this run's partition each ``scan_in`` pin drives its
input buffer and then the first scan flop, with no delay cell between.

Partition
---------

Floorplan to views from 15:19 to 15:58. ECO stage: 0 routing violations
left. The first sign-off run (16:00 to 16:15) started before the partition's
GDS was written again and read SIGNOFF FAIL on ``drc`` and ``lvs`` against
the previous GDS (87,855 shapes of the database missing from it); its
record lines were discarded. Run partition-signoff-20 (``signoff run
signoff/tfp_partition.toml --record -j 4``, 16:16 to 16:33, on the new GDS):
SIGNOFF PASS, 30 passed, with the record written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (partition-signoff-18)
     - This run (partition-signoff-20)
   * - Setup, worst (func, slow)
     - +0.149 ns
     - +0.161 ns
   * - Hold, worst
     - +0.037 ns
     - +0.045 ns
   * - Power on the workload
     - 26.19 mW
     - 26.24 mW
   * - Static IR drop
     - 0.056%
     - 0.052%
   * - Wire length
     - 1,663,609 um
     - 1,660,807 um

Top
---

Floorplan to final stage from 15:58 to 17:43. Detailed routing ended clean
(16:59), but the final stage's two antenna rounds each ended with 9 and then
12 shorts at one spot, (2,548, 1,081) to (2,566, 1,098) um, at the
north-east corner of ``u_partition_1`` where the result and configuration
nets turn from the channel into the strip, and 5 antenna nets were left to
the patch stage.

Patch stage, first pass (commit 8ee7e3b, 17:43 to 18:13). The stage's first
routing took the final stage's shorts clean, but after its antenna round's
14 diodes the reroute with 5 iterations left 14 shorts at the same corner,
and three mend passes kept them. Sign-off on that layout (run
top-signoff-25, no record) read SIGNOFF PASS, 31 passed, and its routing
check read 0 router violations; why it differs from the stage's last
routing report was not looked into. Flat timing passed (setup +0.167 ns in
func at slow), and flat clocks failed in shift at slow: each partition's
``clk_smp`` pin came after its ``clk_core`` pin by more than the partition's
shift constraints allow::

   shift  slow   clk_scan  u_partition_0 clk_smp after clk_core    0.390    0.250
   shift  slow   clk_scan  u_partition_1 clk_smp after clk_core    0.270    0.250
   shift  slow   clk_scan  u_partition_2 clk_smp after clk_core    0.328    0.250
   shift  slow   clk_scan  u_partition_3 clk_smp after clk_core    0.283    0.250

The clock path read in a flat session at slow in shift: ``clk_core`` reaches
``u_partition_0``'s ``clk_core`` pin through its hub's six balance buffers
at about 2.32 ns, and its ``clk_smp`` pin through the sample mux's test
input, behind four ``sg13g2_buf_4`` and one ``sg13g2_buf_1`` balance
buffers, at 2.34 ns early and 2.61 ns late. The tree stage had matched that
chain to the divider's output on placement estimates, 1.142 ns for 1.121 ns,
and ``u_partition_0``'s ``clk_smp`` branch took one balance buffer beyond its
target, 2.191 ns for 2.144 ns (in run rebuild-5 the chain had come 0.04 ns
short of its target).

Two changes to the patch stage followed:

1. Commit b08072f: the antenna rounds' detailed routing and mend passes get
   the 20 iterations of the stage's first routing, which had taken the
   final stage's shorts at that corner clean.
2. Commit 38a614a: the stage's window session also lists the top's arrival
   at each partition clock pin and ahead of each balance buffer of the
   sample mux's chain, and the chain loses the buffers nearest the mux that
   bring the four partitions' differences, ``clk_smp`` pin less
   ``clk_core`` pin, closest to zero::

      patch: clk_smp in shift: 1 of 4 balance buffers removed, 0.156 ns earlier, partition pins clk_smp less clk_core 0.241, 0.120, 0.178, 0.129 ns before, at most 0.085 ns apart after

   The test input carries the clock in shift alone, so the functional
   trees are unchanged.

A patch run with the first change alone was stopped once the second was
ready. The patch stage of commit 38a614a (18:37 to 18:51) ended with 0
routing violations and 0 antenna nets. Run top-signoff-26 (``signoff run
signoff/tfp_top.toml --record -j 8``, 18:53 to 19:04): SIGNOFF PASS, 30
passed, with the record written. Then ``make flat-timing`` and ``make
flat-clocks`` passed. Flat clocks in shift at slow, after and before::

   u_partition_0  0.190  0.131
   u_partition_1  0.070  0.234
   u_partition_2  0.127  0.179
   u_partition_3  0.077  0.224

Scan entry
~~~~~~~~~~

In a flat session at slow in functional mode on the layouts of runs
partition-signoff-20 and top-signoff-26, the paths through the eight
partition ``scan_in`` pins read setup +1.047 to +1.518 ns and hold +5.067 to
+5.442 ns (-0.147 ns setup before). The worst is ``u_partition_1``'s
``scan_in[0]`` at +1.047 ns; ``u_partition_0``'s, which missed before::

   12.500   clock clk_core (fall edge)
    0.869   17.778 ^ scan_lockup_0_2/Q (sg13g2_dllrq_1)
    0.816   18.595 ^ u_partition_0/input7753/X (sg13g2_buf_2)
            18.705 ^ u_partition_0/u_ring_writer.first_1[14]$_DFF_P_/SCD
   16.666   clock clk_smp (rise edge), required 19.755
    1.050   slack (MET)

Result
------

Main's layouts are the partition of 15:58 and the top of commit 38a614a's
patch stage (18:51).

.. list-table::
   :header-rows: 1

   * - Figure (top, or flat over the block)
     - Before (rebuild-5)
     - This run
   * - Sign-off setup; hold
     - +0.224; +0.056 ns
     - +0.194; +0.043 ns
   * - Flat setup, func, slow
     - -0.147 ns
     - +0.177 ns
   * - Flat hold, func and shift, slow / typical / fast
     - +0.076 / +0.117 / +0.037 ns
     - +0.099 / +0.109 / +0.043 ns
   * - ``clk_core`` skew, insertion; crossing
     - 0.526, 4.724; 0.450 ns
     - 0.519, 4.765; 0.506 ns
   * - ``clk_scan`` skew in shift, slow / typical / fast
     - 0.526 / 0.409 / 0.417 ns
     - 0.569 / 0.457 / 0.448 ns
   * - Partition pins in shift, ``clk_smp`` after / before ``clk_core``
     - 0.215 / 0.239 ns
     - 0.190 / 0.234 ns
   * - ``clk_ro`` skew
     - 0.301 ns
     - 0.337 ns
   * - Shift-mode hold cells at the top
     - 1,213 (631 + 558 + 24)
     - 1,199 (1,032 + 158 + 9)
   * - IR drop; power
     - 0.584%; 129.2 mW
     - 0.584%; 129.6 mW
