rebuild-7
=========

Both levels laid out again with the diodes at macro pins (commit 3714370) in
a fresh clone. The top's build folder began empty; the partition's began
from synthesis to placement of the same commit's flow (their stage keys
held), so every stage from repair on ran. Thread counts are the flow's
pinned ones.

Partition
---------

Repair to views from 02:38 to 03:27. The repair stage put 83 of the 85
input diodes back on their port's net; the other two, of ``rst_core_n`` and
``rst_smp_n``, stand behind the resets' first buffers. The route stage added
305 pin diodes before global routing and 8 after its repairs, the ECO rounds
1, 0, 0 and 0. The ECO stage ended with 0 routing violations.

Run partition-signoff-23 (``signoff run signoff/tfp_partition.toml --record
-j 4``, 03:43 to 04:10): SIGNOFF PASS, 30 passed, with the record written.
Its antenna check passes and notes that nothing fails under the pending row
``tfp_partition:antenna``, which stands for what the check cannot see.

``scripts/antenna_gds/run.sh`` on the GDS (8 min 59 s on 4 threads)::

   PASS antenna_gds tfp_partition: 0 gates on 0 nets over the allowance of 220, 1 nets between the kit's ratio and the allowance
   ratio  layer      gates  x um       y um       rules
    200.2 Metal4         2     563.56    379.06  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

The listed net is a standard-cell net into ``_59969_`` (``sg13g2_o21ai_1``),
177 of its ratio on Metal3, whose driver joins it only on Metal4.
``check_antennas`` counts that driver on every layer, as the kit's own deck
does, and passes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-6 (partition-signoff-20)
     - rebuild-7 (partition-signoff-23)
   * - Setup, worst
     - +0.161 ns
     - +0.048 ns (func, slow)
   * - Hold, worst
     - +0.045 ns
     - +0.029 ns (shift, fast)
   * - Cell area
     - 563,152 um2
     - 565,873 um2
   * - Power
     - 26.24 mW
     - 26.22 mW
   * - Static IR drop
     - 0.052%
     - 0.056%
   * - GDS antenna check, nets over 220; listed
     - 1; 1 (run antenna-gds-1)
     - 0; 1

Top
---

Floorplan to GDS from 03:28 to 06:12, in a build folder that began empty.
The route stage added 956 pin diodes before global routing and 10 after its
repairs; global routing left no overflow. Of the 956, 133 are for partition
pins that face the plain channels or the strip, where no row lies within
reach: the legalizer put them 170 to 1,290 um away, at the channels' mouths,
where those nets enter (P2's and P3's ADC pins at the east end of their
channel, P0's core-side pins in the channel beside it). The partition's own
diode at each of those pins joins the wire into it. Detailed routing ended
clean after 10 iterations, and the final stage's two antenna rounds each
ended with 29 shorts at the north-east corner of ``u_partition_1``, (2,550,
1,079) to (2,577, 1,104) um, the spot that run rebuild-6 met. The patch stage
added 5 pin diodes after its 225 shift-mode hold cells, and its first
routing, with 20 iterations, took the shorts clean; it ended with 0 routing
violations and 0 antenna nets. The sample mux's chain kept its three balance
buffers, with the partition pins' ``clk_smp`` less ``clk_core`` at 0.023,
-0.081, -0.036 and -0.067 ns.

Run top-signoff-29 (``signoff run signoff/tfp_top.toml --record -j 8``, 06:12
to 06:25): SIGNOFF PASS, 30 passed, with the record written, and the same
note on the pending row ``tfp_top:antenna``.

``scripts/antenna_gds/run.sh`` on the GDS (19 min 54 s on 4 threads)::

   PASS antenna_gds tfp_top: 0 gates on 0 nets over the allowance of 220, 2 nets between the kit's ratio and the allowance
   ratio  layer      gates  x um       y um       rules
    200.3 Metal4         2    2624.41    985.62  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    200.2 Metal4         2     563.56    379.06  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

The first is a top net into ``_28942_`` (``sg13g2_nand2_1``), 140 of its
ratio on Metal4, and the second is the partition's net above, reported once
for the partition cell. Both drivers join their nets only on Metal4.

Own checks on these layouts, run one by one rather than in a whole ``make
signoff`` (06:25 to 06:56): flat timing, flat clocks, hold buffers, scan
shift, four-state reset on the final netlists, TopMetal2 spacing, channel
width and the hand-off comparison pass (ADC inputs within 0.008 ns). The
proofs and the wrap run, which read only the RTL, passed in the same clone
at 04:47. ``make antenna-gds`` was run as its two halves, one a level.

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-6 (make-signoff-3)
     - rebuild-7
   * - Top setup; hold
     - +0.194; +0.043 ns
     - +0.596; +0.053 ns
   * - Flat setup; hold
     - +0.177; +0.043 ns
     - +0.231; +0.029 ns
   * - ``clk_scan`` skew in shift, slow / typical / fast
     - 0.569 / 0.457 / 0.448 ns
     - 0.565 / 0.509 / 0.489 ns
   * - Partition pins in shift, ``clk_smp`` after / before ``clk_core``
     - 0.190 / 0.234 ns
     - 0.174 / 0.231 ns
   * - ``clk_core`` skew, insertion; crossing
     - 0.519, 4.765; 0.506 ns
     - 0.490, 4.774; 0.495 ns
   * - Hold buffers, partition; top
     - 1.88% (651); 3.13% (1,409)
     - 1.98% (689); 3.10% (1,409)
   * - Shift-mode hold cells at the top
     - 1,199 (1,032 + 158 + 9)
     - 1,219 (994 + 212 + 13)
   * - Power; IR drop
     - 129.6 mW; 0.584%
     - 128.9 mW; 0.672%
   * - Timing model, ADC inputs against flat
     - within 0.022 ns
     - within 0.008 ns
   * - GDS antenna check, nets over 220; listed
     - not run
     - 0; 2
