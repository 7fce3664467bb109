top-signoff-5
=============

``signoff run signoff/tfp_top.toml --record -j 8``, every check, on the
routed top of run top-final-2 (the partition of run partition-route-6), from
a copy of the repository at commit ea13125 with a copy of the build folder,
so that no file changed under the run. Both modes, slow, typical and fast
corners. The kit's extra DRC rules were left out at the top from this run
on (``decks.extra_rules = false``, as a release leaves them out over 10,000
cells); the tool prints ``note: the kit's extra rules were not run``. The
whole run took 19 minutes (run top-signoff-3, with the extra rules: 4 h 53
min, and out of memory).

Verdict: ``SIGNOFF OPEN tfp_top (not signed off): 22 passed; open:
routing, antenna, drc, lvs, slack, clocks, electrical, levels``. The figures
went to runs/signoff.csv (setup -2.2667 ns, hold -0.49538 ns, cell area
708,197 um2, power 131.02 mW).

DRC
---

The top's first complete DRC. The partition now counts as a black box
(``note: black boxes, not checked inside: tfp_partition (passed in
.../tfp_partition/report.json)``), since its own whole run passed drc and
lvs on the same GDS. The 8,192 metal1_pin off-grid markers and the 89 M3.b
and 16 M3.e markers of run top-signoff-3 had come from inside the
partitions: a probe script (not kept) placed every metal1_pin marker, and
all but two of the Metal3 markers, inside the kit's SRAM cells within them.
What is left, in the tool's words:

* ``rule/M2.b: 23 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at
  (2383.04, 1128.77) in tfp_top, (2582.55, 1071.67) in tfp_top, (2596.47,
  1071.49) in tfp_top and 20 more``
* ``rule/M3.b: 3 ... at (2559.49, 1083.23) ...``
* ``rule/M4.b: 7 ... at (2550.40, 1082.57) ...``

All are at the router's violations: at the spine's north end beside P1's
north-east corner, and one at (2383, 1129). The same places give the
routing check's 144 markers and LVS's 13 shorts, as in run top-signoff-4.

Other checks
------------

As in run top-signoff-4 on the same layout: antenna 57 nets (worst 440.13
on Metal3 at ``_28560_/B``); electrical 4 slew and 3 capacitance pins at
slow, and ``port_buffers: 199 ports meet logic with no buffer or pad
between``; slack setup -1.6953 ns (``scan_in[3]`` to
``u_apb_regs.baseline[59]`` SCD), output setup -2.2667 ns (scan_out),
hold -0.069 ns fast and -0.0076 ns typical in func
(``u_event_fifo.read_pointer[1]`` to the FIFO SRAM's ``B_ADDR[1]``), and
-0.495, -0.292 and -0.176 ns in shift at slow, typical and fast; clocks one
pin at 171 ps at typical; levels OPEN because the partition's run is OPEN.
Passed: lock, design, size, placement, bench, grid, structure, parasitics,
crossings, corners, macros, coverage, equiv, constrained, exceptions, sdc,
gatesim, power, ir, rtl, mutants, goals.

Shift-mode hold, read again
---------------------------

A timing session of our own on the run's netlist, SPEF and the shift SDC
(``report_checks -path_delay min -format end -slack_max 0``) listed every
hold miss in shift mode: 99 endpoints at slow and 515 at fast. At slow: the
two partitions' ADC pins (69), the FIFO pointers' synchronizers (18), read-out
data (9) and three single synchronizers, one of them on its scan input
(``u_clock_reset.u_apb_reset_sync.stage1/SCD``). At fast: mostly the
configuration bridge's image registers (382 D pins), the ADC pins (95), the
synchronizers and the FIFO SRAMs' read address. Every domain's tree is
balanced on its own, so the test clock reaches them up to 4.6 ns apart
(run own-checks-3). The kit's scan flip-flop times its D pin whatever its
scan enable is, so these D pins have a hold check in shift mode although
they capture nothing there; the scan input above is a real miss.
