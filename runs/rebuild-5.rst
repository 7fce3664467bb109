rebuild-5
=========

Both levels laid out again for three mends of commit e72c424, from a fresh
clone with an empty build folder (a link to a new folder under
``/var/cache``), at the flow's pinned thread counts. The partition's RTL and
constraints and the top's RTL changed, so every stage of both levels ran.
The top's patch stage then needed three changes, each found on this run's
layout and made in the stage on the routed database.

Mends
-----

* Overlap offset (``tfp_window_loader``). ``D`` was ``dist - a0 + b0``, with
  ``b0`` taken from the pretrigger at the current handover, so after an
  ``APPLY`` that changed the pretrigger between two handovers the previous
  pulse was subtracted up to the change in pretrigger away from where it
  lay. The overlap record now keeps ``f_prev = pretrigger + a0`` of its own
  window, and ``D = dist + f_prev - f`` (specification, Overlap subtraction,
  with ``D`` from -14 to 78 and ``E`` from -20 to 78). Twenty flops more a
  partition.
* Loader error across a core reset (``tfp_config_bridge``). The core reset
  cleared ``response_error`` asynchronously while the APB side took it with
  the synchronized acknowledge, which outlasts the reset by two ``clk_apb``
  cycles, so a refused ``LOAD_WRITE`` cut in its last cycle ended without
  ``apb_pslverr``. The error now has no reset and is cleared in VALIDATE.
  The held readout loss count (``tfp_event_fifo``) had the same structure:
  ``ro_lost_held`` was cleared by ``rst_ro_n`` while the APB side could be
  copying it. It now has no reset, and the handshake waits two ``clk_ro``
  cycles after the reset until the acknowledge synchronizer holds the real
  acknowledge. No zero-delay test shows a wrong ``RO_LOST`` on the old RTL.
* ``rst_smp_n`` budget (partition constraints). The top launches it from the
  ``clk_core`` register ``smp_release`` on the edge midway between two sample
  edges, so the budget counts from the falling edge of ``clk_smp``
  (``-clock_fall``) and leaves 4.83 ns less the recovery time (timing note,
  Partition port budgets). The partition's sign-off reads the recovery
  check at +1.426 ns (``u_capture_3.trigger_dist[4]``, slow), with the
  effective constraint ``set_input_delay 3.0 -clock clk_smp -clock_fall``.

The bench's ``order`` run (24 pile-up pairs around six pretrigger commits)
and ``reset_core`` run (13 refused ``LOAD_WRITE`` accesses cut by
``rst_core_n``) fail on the RTL before the mends (24 events and 8 cuts) and
pass after them. All twelve runs of the sign-off list pass, and the proofs
and the wrap run pass on the new RTL.

Partition
---------

Synthesis to views from 04:54 to 05:35: final stage 0 router violations,
ECO rounds of 1,648, 506, 131 and 147 cells, 0 violations left. Run
partition-signoff-18 (``signoff run signoff/tfp_partition.toml --record
-j 4``, 05:39 to 05:57): SIGNOFF PASS, 30 passed, with the record written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (partition-signoff-16)
     - This run (partition-signoff-18)
   * - Synthesized cells
     - 34,368
     - 34,595
   * - Setup, worst (func, slow)
     - +0.177 ns
     - +0.149 ns
   * - Hold, worst (func, fast)
     - +0.041 ns
     - +0.037 ns
   * - Power on the workload
     - 26.85 mW
     - 26.19 mW
   * - Static IR drop
     - 0.071%
     - 0.056%
   * - Wire length
     - 1,791,480 um
     - 1,663,609 um

Top
---

Floorplan to final stage from 05:39 to 06:44: detailed routing 27,936 to 0
violations, antenna rounds clean. The patch stage then stopped three times.

1. The antenna round's reroute stopped on ``DRT-0352`` (input route guides
   are congested). The incremental global routing had ended with congestion
   (``GRT-0115``), and the first detailed routing on those guides had
   finished clean. As in the partition's ECO, the stage now clears the marks
   on that error and runs the round's routing and mend passes again (commit
   fced8be, 15 guides cleared).
2. After that, ``estimate_parasitics -global_routing`` stopped the stage with
   ``EST-0005`` after ``patch.odb`` had been written, since the session no
   longer held global routing, and make deleted the database. The stage's
   report now estimates from placement in that case (commit 59d68ce). Its
   figures are the flow's estimates either way.
3. The layout then read SIGNOFF PASS, 30 passed, in the first top run
   (``--record``, 07:29 to 07:41, setup +0.224 ns, hold +0.059 ns), but the
   flat clock check failed, see below.

Clock skew
~~~~~~~~~~

``make flat-clocks`` on that top read ``clk_core`` over 0.639 ns at slow in
both modes (limit 0.6): the top's registers 4.280 to 4.836 ns and the
partitions' 4.197 to 4.723 ns. Seven ``u_correction`` registers under
``clkbuf_leaf_45_clk_core_regs`` came at 4.835 ns, 0.1 ns after every other
register. Read on ``patch.odb``: the leaf stood at (1,900, 1,788) um, its
driver ``clkbuf_6_47_0_clk_core_regs`` at (1,924, 1,981) um, and that
driver's own driver ``clkbuf_5_23_0_clk_core_regs`` at (1,892, 1,807) um. The
tree ran 190 um north and back, through a net of 288 fF, and the last two
stages took 0.305 and 0.254 ns where the others take 0.12.

