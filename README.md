# Wakarusa-TFP

Wakarusa-TFP is the template-fit pulse processor of a 16-channel SiPM PET
digitizer, in IHP SG13G2 at 120 MHz. It takes 12-bit ADC samples from 16
channels at 60 MS/s, triggers on a leading edge, fits each pulse to a stored
template with three Gauss-Newton iterations, corrects energy and time per
channel, and streams one 64-bit event per pulse in order of its trigger
count. The block is an L around the analog front end: four identical
hardened partitions (`tfp_partition`, four channels each) and a top level
(`tfp_top`), with 18 SRAMs.

![Routed block on main (run rebuild-7, commit 3714370): the four partitions,
the notch at the north-west for the analog front end, the FIFO SRAM pair at
the top region's north edge](runs/tfp_top_final.png)

**Main (its RTL and constraints are those of commit 38a614a, its flow that of
commit 3714370) was laid out again with antenna diodes at the macros' pins,
the top from an empty build folder (run rebuild-7). Both levels read
SIGNOFF PASS, 30 passed, with their records written (runs
partition-signoff-23 and top-signoff-29), and flat timing, flat clocks, hold
buffers, scan shift, four-state reset, TopMetal2 spacing, channel width, the
hand-off comparison, the wrap run and the proofs pass, each run on its own
rather than in one `make signoff` (run rebuild-7). The kit's antenna
rules on each level's GDS, with the metal and gates inside the SRAMs and
partitions, which sign-off's antenna check cannot see, are held by `make
antenna-gds`: no net at either level is over the allowance of 220, and two
standard-cell nets read 200.2 and 200.3, where commit cc8fe71's layouts
failed SRAM and partition inputs (runs antenna-gds-1 and rebuild-7).
The partition, built again from an empty build folder with the same flow,
read the same figures and SIGNOFF PASS, 31 passed, under the present
`signoff` (run rebuild-8, commit f13c513); that run's top had not finished
when this README was written.
`signoff/pending` names that gap in sign-off with the 'tool:' row
`antenna-gds`. No release was cut: the last release is still release 1.1
(`doc/release.rst`), and the integration notes give its figures.** Main
mends four faults of release 1.1: the overlap offset after an `APPLY` that
changes the pretrigger, the loader error and the held readout loss count
across the other domain's reset, and the partition's `rst_smp_n` and
`scan_in` budgets, which now count from the falling edge on which the top
launches them. Both levels were laid out again for those mends (runs
rebuild-5 and rebuild-6) and for the diodes (run rebuild-7).

| Figure on main (run rebuild-7, commit 3714370) | Limit | Release 1.1 | Main |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (partition-signoff-16, top-signoff-18) | PASS (partition-signoff-23, top-signoff-29) |
| Partition setup; hold | >= 0 | +0.177; +0.041 ns | +0.048; +0.029 ns |
| Top setup; hold | >= 0 | +0.289; +0.025 ns | +0.596; +0.053 ns |
| Flat setup; flat hold | >= 0 | +0.112; +0.025 ns | +0.231; +0.029 ns |
| GDS antenna ratio, nets over 220; nets from 200 to 220 | none over 220 | not run | 0; 1 in the partition (200.2), 1 at the top (200.3) |
| clk_scan skew in shift, slow / typical / fast | 0.6 ns | 0.598 / 0.496 / 0.486 ns | 0.565 / 0.509 / 0.489 ns |
| clk_scan insertion in shift | 5.1 ns | 5.004 ns | 4.774 ns |
| Partition pins in shift, clk_smp after / before clk_core | 0.25 ns | | 0.174 / 0.231 ns |
| clk_core skew, insertion; crossing | 0.6, 5.1; 0.6 ns | 0.520, 4.983; 0.481 ns | 0.490, 4.774; 0.495 ns |
| clk_ro skew | 0.6 ns | 0.502 ns | 0.426 ns |
| Hold buffers, partition; top | under 10% | 2.24% (778); 3.29% (1,583) | 1.98% (689); 3.10% (1,409) |
| Shift-mode hold cells at the top | | 1,264 (223 + 997 + 44) | 1,219 (994 + 212 + 13) |
| IR drop, partition; top | 1.5% | 0.071%; 0.482% | 0.056%; 0.672% |
| Power, partition; top | | 26.85; 131.0 mW | 26.22; 128.9 mW |
| Timing model, ADC inputs against flat | 0.05 ns optimistic | within 0.019 ns | within 0.008 ns |

## Targets and results

The table gives release 1.1's figures, at commit 6feb69b. Main's figures
are in the table above. Sign-off figures are from the whole runs of
`make signoff` in run make-signoff-1 (partition-signoff-16 and
top-signoff-18), and the flat figures from its own checks, on the layouts
that run rebuild-3 built, unless a row names another run. Timing is at the
slow corner (1.08 V, 125 C) unless a row says otherwise.

| Target | Limit | `tfp_partition` | `tfp_top` | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 passed (whole and release runs) | PASS, 31 passed (whole and release runs) | runs/make-signoff-1.rst |
| Setup at 120 MHz, both modes | WNS >= 0 | +0.177 ns | +0.289 ns; flat +0.112 ns | runs/make-signoff-1.rst |
| Hold, both modes, slow, typical and fast | >= 0 | +0.041 ns | +0.025 ns; flat +0.025 ns | runs/make-signoff-1.rst |
| Throughput | at most 128 core cycles a fit | 115 | | bench workload, `FIGURE fit_cycles` (RTL of run fit-range-1) |
| Hold-buffer area | under 10% of cell area | 2.24% (778 cells) | 3.29% (1,583 cells) | runs/make-signoff-1.rst |
| Worst hold, flat, func / shift, at slow, typical, fast | >= 0 | +0.108 / +0.108, +0.099 / +0.099, +0.048 / +0.048 ns | +0.129 / +0.129, +0.121 / +0.121, +0.061 / +0.025 ns | runs/make-signoff-1.rst |
| Port skew at port registers | 0.5 ns (sign-off's limit) | 0.255 ns | 0.312 ns (`clk_ro`) | runs/make-signoff-1.rst |
| Clock skew in a domain, and clk_core to clk_smp | 0.6 ns | flat 0.381 ns clk_core inside each partition | flat 0.520 ns clk_core, 0.481 ns crossing, 0.502 ns clk_ro; clk_scan in shift 0.598 / 0.496 / 0.486 ns at slow, typical, fast | runs/make-signoff-1.rst |
| Insertion delay | 3.0 ns in a partition, 5.1 ns from the block port | flat 2.392 ns clk_core, 2.288 ns clk_smp | flat 4.983 ns clk_core, 4.806 ns clk_smp; clk_scan in shift 5.004 ns | runs/make-signoff-1.rst |
| Starting utilization | 52% | 52.2% | | runs/fit-range-1.rst |
| Notch | about 40% of the width, half the height | | 40.0% and 49.4% | doc/physical.rst |
| Plain channels | under 30 um | | 29.76 and 26.46 um | runs/make-signoff-1.rst |
| Router violations, DRC, LVS, antennas | none | 0, pass, pass, pass | 0, pass, pass, pass | runs/make-signoff-1.rst |
| Static IR drop with the real feed | 1.5% a level (3% in all) | 0.071% | 0.482% | runs/make-signoff-1.rst |
| Power on the workload | | 26.85 mW | 131.0 mW | runs/make-signoff-1.rst |
| Fits of isolated pulses with tau clamped | none | 0 of 10,240 in the model, 192 checked in the bench | | runs/fit-range-1.rst |
| Die | 1,360,000 um2 for the partition, 8,800,000 um2 for the block's bounding box | 1,257.6 x 1,077.30 um (1,354,812 um2) | 4,004.16 x 2,188.62 um (8,763,585 um2 as signoff measures it) | runs/make-signoff-1.rst |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 in control | 16 of 16; 99.3% and 98.2%; 29 of 30 and 16 of 20 | 17 of 17; 99.3% and 97.4%; 30 of 30 and 19 of 20 | runs/make-signoff-1.rst |
| Timing model against flat timing | at most 0.05 ns optimistic, 0.25 ns pessimistic | | all groups pass; ADC within 0.019 ns | runs/make-signoff-1.rst |

Release 1.0's figures are in its runs (partition-signoff-12 and -13,
top-signoff-11 and -12, own-checks-6 and -7) and in `doc/release.rst`.

## Hand-off views

`make handoff` builds the views from the last database of each level into
`build/handoff/`, and `make handoff-compare` holds the timing model to flat
timing. None of them is committed. `doc/integration.rst` describes each
view and gives what chip integration needs: outline and notch, pins, supply
feed points, clocks, resets, scan chains, the timing model and the hold
figures of each level.

| View | Files |
|---|---|
| Block layout, filled, with the four partitions | `tfp_top.gds` |
| Block abstract, the notch left free | `tfp_top.lef`, with the pin tables `tfp_top_pins.rst` |
| Timing model, functional and shift mode, slow, typical and fast | `tfp_top_func_slow.lib` to `tfp_top_shift_fast.lib` |
| Netlists | `tfp_top.v` (the partition as a module), `tfp_partition.v` |
| Parasitics of each level at each corner | `tfp_top_slow.spef` to `tfp_partition_fast.spef` |
| Constraints of both modes | `tfp_top.func.sdc`, `tfp_top.shift.sdc`, `tfp_partition.func.sdc`, `tfp_partition.shift.sdc` |

## What is closed and what is open

Closed:

- Specification, interface, review findings with their tests
  (`doc/design_review.rst`, with the review of the fit's time range as rows
  T1 to T6), reference model and cases.
- The fit's time range: `tau` has 13 bits with a whole-word template delay,
  and no fit of an isolated pulse ends clamped (0 of 10,240 in the model's
  sweep, against 23.8% before; 192 checked bit-exact by the isolated run).
  The workload's clamped fits fell from 17.6% to 1.2%, none of them
  isolated (runs fit-range-1 and -2).
- The self-checking testbench: the twelve runs of the sign-off list pass in
  15.7 s in `make bench` (28.8 s before, run bench-time-1), with the wrap
  run in `make soak`.
- Constraints for both levels in both modes, with the shift-mode allowance
  between the partition's two clock pins (run shift-skew-1).
- The flow at both levels from synthesis to final.gds, made by `make`, with
  a shift-mode hold stage, the leaf trim after the tree, the partition's ECO
  stage in four rounds on sign-off's extraction, and at the top the notch
  at 40% of the width, entry rows in the strip above P0 and P1, a buffer at
  every port, the FIFO SRAM pair at the top region's north edge, the clock
  tree rebuilt around a root buffer and a hub repeater for each clock, and
  the patch stage on the routed database, whose shift window takes
  test-input balance buffers off the readout domain's chain
  (`doc/physical.rst`). On main since merge 62639b7, each SRAM clock pin
  hangs from its tree on a branch of repeaters of its own (run
  sram-branch-1), and the patch stage moves a leaf buffer that the tree
  hung far from its driver one level up, clears the congestion marks when
  detailed routing refuses the antenna round's guides, and reports from
  placement estimates when no global routing is left (run rebuild-5). It
  also cuts the sample mux's test chain so that each partition's `clk_smp`
  pin stays within the partition's 0.25 ns shift allowance of its
  `clk_core` pin, and reroutes after the antenna repair with 20 iterations
  (run rebuild-6).
- On main, the mends of the overlap offset, the loader error and the held
  readout loss count across a reset, and the `rst_smp_n` and `scan_in`
  budgets, with the documents. The `order` run's 24 pile-up pairs around pretrigger commits
  and the `reset_core` run's 13 refused `LOAD_WRITE` accesses cut by
  `rst_core_n` fail on the RTL before the mends and pass after them. The
  partition's sign-off reads the `rst_smp_n` recovery check at +1.426 ns
  against the budget from the falling edge (run rebuild-5). With `scan_in`
  counted from the falling edge, the partition puts no delay cell at the
  pin, and the flat paths from the top's lockup latches into the
  partitions' first scan flops read setup +1.047 ns at worst, where they
  missed by 0.147 ns (run rebuild-6). The trial that buffered each scan
  input's driver in the patch stage instead, which these layouts do not
  need, is kept as `runs/scan-entry-buffer.patch`, out of the build and
  CI; it is the patch stage of commit ed44416 and runs there (run
  rebuild-5).
- Release 1.1: a fresh clone with an empty build folder rebuilds both
  levels byte for byte (run rebuild-3; the GDS files differ only in record
  dates), and one `make signoff` in it reads SIGNOFF PASS at both levels and
  passes every own check: flat timing in both modes at three corners, flat
  clocks (`clk_scan` in shift included), hold buffers and worst hold, scan
  shift through every chain, four-state reset, TopMetal2 spacing, channel
  width, the wrap run, the hand-off comparison and the proofs (run
  make-signoff-1). The release runs pass (runs partition-signoff-17 and
  top-signoff-19). At that commit `signoff/pending` had no row.
- Release 1.0 (runs partition-signoff-12 and -13, top-signoff-11 and -12),
  with its listed misses in `doc/release.rst`.
- The hand-off views (`make handoff`) and the integration notes
  (`doc/integration.rst`, release 1.1's figures), with each level's hold
  figures. The timing model is written from the flat block, both netlists
  with each level's parasitics, in one `sta` session a mode and corner, and
  `make handoff-compare` passes on the released layouts (ADC inputs within
  0.019 ns, where the partitions' scalar views had left them 0.276 ns
  optimistic on main's earlier top; runs handoff-2 and make-signoff-1).
- Mutant survivors: tests in the isolated, commit and resets runs catch the
  partition's mutants 29 and 102 and the top's 32, and SBY proofs (`make
  formal`, on abc pdr or smtbmc with z3) show the partition's 6, 90 and 96
  and the top's 91 equal to the RTL at the level's ports, and the
  partition's 99 equal at each of the four partitions' ports as the top
  connects them. The interface promises one commit edge for all four
  partitions, and the commit run tests it (runs mutants-1 and mutants-2).
- Antennas on the GDS: each signal input of an SRAM or a partition, each
  gate that a partition drives and each gate behind a level input has an
  antenna diode beside it, and the partition's input diodes stay on their
  port nets after the port buffers go in (`doc/physical.rst`, Diodes at
  macro pins). `make antenna-gds` finds no net over the allowance at either
  level (run rebuild-7), where commit cc8fe71's layouts failed an SRAM input
  of the partition at 270 and 37 nets at the top, up to 1,949 on the
  partitions' ADC inputs (run antenna-gds-1).
- The project's own checks, each seen to fail on a bad input under
  `tests/cases/`.

Open:

- Antennas inside the macros are outside sign-off: its antenna check reads
  the SRAMs and the partition from their LEF views, so `signoff/pending`
  holds the 'tool:' row `antenna-gds` (a key of the project's own, since
  sign-off's antenna check itself passes), and `make antenna-gds` stands in. Two
  standard-cell nets read 200.2 (the partition) and 200.3 (the top) against
  the kit's 200, inside the allowance of 220; their drivers join them only
  on Metal4, and `check_antennas`, which counts a driver on every layer,
  passes them, so the flow does not repair them. The top's 133 partition
  pins that face the plain channels and the strip, where no row lies within
  30 um, have their top-side diodes 170 to 1,290 um away at the channels'
  mouths; the partition's own diode at each pin joins those wires. Clock
  pins of the SRAMs and partitions get no diode.
- Main's layouts of run rebuild-7 come from empty build folders (the
  partition's synthesis to placement in a first clone, at the same stage
  keys), but no second build has been compared with them byte for byte.
- Main is not a release: the integration notes give release 1.1's figures
  and have not been brought to main's layouts, and no release run was made
  on the layouts of run rebuild-7.
- `clk_scan` in shift passes by 2 ps at slow in release 1.1 (0.598 ns
  against 0.6, run make-signoff-1), where the readout domain's own tree
  spreads over 0.50 ns. On main it reads 0.565 ns (run rebuild-7). In
  shift at slow the partitions' `clk_smp` pins come within 0.231 ns of
  their `clk_core` pins against 0.25 (run rebuild-7).
- The held readout loss count's mend has no test that fails on the RTL
  before it: in zero-delay simulation the asynchronous clear never showed a
  wrong `RO_LOST`.
- Shift-mode hold takes 1,264 delay cells at the top in release 1.1 (223 in
  the shift stage and 997 and 44 in the patch stage) and 1,219 on main
  (994, 212 and 13, run rebuild-7), over the thousand at which the tree is
  the thing to fix. At the fast corner 879 of the patch stage's
  endpoints are the configuration bridge's image registers, each captured
  straight from an APB channel register, and 35 its `command_data`
  registers, captured from `u_apb_regs.load_data` (run shift-hold-1; run
  top-patch-2 had named all 923 of them `command_data`, which was wrong).
  The two clocks are level in shift but share only the `clk_core` port and
  its root buffer, so sign-off's 5% early and late derates on their 1.8 to
  2.1 ns paths at fast put the launch about 0.2 ns ahead of the capture
  beyond their nominal difference, against 0.23 ns of margin. A test input
  tapped from the `clk_core` register tree's balance chain would share at
  most about 0.6 ns of it, since the APB test clock still needs 1.1 ns
  through its mux and tree; that would move these endpoints by about
  0.06 ns, and is not built.
- Partition mutant 108 (the loader's pending flag cleared after one cycle)
  survives the sign-off runs. It adds a core cycle to a loader access with
  an odd wait for the engine, inside the interface's 22 cycles. The proof
  `loader_wait` of the loader's wait rule fails on it, but no rule of the
  specification places the engine's SRAM reads at a port, and a bench may
  not read inside the design (run mutants-2).
- The time bias of the fit's floored shifts on small pulses (-0.93 ns at
  40 LSB), recorded in `doc/verification.rst`; the requirements set no
  timing precision.
- The kit's own TM2.bR check passes two wide TopMetal2 lines 4 um apart
  (found with `tests/cases/tm2_spacing_cases.py`), so the project's
  `scripts/tm2_spacing` is the check for that rule.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs a level off. It also needs Yosys with `read_slang`,
OpenROAD with OpenSTA's `sta`, Verilator, Icarus Verilog, KLayout, jq, Python 3 with NumPy, the
IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD platform files in
`$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks at both levels, the partition through global placement with its checks, the floorplan and scan check, the early constraint runs, the four-state reset check, and the GDS antenna check on its bad inputs. `.ci/run` calls it. |
| `make bench` | The bench runs of the sign-off list in Verilator. |
| `make handoff` | The hand-off views in `build/handoff/`: the filled block GDS, the block's LEF with the notch left free, its timing model per mode and corner, both netlists, each level's SPEF per corner and the constraints of both modes. |
| `make handoff-compare` | Holds the block's timing model to flat timing at its ports (part of `make signoff`). |
| `make formal` | The proofs that some mutants equal the RTL at the level's ports. |
| `make soak` | The wrap run, too long for the sign-off list (part of `make signoff`). |
| `make cases` | Writes `tests/cases` again from the model. |
| `make place-partition`, `make place-top` | The flow through placement and repair, with the partition's views for the top. |
| `make cts-partition`, `make cts-top` | The clock tree with setup and hold repair. |
| `make final-partition`, `make final-top` | Global routing with repair, fill, detailed routing and final.odb (the top in two sessions, the antenna rounds on final_routed.odb); at the partition the ECO stage (eco.odb, eco.v), at the top the patch stage (patch.odb, patch.v); final.gds. |
| `make eco-trial-top` | The ECO script on the top's routed database, writing eco.odb beside final.odb (a trial, not a stage of the top). |
| `make views-partition` | The partition's LEF, Liberty (one session per corner), netlist and SPEF from its ECO database (eco.odb). |
| `make scan-shift` | Shifts through every chain of the final netlists (`make scan-shift-bad-input` shows it failing). |
| `make pictures` | The placement and layout pictures in `runs/`. |
| `make signoff` | Both whole sign-off runs, then the own checks on the final layouts (flat timing and clocks, hold buffers, scan shift, four-state reset, TopMetal2 spacing, channel width, antennas on the GDS, the wrap run, the hand-off comparison and the proofs). |
| `make antenna-gds` | The kit's antenna deck on both levels' GDS, with the metal and gates inside the SRAMs and partitions, and each diode or driver counted only from the layer that joins it (part of `make signoff`; about half an hour at the top). |
| `make antenna-gds-bad-input`, `make tm2-spacing-bad-input`, `make channel-width-bad-input`, `make flat-timing-bad-input`, `make flat-clocks-bad-input`, `make hold-buffers-bad-input` | Each own check on its bad input, which must fail. |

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
