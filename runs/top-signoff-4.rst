top-signoff-4
=============

``signoff run signoff/tfp_top.toml --only`` on the routed top of run
top-final-2 (the partition of run partition-route-6), both modes at the slow,
typical and fast corners, 10 jobs, from a copy of the repository at commit
2180cce with the configuration of commit fd1bb1a (the partitions' scan_in
pins held at 0 under ``[[inserted]]``, the FIFO pointers' bit 8 listed) and
the pending rows of commit 2180cce. Checks run: placement, structure,
crossings, parasitics, electrical, slack, corners, grid, constrained, clocks,
exceptions, sdc, power, routing, macros, equiv, gatesim, ir, rtl, antenna,
size and levels; LVS in a second run (``--only lvs``). Not run: drc (a top
DRC ran for nearly five hours in run top-signoff-3 and ran out of memory), bench, coverage and mutants
(RTL only, unchanged since run top-signoff-3, where they passed), lock,
design. 

Passed: size, placement, structure, grid, parasitics, corners, macros, power,
constrained, sdc, gatesim. Equivalence, the RTL match, crossings and
exceptions found nothing, and failed only on their stale pending rows
(``nothing fails under the pending row tfp_top:equiv: remove the row``, the
same for rtl, crossings and exceptions); those rows are now removed. The RTL
match notes ``not a full proof: 1 of 18615 compare points rest on 20000
random cycles (u_config_bridge.command_address[5])``.

Open, in the tool's words:

* antenna: ``57 nets break an antenna rule: net10664 on Metal3 at
  _28560_/B (ratio 440.13, at most 200.00)`` (233 in run top-signoff-3).
* electrical: ``4 pins over; worst _38823_/A1 2.803 ns (at most 2.507)``
  and 3 over capacitance (``u_clock_reset.u_ro_mux.u_cell/X 309.2 fF (at
  most 300)``) at slow (62 and 36 before).
* slack: setup ``-1.6953 ns ... scan_in[3] to
  u_apb_regs.baseline[59]$_DFFE_PN0P_/SCD; 55 of 12162 endpoints miss``;
  output setup ``-2.2667 ns ... u_partition_0/scan_out[0] to scan_out[0]``;
  hold ``-0.069088 ns ... u_partition_0/res_horizon[14] to
  u_merge.horizon[14]`` at fast in func, and ``-0.49538 ns ...
  u_apb_regs.ro_lost_acknowledge$_DFFE_PN0P_/Q to
  u_event_fifo.u_ro_lost_acknowledge_sync.stage1$_DFF_PN0_/D; 99 of 12138
  endpoints miss`` in shift at slow. In shift every domain runs on the test
  clock, so the synchronizers' inputs get a hold check that functional mode
  cuts between unrelated clocks, and the flow's hold repair, which times
  functional mode only, does not see them.
* clocks: ``171.31 ps (at most 150),
  u_event_fifo.ro_lost_held[8]$_DFFE_PN0P_/CLK`` at typical.
* routing: 144 markers, all between x 2549 and 2590 um and y 1080 and 1098
  um, at the spine's north end beside P1's north-east corner: ``35 shorts:
  net11836 to u_merge.beat_data[25] on Metal2 at 2551.275 1080.870 um, VDD
  to net10696 on Metal2 at 2553.120 1096.200 um, ...``. There P1's
  core-side nets (cfg_rdata, res_data) leave the partition's corner into the
  spine's cells.
* lvs (its own run, 665 s): ``10 of 11 items passed``; ``13 shorts: VDD
  [place11213/VDD (2582.88, 2035.53)] with net10696 [_38470_/B (2607.36,
  878.85)], ...``, the router's shorts at the spine's north end. The 111
  faults at the partitions' edge of run top-signoff-3 are gone, and the
  partition counts as checked inside by its own run (``passed in
  .../partition-signoff-3/report.json``).