Commit 97cf2d2: the patch stage moves a leaf buffer that stands over 150 um
from its driver, and over three times as far from it as from the driver's
driver, to the driver's input net. On this top it moved three::

   patch: clkbuf_leaf_45_clk_core_regs moved from clknet_6_47_0_clk_core_regs (217 um) to clknet_5_23_0_clk_core_regs (27 um)
   patch: clkbuf_leaf_47_clk_core_regs moved from clknet_6_46_0_clk_core_regs (210 um) to clknet_5_23_0_clk_core_regs (40 um)
   patch: clkbuf_leaf_98_u_config_bridge.image_clk moved from clknet_5_26_0_u_config_bridge.image_clk (154 um) to clknet_4_13_0_u_config_bridge.image_clk (48 um)

The flat clock check then passed: ``clk_core`` 0.526 ns and ``clk_scan`` in
shift 0.526 ns at slow, insertion 4.724 ns. That top read SIGNOFF PASS, 30
passed, with the record written (run top-signoff-23, setup +0.224 ns, hold
+0.056 ns), and the whole runs of ``make signoff`` passed on it, but flat
timing failed (run make-signoff-2).

Scan entry
~~~~~~~~~~

Flat setup in functional mode read -0.147 ns at slow on ``u_partition_0``
and -0.073 ns on ``u_partition_1``, each from the top's lockup latch before
the partition's chain to the partition's first scan flop::

   12.500   clock clk_core (fall edge)
    1.037   17.832 ^ scan_lockup_0_2/Q (sg13g2_dllrq_1)         155 fF, 0.976 ns slew
    0.642   18.474 ^ u_partition_0/input7753/X (sg13g2_buf_2)
    1.393   19.867 ^ u_partition_0/hold12701/X (sg13g2_dlygate4sd3_1)
           19.922 ^ u_partition_0/u_ring_writer.first_1[14]$_DFF_P_/SCD
   16.666   clock clk_smp (rise edge), required 19.774
   -0.147   slack (VIOLATED)

The timer checks ``SCD`` in functional mode too. The latch opens on the
falling edge of ``clk_core`` and the flop takes ``clk_smp`` half a cycle
later, and the latch drove the whole route to the partition's pin.

A trial of the patch stage (commit ed44416, kept on the branch
``trial/scan-entry-buffer``) put a ``sg13g2_buf_8`` beside the driver of
each partition scan input. At ``u_partition_1`` that driver was a repeater
beside the latch, and the new buffer took over the whole route to the pin,
732 fF at 1.85 ns of slew. The top's sign-off on that layout read
SIGNOFF FAIL, 29 passed, setup -0.730 ns on ``scan_lockup_2_8/Q`` to
``u_partition_1/scan_in[0]`` (its run, at 09:17 with ``--record``, wrote
``runs/signoff.csv`` in the trial's clone only). Main took the trial out
again (commit f9ea3fa), so main builds the top of make-signoff-2.

Result
------

Main's layouts are the partition of 05:35 and the top of commit 97cf2d2's
patch stage (08:06). On them, in run make-signoff-2, both whole runs read
SIGNOFF PASS, 31 passed, with their record checks, and every own check
passes but flat timing.

.. list-table::
   :header-rows: 1

   * - Figure (top, or flat over the block)
     - Main before (sram-branch-1)
     - This run
   * - Sign-off setup; hold
     - +0.303; +0.034 ns
     - +0.224; +0.056 ns
   * - Flat setup, func, slow
     - +0.123 ns
     - -0.147 ns (two scan entry paths, open)
   * - Flat hold, func and shift, slow / typical / fast
     - +0.034 ns worst
     - +0.076 / +0.117 / +0.037 ns
   * - ``clk_core`` skew, insertion; crossing
     - 0.466, 4.914; 0.485 ns
     - 0.526, 4.724; 0.450 ns
   * - ``clk_scan`` skew in shift, slow / typical / fast
     - 0.562 / 0.375 / 0.402 ns
     - 0.526 / 0.409 / 0.417 ns
   * - ``clk_ro`` skew
     - 0.326 ns
     - 0.301 ns
   * - Hold buffers, partition; top
     - 2.24% (778); 2.87% (1,382)
     - 1.97% (681); 3.26% (1,516)
   * - Shift-mode hold cells at the top
     - 1,202 (222 + 947 + 33)
     - 1,213 (631 + 558 + 24)
   * - IR drop; power
     - 0.484%; 131.3 mW
     - 0.584%; 129.2 mW
   * - Timing model, ADC inputs against flat
     - within 0.011 ns
     - within 0.020 ns

Not done: a fix of the scan entry paths that holds at both sign-off and
flat timing, and so a ``make signoff`` that passes whole, the release runs
and a release. The flat miss stands in ``signoff/pending``. In release 1.1
the same paths passed flat timing; the new partition's hold repair put a
1.39 ns delay cell on its ``scan_in[0]`` net, which drives a long route to
the chain's first flop. In the partition's own sign-off (run partition-signoff-18) the same path
from ``scan_in[0]`` reads setup +1.448 ns and hold +1.545 ns at slow in
functional mode, and hold +0.37 ns at fast in both modes, so the delay cell
is far more than its hold needs. The partition's functional constraints
count ``scan_in`` from a rising edge of ``clk_core`` with a full cycle to a
``clk_smp`` flop, while the top launches it from a lockup latch on the
falling edge, half a cycle before the ``clk_smp`` edge: the same kind of
fault as the ``rst_smp_n`` budget. A budget that counts from the falling
edge would make the partition's own timing hold the path. It needs the
partition laid out again and was not done in this session.
