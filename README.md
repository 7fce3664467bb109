# Wakarusa-TFP

Wakarusa-TFP is the template-fit pulse processor of a 16-channel SiPM PET
digitizer, in IHP SG13G2 at 120 MHz. It takes 12-bit ADC samples from 16
channels at 60 MS/s, triggers on a leading edge, fits each pulse to a stored
template with three Gauss-Newton iterations, corrects energy and time per
channel, and streams one 64-bit event per pulse in order of its trigger
count. The block is an L around the analog front end: four identical
hardened partitions (`tfp_partition`, four channels each) and a top level
(`tfp_top`), with 18 SRAMs.

![Routed partition (run partition-route-11): the template SRAM on the south
edge, the matrix SRAM and the two ring SRAMs 60.48 um off the west edge, the
fit engine and the corridors around them](runs/tfp_partition_final.png)

The block is **not signed off**; the partition is. The RTL is complete and
frozen and passes its testbench.

The partition (run partition-route-11, flow of commit b9a54d6) is signed
off: its whole sign-off run (partition-signoff-7) reads `SIGNOFF PASS
tfp_partition: 30 passed`, with setup +0.046 ns and hold +0.027 ns at
their worst corners in both modes, DRC with the kit's extra rules, LVS,
routing, antennas, electrical (a buffer at every port), clocks,
equivalence, the RTL match, gate simulation, crossings, power (26.35 mW),
IR drop, bench, coverage and mutants.

The top (run top-final-3, flow of commit 093b234) holds four instances of
the partition of runs partition-route-7 and -8, the partition before its
port buffers. With 40 um kept free of cells at P1's north-east corner, its
detailed routing ends with no violation. Its whole sign-off run
(top-signoff-6, 19 minutes, the kit's extra DRC rules left out as at a
release) reads `SIGNOFF OPEN` with 26 checks passed: routing, DRC, LVS,
setup in both modes, clocks, placement, structure, crossings, equivalence,
the RTL match, constraints, exceptions, power, IR drop, gate simulation,
bench, coverage and mutants among them. Open: 53 antenna nets (its flow
repaired antennas at global route only), hold (-0.164 ns in func at slow,
-0.500 ns in shift), 130 ports with no buffer, and `levels`, since the
partition's run for those views reads OPEN. The top is to be built again
on the signed-off partition.

![Routed top (run top-final-3): the notch at the north-west, P0 and P1 on the
south edge, P2 (MY) and P3 (R180) in the east arm, the top region with the
two FIFO SRAMs, and the spine between P1 and P2](runs/tfp_top_final.png)

## Targets and results

Figures for the partition are from its whole sign-off run at commit a06fc61
(run partition-signoff-7, on the layout of run partition-route-11, made by
the flow of commit b9a54d6), unless a row names a flow stage or another run.
Figures for the top are from its whole sign-off run top-signoff-6 at commit
7d9d6e2, on the layout of run top-final-3 (flow at commit 093b234, with the
partition of runs partition-route-7 and -8), and from the project's own
checks on that layout (run own-checks-4). Timing is at the slow corner
(1.08 V, 125 C) unless a row says otherwise.

