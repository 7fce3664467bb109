partition-clock-1
=================

A trial to bring the spread of the partition's ``clk_core`` register clock
arrivals under 0.35 ns at the slow corner, measured on sign-off's extraction
of the ECO database, so that the flat 0.6 ns leaves room for the top. The
flow does not take it up: its changes stand in ``runs/partition-clock-1.patch``
(``patch -p1`` on commit 370aaf8), and the commits named below are those
of the trial's branch. On the layout of run
partition-route-17, extracted as the views are, the registers arrived at
2.038 to 2.833 ns (0.795 ns) for a mean of 2.511 ns.

Cause
-----

We traced the earliest and the latest registers through the tree on that
extraction:

* The configuration port's active gate ``u_config_port.u_active_gate.u_cell``
  (``sg13g2_slgcp_1``) stands 418 um from the root buffer of its gated tree
  and drives 414 um of Metal5 to it at 0.41 ns of slew. The tree builder
  estimated that net with the signal model (Metal2's resistance, 1.5 times
  the capacitance), saw a slow branch, and put no delay buffer in front of
  the gate, while the shadow gate beside its own root got six. Its 137
  registers arrived at 2.04 to 2.16 ns.
* The level-6 buffers of the west channel between the ring SRAMs stand at
  the channel's east end. ``clkbuf_6_49_0_clk_core_regs`` at (749, 726) drives
  four leaf buffers at x = 49 to 286 um, mostly on Metal3, with 0.22 ns of
  wire delay on the extraction. Its registers were the latest, at 2.77 to
  2.83 ns.
* The tree stage's leaf trim, on placement estimates, put 406 buffers in
  front of early leaves. The 142 registers at 2.70 to 2.75 ns all sat behind
  two of them.

Fix
---

* The partition estimates its inner clock nets with Metal4's resistance and
  capacitance per um (``clock_wire_rc``, as at the top) and routes them on
  Metal4 and Metal5 (``clock_layers``). The top keeps Metal2 to Metal5
  (commit 585588b).
* In every ECO round but the last, each register more than 0.30 ns ahead of
  its clock's latest register on the round's extraction gets a clock buffer
  in front of the highest tree pin whose registers all stay within the latest
  after one more stage (``delay_early_branches``, commit e8aee0e).
* The new nets are named apart from the new buffers, and a capture register
  that still misses the setup margin after sizing gets one clock buffer in
  front of it where the spread allows (``delay_failing_captures``, commits
  4e72c1a and 47f58fc).

``make build/tfp_partition/final.odb`` ran from the floorplan at commit
585588b (16:26 to 17:11) and ``make final-partition`` ran the ECO at commit
e8aee0e (17:18 to 18:32). ``signoff run signoff/tfp_partition.toml --only
timing`` read that database. The ECO ran again at commit 47f58fc (18:45 to
19:39) and stopped in its last round.

Tree and first ECO
------------------

The tree stage now reads 0.416 ns for 0.678 ns and an insertion delay of
2.299 ns for 2.970 ns, and the leaf trim adds nothing::

   clk_core leaf trim pass 0: latest 2.299 ns, 0 leaf nets trimmed

Extracted as sign-off extracts it, the final stage spread 0.565 ns for 0.828
ns. The level-6 net of the west channel still had 832 um on Metal3 although
the block's clock layers read Metal4 to Metal5, and its registers were
again the latest (2.588 ns). The ECO's first round then delayed the early
branches: five clock gates, the active gate among them, and buffers at levels
2 to 6 of the register tree and of the window gate's tree::

   eco: clk_core pass 0: latest 2.588 ns, 14 pins in 12 groups delayed
   eco: clk_core pass 1: latest 2.562 ns, 6 pins in 6 groups delayed
   eco: clk_core pass 2: latest 2.562 ns, 2 pins in 2 groups delayed
   eco: buffers at early branches of clk_core: 20

The second round found no register outside the window (latest 2.510 ns).
Sign-off's timing check on the result failed twice:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 11 of 37385 loaded nets have no or partial parasitics (unrouted or open?): clock_delay12896, ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.19913 ns (at least 0), cfg_addr[0] to u_config_port.cfg_rdata[4]$_DFFE_PN0P_/D

