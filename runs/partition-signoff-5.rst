partition-signoff-5
===================

``signoff run signoff/tfp_partition.toml --record -j 8``, every check, on
the partition of runs partition-route-7 and -8 (eco.odb and the GDS merged
from it), from a copy of the repository at commit 4357a0f reading the build
folder. Both modes, slow, typical and fast. About 28 minutes, DRC the
longest (1,507 s, with the kit's extra rules).

Verdict: ``SIGNOFF OPEN tfp_partition (not signed off): 27 passed; open:
slack, clocks, electrical``. Figures in runs/signoff.csv: setup -0.36311 ns,
hold +0.033191 ns, cell area 557,578 um2, power 26.322 mW, wire 1,734,670
um.

Passed: lock, design, size, structure, placement, grid, crossings, antenna,
equiv, bench, parasitics, corners, coverage, constrained, exceptions, sdc,
macros, routing, power, gatesim, lvs, rtl, ir, mutants, drc, goals, faults.

Open, in the tool's words:

* slack: ``setup/func/slow_1p08V_125C: -0.36311 ns (at least 0),
  cfg_addr[0] to u_config_port.cfg_rdata[8]$_DFFE_PN0P_/D; 5 of 6694
  endpoints miss, by 1.028 ns in all``. Every hold item passes (35 of 36
  items).
* electrical: ``1 pins over; worst u_matrix_sram.u_macro/A_ADDR[2] 0.6188
  ns (at most 0.5952)``; ``2 pins over; worst wire13124/X 363.1 fF (at most
  300), fanout13118/X 341.8 fF`` (buffers of the ECO, placed by estimate);
  ``clkbuf_1_0_0_u_trigger_queue.entry_clk/X 16 (at most 8)`` and its twin;
  111 ports with no buffer.
* clocks: ``151.96 ps (at most 150),
  u_fit_engine.u_window_loader.window[1][194]$_DFF_P_/CLK; 1 of 3214 pins
  over``.

Against run partition-signoff-4 (final.odb of run partition-route-7):
antenna from 4 nets to none, hold from -0.136 ns to pass, setup from -0.591
to -0.363 ns, slew from 3 standard-cell pins to one SRAM pin, capacitance
from none to 2 pins.
