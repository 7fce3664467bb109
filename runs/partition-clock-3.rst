partition-clock-3
=================

The third clock trial on the partition: the flow of run partition-clock-2
(inner clock nets on Metal4 and Metal5 with Metal4's wire estimate, the ECO's
balance of early branches and its late-capture step), with four changes. It
ran on the trial's branch (``clock-trial-3``, commit b98085e), from the
floorplan, in a clone of its own with four threads (eight in detailed
routing), beside other runs. Its changes against commit 1159458 stand in
``runs/partition-clock-3.patch``; the flow takes them up with the merge
after commit 3bfb5a1 (see the end).

Changes
-------

* Balance window 0.40 ns in place of 0.30 (``eco_clock_window``). At 0.30
  the balance raised the mean arrival that the port budgets count from, and
  the configuration read path missed setup by 0.052 ns (run
  partition-clock-2). At 0.40 the partition leaves 0.2 ns of the block's
  0.6 ns to the top's registers and the pins' spread.
* Hold repair behind the input buffers (``hold_behind_input_buffers``,
  ``repair_hold_behind_ports`` in ``flow/setup.tcl``): the input ports'
  nets are don't-touch while hold is repaired. In the partition of run
  partition-route-17, 55 input ports, most of them ADC inputs, drive a
  delay cell ahead of their input buffer, which is the cause of the block
  model's optimistic ADC setup (run own-checks-7).
* Shift allowance 0.15 ns in place of 0.125 (``eco_shift_allowance``), for
  the shift hold miss of -0.008 ns at the fast corner in run
  partition-clock-2.
* Antenna repair at global route with diodes only
  (``route_antenna_jumpers 0``), see below.

Route stage
-----------

With jumpers and diodes, as in every earlier run, the route stage's antenna
repair put in 24 jumpers for 22 nets and 42 diodes, and the incremental
global route then stopped::

   [ERROR GRT-0183] Net net6286: heap underflow during 3D maze routing.

This OpenROAD's 3D maze router can run out of its heap after antenna repair
on IHP. Two recoveries in the same session failed: the diodes-only repair
right after the error wrote a database whose routes the final stage could
not estimate (``EST-0005``), and a full global route before it stopped with
``GRT-0171`` (invalid index). With diodes only from the start the stage
passed, with 89 and then 6 diodes and no violation left. Setup at global
route read -1.728 ns on ``cfg_addr[0]`` to ``cfg_rdata[6]`` (estimates;
-0.796 ns in run partition-clock-1), and hold passed at both corners.

ECO and sign-off
----------------

The ECO's four rounds changed 1,019, 176, 40 and 18 cells. Its last routing
report still listed 12 shorts of ``net6197`` against the VDD pin of an SRAM
on Metal4, at about (581, 648) um, which the final stage had left (2 shorts)
and no round mended.

``signoff run signoff/tfp_partition.toml`` on that result (output kept in
the build folder, ``signoff-t3``): every check passed but LVS, which found
the short::

   FAIL  lvs          11 of 12 items passed, 963 s
         fail shorts: 1 shorts: VDD [u_ring_sram_0.u_macro_11262/VDD (180.96, 731.43)] with net6197 [place6197/X (568.32, 723.87)]

Its timing, worst slack in ns from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - +0.177 / +1.750 / +2.577
     - +0.108 / +0.097 / +0.046
   * - shift
     - +1.841 / +2.087 / +2.250
     - +0.108 / +0.097 / +0.041

The worst setup path is ``u_config_port.baseline_3[1]`` to
``u_capture_3.trigger``; the configuration read path no longer is. The
layout of run partition-route-17 signs off at +0.055 ns.

Clock arrivals at every register clock pin (SRAMs left out), from our own
probe on the views' extraction with the functional constraints, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-route-17
     - partition-clock-3
   * - ``clk_core`` spread, slow / typ / fast
     - 0.795 / 0.585 / 0.476
     - 0.387 / 0.268 / 0.249
   * - ``clk_core`` arrivals, slow
     - 2.038 to 2.833, mean 2.511
     - 2.241 to 2.628, mean 2.360
   * - ``clk_smp`` spread, slow / typ / fast
     - 0.282 / 0.203 / 0.154
     - 0.269 / 0.190 / 0.146
   * - ``clk_smp`` latest, slow
     - 3.026
     - 2.545
   * - Input ports driving a delay cell
     - 55
     - 0

The latest ``clk_smp`` register is 0.48 ns earlier and the latest
``clk_core`` register 0.21 ns earlier than in run partition-route-17, which
is most of what the block's insertion delay was over its limit (5.194 and
5.288 ns against 5.1, run own-checks-6).

Mend
----

The ECO now ends with the final stage's mend passes where its last round
leaves routing violations (commit 1159458). The branch took that commit in
(commit 13e38ca), and the ECO ran again on the same ``final.odb``
(02:00 to 03:33). Its four rounds changed the same cells as before (1,019,
176, 40 and 18) and left the same 12 violations. Pass 1, with every wire
kept, left 14; passes 2 and 3 took the wires off ``net6197`` and left 14,
all of them shorts of ``net6197`` against the SRAM's VDD on Metal4. The
net runs from ``place6197`` (568, 724) past the SRAM's pins, and its
reroute from its guides meets the same pin each time, so the mend does not
reach the cause, which lies in where global routing puts the net.

The database that the mended ECO wrote does not hold that short, though. Its
DEF routes ``net6197`` on Metal5 at y = 653.10 um, above the SRAM's edge at
651.55 um, and no wire of the net lies on Metal4 between x = 579 and 588 um;
the first ECO's route (build ``wk-t2``) came down on Metal4 at x = 585.12 um
to a Via4 at y = 648.06 um, onto the SRAM's VDDARRAY pin. The router's last
report still counts the 14 shorts; what it counts there was not found out.

Sign-off of the mended ECO (run partition-signoff-14)
-----------------------------------------------------

``signoff run signoff/tfp_partition.toml`` on the mended ECO and its views
(output in the build folder, ``signoff``, 04:22 to 04:58)::

   SIGNOFF PASS tfp_partition: 31 passed; not applicable: frozen, rebuilt, levels

Routing and LVS pass (12 of 12 items), and the timing equals the first
ECO's to the last digit: setup +0.177 / +1.750 / +2.577 ns, hold +0.108 /
+0.097 / +0.046 ns in the functional mode and +0.108 / +0.097 / +0.041 ns
in shift, at slow / typical / fast. Figures: 34,368 cells after synthesis,
cell area 567,080 um2, die 1,354,800 um2, wire 1,791,500 um, power
26.852 mW.

In a clone of the merge b0c9d8a with these databases copied in, the same
configuration ran twice more: ``--record -j 4`` (05:31 to 06:12), which
wrote the partition's figures to ``runs/signoff.csv``, and the release run
``--release -j 4`` (06:13 to 06:43). Both read SIGNOFF PASS with the same
figures, the release run with 31 passed and no bar failed.

The trial is taken into the flow (merge b0c9d8a). The
partition's final stage of this result ran at commit b98085e; the flow at
the merge differs from it in the final stage's antenna rounds (commit
0fdd726) and in the ECO's mend (commit 1159458), so a fresh build of the
merge was not yet shown to give this database.
