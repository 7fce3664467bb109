partition-signoff-4
===================

``signoff run signoff/tfp_partition.toml --record -j 8``, every check, on
the partition of run partition-route-7, from a copy of the repository at
commit 0f29151 (the flow of commit 1cf28dd) reading the build folder. Both
modes, slow, typical and fast. About 23 minutes, DRC the longest (1,382 s,
with the kit's extra rules).

Verdict: ``SIGNOFF OPEN tfp_partition (not signed off): 26 passed; open:
antenna, slack, clocks, electrical``. Figures in runs/signoff.csv: setup
-0.590706 ns, hold -0.136448 ns, cell area 555,756 um2, power 26.3268 mW,
wire 1,730,370 um.

Passed: lock, design, size, placement, structure, crossings, grid, bench,
equiv, coverage, parasitics, corners, macros, exceptions, constrained, sdc,
routing, power, gatesim, lvs, rtl, ir, mutants, drc, goals, faults.

Open, in the tool's words, against run partition-signoff-3:

* slack: ``setup/func/slow_1p08V_125C: -0.59071 ns ... cfg_addr[0] to
  u_config_port.cfg_rdata[8]$_DFFE_PN0P_/D; 5 of 6694 endpoints miss`` (was
  -3.22167 ns, 214 endpoints). Hold: ``-0.13645 ns ... u_capture_2.sample[0]
  ... to u_ring_sram_1.u_macro/A_DIN[16]; 11 of 6694 endpoints miss`` at
  slow, -0.022 ns at typical (10), ``-0.065993 ns ...
  u_capture_1.trigger_dist[3] ... to u_trigger_queue.entry_dist[6][3]
  ...; 65 of 6694`` at fast (was -0.025 ns). The flow repairs hold on the
  heavier estimates, which read these short paths slower than the wires are.
* electrical: 3 slew pins at slow (``_44774_/A 2.834 ns (at most 2.507)``;
  was 20 and 4 capacitance); ``clkbuf_1_0_0_u_trigger_queue.entry_clk/X 16
  (at most 8)`` and its twin, a gated tree that the builder left at 16
  sinks a buffer; ``111 ports meet logic with no buffer or pad between``.
* antenna: ``4 nets break an antenna rule: net6302 on Metal3 at
  _46579_/B2 (ratio 261.74, at most 200.00)`` (was 5, worst 446.22).
* clocks: ``150.97 ps (at most 150),
  u_fit_engine.u_window_loader.window[1][194]$_DFF_P_/CLK; 1 of 3214 pins
  over`` (was four, 284 ps).

Own check on the same netlist: ``SCAN SHIFT PASS tfp_partition: 2
chains`` (lengths 1,606 and 1,604). The flat timing, flat clock, hold-buffer
and four-state checks read both levels and were not run, since the top's
layout holds the partition of run partition-route-6.