``insert_buffer`` numbers buffers and nets from one counter, and with one
name for both, eleven new nets took the names of other new buffers. The
setup miss is the configuration read path, whose capture registers had come
0.09 ns after the mean (2.602 against 2.511 ns) and now came at it (2.319
against 2.355 ns).

Second ECO
----------

The late-capture step delayed two ``cfg_rdata`` registers in the first round
and two more in the third. The last round's sizing left the same path at
-0.072 ns on its extraction, and its detailed routing stopped::

   [ERROR DRT-0352] Input route guides are congested.

So the stage wrote no database. The figures below for this attempt are from
the database that the last round started from (``eco_round.odb``, routed
with no violation after the third round) and its extraction.

Results
-------

Arrivals and slacks at the slow corner unless noted, from our own probe
(every register clock pin, latest rising clock arrival) on the extraction
named. Hold buffers are the ``hold*`` instances.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-route-17
     - first ECO
     - second ECO, round 3
   * - ``clk_core`` spread, slow / typ / fast (ns)
     - 0.795 / 0.585 / 0.475
     - 0.280 / 0.252 / 0.246
     - 0.284 / 0.243 / 0.241
   * - ``clk_core`` arrivals (ns)
     - 2.038 to 2.833, mean 2.511
     - 2.228 to 2.508, mean 2.355
     - 2.254 to 2.538, mean 2.395
   * - ``clk_smp`` spread, slow / typ / fast (ns)
     - 0.282 / 0.204 / 0.154
     - 0.263 / 0.173 / 0.127
     - 0.279 / 0.203 / 0.157
   * - Setup, our extraction (ns)
     - not measured
     - -0.134 (``cfg_rdata[4]``)
     - -0.281 (``cfg_rdata[4]``), before the last round's sizing
   * - Hold, our extraction, slow / fast (ns)
     - not measured
     - +0.053 / +0.035
     - +0.113 / +0.036
   * - Sign-off: setup / hold / port skew (ns)
     - +0.055 / +0.021 / 0.450 (run partition-signoff-12)
     - -0.199 / +0.035 / 0.147
     - not run
   * - ECO's own reports: setup slack, hold slow / fast (ns)
     - -0.226, -0.612 / -0.252
     - +0.439, -0.600 / -0.231
     - none
   * - Routing violations after the ECO
     - 0
     - 0
     - 0 after round 3
   * - Hold buffers, share of cell area
     - 1,012, 2.88%
     - 697, 2.01%
     - 713, 2.05%
   * - Clock buffers from the ECO's balance
     - none
     - 21
     - 22 and 4 for late capture

The ECO's own reports time the routed database on global-routing estimates.
Their hold misses are SRAM input paths at the fast corner, which the
extraction times at +0.035 ns or more. Sign-off's clock check passed on the
first ECO, with a clock skew of 0.388 ns and a port skew of 0.147 ns.

What failed and what is open
----------------------------

* Setup on the configuration read path (``cfg_addr[0]`` to ``cfg_rdata``).
  Its long nets move it by up to 0.3 ns from round to round as the ECO sizes
  and reroutes them, and the late-capture step cannot act in the last round.
  Letting it act there too, or a wider margin for it, is the next change to
  try.
* ``DRT-0352`` in the last round of the second ECO, after incremental global
  routing with ``-allow_congestion``. We did not find which guides were
  congested.
* The clock layers did not hold on ``clknet_6_49_0_clk_core_regs``, which
  kept 832 um on Metal3. A global route of the shift stage's database alone,
  with the route stage's settings, already gives it 19 Metal3 guides against
  5 on its neighbour ``clknet_6_48_0_clk_core_regs``. We did not find why, and
  we did not separate the gain of the layers from that of the clock wire
  estimate.
* Not run: the views, the top with the new views (the partition's mean
  arrival fell from 2.511 to 2.355 ns, so the top's balance moves), flat
  timing, the whole sign-off and shift-mode figures beyond sign-off's
  timing check of the first ECO.
