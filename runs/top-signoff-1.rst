top-signoff-1
=============

Sign-off runs of ``signoff/tfp_top.toml`` on the routed top of run
top-final-1, both modes, slow, typical and fast corners, with the
partition's whole run (partition-signoff-2, ``SIGNOFF OPEN``) under
build/signoff.

First whole run: two faults of the flow's outputs
-------------------------------------------------

On the first final.odb and final.gds (commit c5f91f8), Yosys refused the
netlist that sign-off writes from the database::

   ERROR: Cannot add cell `\adc_clk_driver16827_A_balance16884' because a
   signal with the same name was already created

so rtl, structure, crossings, equiv, power, ir and gatesim could not run,
and the parasitics check missed 65 nets (``clk_hub_0`` to ``clk_hub_3``,
``clk_smp_hub`` and 60 more), which share their names with the cells that
drive them. LVS found the partitions in MY and R180 misplaced::

   fail gds/cells: 4 cells differ between the GDS and the database:
   u_partition_2 (tfp_partition) is not at (3370.56, 542.43) in the GDS, ...
   only the GDS has a tfp_partition at (2112.96, 568.89) ...

Both were mended in the flow (final stage renames such nets, 108 of them;
the GDS merge adds ORIGIN 0 0 to the partition's LEF for KLayout's DEF
reader), the final and GDS stages ran again, and this run was stopped in its
DRC, which was checking the misplaced GDS.

Checks on the mended layout
---------------------------

A run with ``--only`` (every check but lock, design, bench, coverage,
mutants, size, drc, goals, faults and record), in build/signoff-top-pre, on
final.odb of commit 90b83d1 and final.gds of commit 534c8f7. Passed apart
from stale pending rows: placement, grid, parasitics, structure, corners,
macros, gatesim, constrained, sdc, power (129.0 mW), ir (ideal supplies on
the 108 VDD and 111 VSS TopMetal2 pins). Open, in the tool's words:

* routing: ``rules/Short/Metal3: 147``, ``inst:u_partition_2 and net3019``
  and the two other ADC nets of run top-final-1.
* lvs: ``macro/tfp_partition: 111 faults at the macro's edge: a wire touches
  its inner Metal3``, the same nets.
* antenna: 233 nets, worst 291.74 against 200 on Metal4 at
  ``u_correction.word[38]``.
* slack: setup -1.1396 ns in func (``scan_in[6]`` to
  ``u_apb_regs.gain[173]`` SCD, 59 of 12,153 endpoints); output setup
  -3.001 ns (``u_partition_0/scan_out[1]`` to ``scan_out[1]``, 8 of 107);
  hold -0.092 ns slow and -0.037 ns fast in func, -0.591 ns slow, -0.340 ns
  typical and -0.246 ns fast in shift (770 endpoints at fast, among them
  ``adc_data[92]`` to ``u_partition_1/adc_data[44]``).
* electrical: 62 slew and 36 capacitance misses at slow (worst
  ``place9971/A`` 4.522 ns, ``place11754/X`` 715.6 fF); FIFO SRAM enables
  0.403 ns against 0.38 at fast.
* clocks: ``u_event_fifo.ro_lost_count[19]`` CLK 167 ps at typical.
* exceptions: the clk_smp-to-clk_apb bound and hold cut (tfp_top.func.sdc
  lines 117 and 118) match no path.
* crossings: 19 crossings of the event FIFO's pointer bit 8 unlisted, and
  ``u_core_reset_sync.stage1`` feeds ``scan_lockup_0_2`` besides stage 2.
* equiv and rtl: the eight ``scan_in`` pins of the partitions differ from the
  synthesized netlist; rtl also leaves ``u_config_bridge.command_address[5]``
  undecided.
* levels: the partition's run says OPEN.

Figures: die_area_um2 8.7636e6, cell area 688,360 um2, wire length
2,666,800 um, power 128.99 mW, setup slack -3.001 ns, hold slack
-0.591 ns, 27,056 timed endpoints.

Second whole run (top-signoff-2)
--------------------------------

``signoff run signoff/tfp_top.toml --record`` on the same layout, with the
pending list brought to the ``--only`` run. Every check that had reported
when this record was written gave the same items as the ``--only`` run, each
now under its pending row: lock, design, size, placement, macros, grid,
parasitics, corners, sdc, constrained, structure, gatesim, power, ir and
coverage pass; antenna, electrical, slack, crossings, clocks, exceptions,
routing, equiv, lvs and rtl are open. The kit's DRC decks (the main deck in
tiles and the extra rules, which it runs on this block of over 10,000
cells) had run for over 50 minutes and not ended, and mutants had not yet
reported; the run's verdict and its row in runs/signoff.csv are not in this
commit.