| Target | Limit | `tfp_partition` | `tfp_top` | Source |
|---|---|---|---|---|
| Setup at 120 MHz, both modes | WNS >= 0 | pass (+0.046 ns) | pass (+0.194 ns; flat +0.194 ns, the partitions +0.203 to +0.327 ns) | runs/partition-signoff-7.rst, runs/top-signoff-6.rst, runs/own-checks-4.rst |
| Hold, both modes, slow, typical and fast | >= 0 | pass (+0.027 ns) | func: -0.164 ns slow, -0.036 ns typical, -0.049 ns fast (1 to 5 endpoints at the FIFO SRAM); shift: -0.500, -0.345 and -0.317 ns (1,186 to 1,262 endpoints) | same |
| Throughput | at most 128 core cycles a fit | 115 | | bench workload, `FIGURE fit_cycles` |
| Hold-buffer area | under 10% of cell area | 1.82% (620 buffers, partition of runs partition-route-7 and -8); not measured on run partition-route-11 | 1.39% (610 buffers) | runs/own-checks-4.rst |
| Clock skew, and between clk_core and clk_smp | 0.6 ns | 0.655 ns clk_core, 0.256 ns clk_smp after the tree (flow); sign-off's clock check passes | flat: 0.816 ns clk_core, 0.434 ns clk_smp, 0.612 ns between them at slow (all pass at typical and fast); clk_scan 4.324 ns in shift; sign-off's clock check passes | runs/partition-route-9.rst, runs/partition-signoff-7.rst, runs/own-checks-4.rst, runs/top-signoff-6.rst |
| Insertion delay | 3.0 ns in a partition, 5.1 ns from the block port | 2.708 ns clk_core, 2.578 ns clk_smp after the tree (flow) | flat: 5.242 ns clk_core and 5.065 ns clk_smp from the port; 2.44 to 2.49 ns in each partition; clk_scan 5.365 ns in shift | same |
| Starting utilization | 52% | 51.9% | | `make check-floorplan` |
| Plain channels | under 30 um | | 29.76 and 26.46 um | runs/own-checks-4.rst |
| Global route overflow | none | none | none | runs/partition-route-10.rst, runs/top-final-3.rst |
| Router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | runs/partition-signoff-7.rst, runs/top-signoff-6.rst |
| Antennas | none | pass | 53 nets; none in run top-final-4, whose flow repairs them after detailed routing | runs/top-signoff-6.rst, runs/top-final-4.rst |
| Static IR drop | 1.5% a level (3% in all) | pass | pass, with ideal supplies on all TopMetal2 pins | runs/partition-signoff-7.rst, runs/top-signoff-6.rst |
| Power on the workload | | 26.35 mW | 129.4 mW | same |
| Synthesized cells | 1.5 x 29,000 and 1.5 x 20,000 | 28,132 (34,300 as sign-off counts them) | 24,624 without partitions | runs/partition-lanes.rst |
| Die | | 1,257.6 x 1,077.30 um (1,354,812 um2) | 4,004.16 x 2,188.62 um bounding box (8,763,303 um2), 7,277,107 um2 without the notch | doc/physical.rst |
| Bench | every run passes | 16 of 16 items | 17 of 17 items | `signoff run --only bench` |
| Coverage | 90% lines and branches | pass | pass | `signoff run --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | pass | pass | `signoff run --only mutants` |

The planned sizes of 14,500 and 10,000 cells were corrected to the measured
counts (see the specification's Size section). The block outline above, from
the partitions' 52% starting utilization, is the one to add to the limits as
a goal: 4,004.16 um wide, 2,188.62 um high, `die_area_um2` 8,763,303 as
signoff measures it (8.7636e6 in its run), and 1,354,812 um2 for each
partition.

## What is closed and what is open

Closed:

- Specification, interface, review findings with their tests
  (`doc/design_review.rst`), reference model and cases.
- The RTL of every unit at full size, with `LANES = 2`, frozen at commit
  5b3e6ef (see the specification's RTL freeze section).
- The self-checking testbench: every run of the sign-off list but the
  isolated run passes, and so does the wrap run of `make soak`. Coverage
  (90% lines and branches at both levels) and mutants passed on the list
  without the isolated run (run bench-time-1).
- Constraints for both levels in both modes, and the sign-off configuration.
- The flow at both levels from synthesis to final.gds, made by `make`:
  floorplan with the partition's ADC pins in bit order under the top's
  ports and an antenna diode at each partition input, power grid, placement
  with scan chains, a buffer at each of the partition's ports, repair with
  40% electrical margins, the clock tree, global routing with repair and
  antenna repair where it leaves no overflow, fill and detailed routing, at
  the top antenna repair after it, at the partition an ECO stage in rounds
  on sign-off's extraction, the GDS merge, and the partition's views
  extracted as sign-off extracts. The estimates take 1.5 times the
  platform's wire capacitance after the floorplan.
- The partition (run partition-route-11): `SIGNOFF PASS` in its whole run
  (partition-signoff-7), every check passed.
- The top's layout (run top-final-3): with cells kept off P1's north-east
  corner, detailed routing ends with no violation, and routing, DRC, LVS,
  setup in both modes, clocks, slew, capacitance and fanout, placement,
  structure, crossings, equivalence, the RTL match, constraints, exceptions,
  power (129.4 mW), IR drop and gate simulation pass in its whole run
  (top-signoff-6).
- The project's own checks, each seen to fail on a bad input under
  `tests/cases/`: floorplan and scan, four-state reset, scan shift, TopMetal2
  wide-line spacing, plain channel width, flat timing, flat clock arrivals
  and the hold-buffer share. On the layouts of runs top-final-3 and
  partition-route-7 and -8 (runs/own-checks-4.rst): scan shift passes
  through all eight chains of the top and both chains of the partition, the
  four-state check passes on the final netlists, TopMetal2 spacing passes,
  the plain channels are 29.76 and 26.46 um, the hold buffers are 1.82% and
  1.39% of the cell area, and flat setup passes in both modes.

Open (the sign-off items and own checks among them are rows of
`signoff/pending`):

- The top holds the partition of runs partition-route-7 and -8 (flow of
  commit 755d17f), not the signed-off one of run partition-route-11, whose
  port buffers and ECO rounds came later. That older partition's run
  (partition-signoff-5) reads OPEN (setup -0.363 ns, one SRAM pin's slew,
  two buffers over 300 fF, two clock buffers at fanout 16, 111 ports
  without a buffer, one clock pin at 152 ps), so the top's `levels` check
  stays open until the top is built again on the signed-off partition.
- The ECO's buffers are timed without wire load until a later round reads
  them as routed; its last round therefore adds no buffer but hold buffers,
  and the hold buffers of that round are routed after it has timed them
  (runs partition-route-10 and -11).
- Top antennas: 53 nets on the layout of run top-final-3. The flow repairs
  them after detailed routing since: the top of run top-final-4 has none,
  but its route stage's setup repair left a string of single-fanout
  rebuffer cells on a timestamp path (-0.363 ns), which the route stage does
  not yet remove.
- Top hold: -0.164 ns at slow, -0.036 ns at typical and -0.049 ns at fast
  in func, at the FIFO SRAM's data and address pins; in shift -0.500 ns at
  slow to -0.317 ns at fast on about 1,200 endpoints. In shift the test
  clock reaches the domains through trees balanced each on its own (flat
  clk_scan skew 4.324 ns at slow), and the misses are mostly on D pins that
  capture nothing while `scan_en` is 1. A hold repair on the shift
  constraints took 1,112 delay cells and is not used (run top-eco-1).
- Top port buffers: 130 ports meet logic with no buffer, the ADC ports
  among them, which run into the partitions through the blocked channels.
- Flat clocks at slow: clk_core skew 0.816 ns against 0.6, insertion from
  the port 5.242 ns against 5.1, and 0.612 ns between clk_core and clk_smp
  at their crossing registers; all pass at typical and fast (run
  own-checks-4).
- Shift-mode timing in the flow: OpenROAD refused a second mode, so shift
  paths get hold repair only through the functional mode with `scan_en`
  free.
- IR drop at both levels is taken with ideal supplies on every supply pin
  of the level's top layer; the real feed points at the L's outer edges are
  not yet given to sign-off (row `ir_sources`).
- About 8 to 18% of fits end with the time offset clamped, because the
  window starts on a ring pair boundary and pulses cross the threshold at
  different depths (see `doc/verification.rst`).
- The bench's sign-off list takes 14.9 s in `make bench` and 12.8 to 15.2 s
  of sign-off's processor time, against 40 s (run bench-time-1). The wrap
  run, which must stay long, runs in `make soak` and so in `make signoff`
  only, not in CI, gate simulation, coverage or mutants.
- The isolated run replays `tests/cases/isolated`, which the model does not
  write yet. Until it does, the run fails, and coverage and mutants cannot
  run.
- The kit's own TM2.bR check passes two wide TopMetal2 lines 4 um apart
  (found with `tests/cases/tm2_spacing_cases.py`), so the project's
  `scripts/tm2_spacing` is the check for that rule.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also needs Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, jq, Python 3 with NumPy, the
IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD platform files in
`$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks at both levels, the partition through global placement with its checks, the floorplan and scan check, the early constraint runs, and the four-state reset check. `.ci/run` calls it. |
| `make bench` | The bench runs of the sign-off list in Verilator. |
| `make soak` | The wrap run, too long for the sign-off list (part of `make signoff`). |
| `make cases` | Writes `tests/cases` again from the model. |
| `make place-partition`, `make place-top` | The flow through placement and repair, with the partition's views for the top. |
| `make cts-partition`, `make cts-top` | The clock tree with setup and hold repair. |
| `make final-partition`, `make final-top` | Global routing with repair, fill, detailed routing and final.odb; at the partition the ECO stage (eco.odb, eco.v); final.gds. |
| `make eco-trial-top` | The ECO script on the top's routed database, writing eco.odb beside final.odb (a trial, not a stage of the top). |
| `make views-partition` | The partition's LEF, Liberty (one session per corner), netlist and SPEF from its ECO database (eco.odb). |
| `make scan-shift` | Shifts through every chain of the final netlists (`make scan-shift-bad-input` shows it failing). |
| `make pictures` | The placement and layout pictures in `runs/`. |
| `make signoff` | Both whole sign-off runs, then the own checks on the final layouts (flat timing and clocks, hold buffers, scan shift, four-state reset, TopMetal2 spacing, channel width). |
| `make tm2-spacing-bad-input`, `make channel-width-bad-input`, `make flat-timing-bad-input`, `make flat-clocks-bad-input`, `make hold-buffers-bad-input` | Each own check on its bad input, which must fail. |

Stages are redone when the content of their inputs changes. Build results go
to `build/`.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file.
- `tb/`, `model/`, `tests/cases/`: testbench, reference model and its cases.
- `constraints/`: SDC by level and mode.
- `flow/`: Yosys and OpenROAD scripts, one a stage, and per-level settings.
- `signoff/`, `designs/`: sign-off configuration, locked limits and open items.
- `scripts/`: the project's own checks.
- `doc/`: specification, interface, physical design, timing, verification,
  review and integration notes.
- `runs/`: the table of runs, their records, `signoff.csv` and the placement
  and layout pictures.
