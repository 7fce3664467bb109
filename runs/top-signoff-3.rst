top-signoff-3
=============

The first whole run of ``signoff run signoff/tfp_top.toml --record`` that
finished, on the routed top of run top-final-1 (final.odb of commit 90b83d1,
final.gds of commit 534c8f7) with the partition of run partition-route-5,
both modes at the slow, typical and fast corners. Run from commit f01bd5a
with 6 jobs into its own folder; it wrote the top's rows of
``runs/signoff.csv``.

Result: ``SIGNOFF OPEN``. Passed: lock, design, size, placement, structure,
bench (17 of 17), parasitics, corners, grid, coverage, constrained, sdc,
power, macros, gatesim (24 of 24), ir, mutants. Open, in the tool's words:

* antenna: ``233 nets break an antenna rule: _00166_ on Metal3 at
  u_timestamp.stamp_early[13]$_DFF_P_/D (ratio 214.85, at most 200.00)``.
* crossings: ``19 crossings with no [[crossing]] entry:
  u_event_fifo.delivered_gray[8] (clk_ro) to
  u_event_fifo.u_delivered_sync.stage1[8] (clk_core), ...``, and ``stage 1 of
  2 (u_clock_reset.u_core_reset_sync.stage1) must feed one flip-flop of its
  own clock and nothing else, and feeds scan_lockup_0_2``.
* electrical: ``62 pins over; worst place9971/A 4.522 ns (at most 2.507)``
  at slow, 36 over 300 fF, and the FIFO SRAM enables at 0.4032 ns against
  0.38 at fast.
* slack: setup ``-1.1396 ns ... scan_in[6] to
  u_apb_regs.gain[173]$_DFFE_PN0P_/SCD; 59 of 12153 endpoints miss``;
  output setup ``-3.001 ns ... u_partition_0/scan_out[1] to scan_out[1]``;
  hold -0.092 ns slow and -0.037 ns fast in func, ``-0.59119 ns ...
  u_event_fifo.written_gray[4]$_SDFFE_PP0P_/Q to
  u_event_fifo.u_written_sync.stage1[4]$_DFF_PN0_/D; 128 of 12138 endpoints
  miss`` in shift at slow.
* clocks: ``167.12 ps (at most 150),
  u_event_fifo.ro_lost_count[19]$_DFF_PN0_/CLK`` at typical.
* routing: ``147 ... inst:u_partition_2 and net3019`` (Metal3 shorts).
* lvs: ``111 faults at the macro's edge``, and inside/tfp_partition unchecked
  until the partition's own run passes.
* equiv and rtl: ``8 of 972 macro inputs differ``: the partitions'
  ``scan_in`` pins; rtl also ``u_config_bridge.command_address[5]``
  undecided.
* exceptions: see below.
* drc: ``klayout exited with -9: no output; see .../drc/extra0.log``, after
  17,554 s (4 h 53 min). The kernel's log shows that the machine ran out of
  memory and killed that deck's KLayout at 20 GB, and two more earlier
  (11 GB each), while other runs shared the machine. The decks that finished
  found nothing in the front end, wells and two extra decks; the back-end
  deck (81 minutes for its main tables) reported 8,192
  ``metal1_pin_Offgrid`` markers (``metal1_pin layer is Offgrid (All features
  are on a drawing grid of 5 nm)``, at points such as (329.869, 457.6) in P0
  and (3935.869, 2023.32) in P3), 89 ``M3.b`` and 16 ``M3.e``. 8,192 looks
  like a cap on the markers kept. The partition's own DRC passes (runs
  partition-signoff-2 and -3), so the off-grid pins come with the partition
  in the top's GDS; that was not traced. A top DRC needs the machine to
  itself.
* levels: ``no run of its own has judged this GDS`` (the partition's GDS had
  changed under run partition-signoff-3 by then).

The run ended ``SIGNOFF OPEN tfp_top (not signed off): 18 passed; open:
equiv, rtl, crossings, routing, antenna, drc, lvs, slack, clocks, electrical,
exceptions, levels`` and wrote the top's figures to ``runs/signoff.csv``
(setup -3.001 ns, hold -0.591 ns).

An edit during the run
----------------------

``constraints/tfp_top.func.sdc`` was edited about 13 minutes into the run,
while its timing checks were running: the two scan-link exceptions at lines
117 and 118 were taken out (they match no path; the top has no clk_smp
register). The exceptions check, which finished after the edit, then read
those line numbers in the edited file and reported them without a reason.
Its result is therefore not a finding about either file. Slack (300 s) and
electrical ran before the edit; constrained, clocks, exceptions and sdc
finished between 740 and 748 s, around it.

What followed
-------------

* The crossings entries for the FIFO pointers' bit 8 and the partitions'
  ``scan_in`` pins under ``[[inserted]]`` (held at 0 in the comparison) were
  tried on this layout with ``--only equiv,crossings``: equiv passed and the
  19 unlisted crossings were gone. Crossings then named a second chain end on
  a first stage, ``u_event_fifo.u_written_sync.stage1[2]`` into
  ``scan_lockup_5_16``. The scan script now ends each segment on a flop that
  is no synchronizer's first stage and has a working reset (run
  partition-route-6).
* The routing, LVS, antenna, electrical and repair misses all follow from
  the three overflowed ADC nets of run top-final-1; the partition's ADC pins
  now stand in order under each top port (run partition-route-6, run
  top-final-2).
