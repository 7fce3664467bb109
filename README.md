# Wakarusa-TFP

Wakarusa-TFP is the template-fit pulse processor of a 16-channel SiPM PET
digitizer, in IHP SG13G2 at 120 MHz. It takes 12-bit ADC samples from 16
channels at 60 MS/s, triggers on a leading edge, fits each pulse to a stored
template with three Gauss-Newton iterations, corrects energy and time per
channel, and streams one 64-bit event per pulse in order of its trigger
count. The block is an L around the analog front end: four identical
hardened partitions (`tfp_partition`, four channels each) and a top level
(`tfp_top`), with 18 SRAMs.

![Routed block on main (run top-final-9, signed off in run top-signoff-13):
the four partitions, the notch at the north-west for the analog front end,
the FIFO SRAM pair at the top region's north edge](runs/tfp_top_final.png)

**Release 1.0. Both levels are signed off by the `signoff` command, with
the release bars; two of the project's own checks do not pass.** The
partition (layout of run partition-route-17) reads SIGNOFF PASS in its
whole runs partition-signoff-12 and -13 and in its release run (-13). The
top (layout of run top-final-8, holding that partition) reads SIGNOFF PASS
in its whole run top-signoff-11 and in its release run top-signoff-12. Flat clock skew and insertion delay are over their
limits (run own-checks-6), and the block's timing model is optimistic on
the ADC inputs of P2 and P3 against flat timing (run own-checks-7). The
top's stages before its patch stage were built on the views of an earlier
partition with the same abstract, and a fresh build of the whole top was
not finished (run rebuild-1). The release note is `doc/release.rst`.

**Main has moved on from release 1.0: both levels sign off on main's
layouts; of the project's own checks on them, flat clocks fail in shift
and the timing model's ADC inputs miss flat timing (run own-checks-8).**
Since merge b0c9d8a the flow builds the partition of trial
partition-clock-3, which reads SIGNOFF PASS in its whole, record and
release runs (run partition-signoff-14): setup +0.177 ns, hold +0.041 ns,
its `clk_core` registers within 0.387 ns (0.795 ns in release 1.0). The top
built on it (run top-final-9) reads SIGNOFF PASS in its whole run
top-signoff-13 (setup +0.289 ns, hold +0.058 ns, IR drop 0.486% on the
feed points), and on its final database the functional clocks pass every
flat limit at every corner for the first time (`clk_core` skew 0.536 ns,
insertion 4.975 ns, crossing skew 0.460 ns at slow); `clk_scan` in shift
still fails at slow (0.994 ns skew, 5.418 ns insertion on the patch
database, run own-checks-8), and the timing model's ADC setup is up to
0.276 ns optimistic against flat timing, while flat timing, the hold-buffer
share, scan shift, reset, TopMetal2 spacing and channel width pass. Both levels also pass their release runs. A fresh build of both
levels from the merge has not been run. The figures in the table
below are release 1.0's.

## Targets and results

Partition figures are from its whole sign-off run partition-signoff-12 at
commit 2274265, on the layout of run partition-route-17 (flow of commit
ae13fe8), unless a row names a flow stage or another run. Top figures are
from its whole run top-signoff-11 at commit dce4cdb, on the layout of run
top-final-8, and the flat figures from the project's own checks of runs
own-checks-6 and -7 on the same layouts, unless a row names another run.
Timing is at the slow corner (1.08 V, 125 C) unless a row says otherwise.

| Target | Limit | `tfp_partition` | `tfp_top` | Source |
|---|---|---|---|---|
| Setup at 120 MHz, both modes | WNS >= 0 | +0.055 ns | +0.408 ns; flat +0.336 ns (own-checks-6) | runs/partition-signoff-12.rst, runs/top-signoff-11.rst, runs/own-checks-6.rst |
| Hold, both modes, slow, typical and fast | >= 0 | +0.021 ns | +0.045 ns; flat +0.006 ns (own-checks-6) | runs/partition-signoff-12.rst, runs/top-signoff-11.rst, runs/own-checks-6.rst |
| Throughput | at most 128 core cycles a fit | 115 | | bench workload, `FIGURE fit_cycles` |
| Hold-buffer area | under 10% of cell area | 2.88% (1,012 cells) | 3.48% (1,573 cells) | runs/own-checks-7.rst |
| Worst hold, flat, func / shift, at slow, typical, fast | >= 0 | +0.061 / +0.061, +0.106 / +0.106, +0.042 / +0.042 ns | +0.113 / +0.113, +0.109 / +0.108, +0.060 / +0.006 ns | runs/own-checks-7.rst |
| Port skew at port registers | 0.5 ns (sign-off's limit) | 0.450 ns | pass | runs/partition-signoff-12.rst, runs/top-signoff-11.rst |
| Clock skew in a domain, and clk_core to clk_smp | 0.6 ns | flat 0.786 ns clk_core inside each partition (0.431 ns at the tree stage) | flat 0.909 ns clk_core, 1.003 ns crossing, 1.048 ns clk_scan | runs/own-checks-6.rst |
| Insertion delay | 3.0 ns in a partition, 5.1 ns from the block port | flat 2.580 ns clk_core, 2.770 ns clk_smp | flat 5.194 ns clk_core, 5.288 ns clk_smp | runs/own-checks-6.rst |
| Starting utilization | 52% | 52.2% | | runs/fit-range-1.rst |
| Notch | about 40% of the width, half the height | | 40.0% and 49.4% | doc/physical.rst |
| Plain channels | under 30 um | | 29.76 and 26.46 um | runs/own-checks-7.rst |
| Router violations, DRC, LVS, antennas | none | 0, pass, pass, pass | 0, pass, pass, pass | runs/partition-signoff-12.rst, runs/top-signoff-11.rst |
| Static IR drop with the real feed | 1.5% a level (3% in all) | 0.081% | 0.515% | runs/partition-signoff-12.rst, runs/top-signoff-11.rst |
| Power on the workload | | 27.39 mW | 133.6 mW | runs/partition-signoff-12.rst, runs/top-signoff-11.rst |
| Fits of isolated pulses with tau clamped | none | 0 of 10,240 in the model, 192 checked in the bench | | runs/fit-range-1.rst |
| Die | 1,360,000 um2 for the partition, 8,800,000 um2 for the block's bounding box | 1,257.6 x 1,077.30 um (1,354,812 um2) | 4,004.16 x 2,188.62 um (8,763,585 um2 as signoff measures it) | runs/partition-signoff-12.rst, runs/top-signoff-11.rst |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 in control | 16 of 16; 99.3% and 98.2%; 29 of 30 and 16 of 20 | 17 of 17; 99.3% and 97.4%; 30 of 30 and 19 of 20 | runs/partition-signoff-12.rst, runs/top-signoff-11.rst |

### Main's layouts (after release 1.0)

Figures of main's partition (run partition-signoff-14 on the mended ECO of
trial partition-clock-3, flow of merge b0c9d8a) and of the top built on it
(run top-final-9, signed off in run top-signoff-13 at commit 9d8232c), with
the own checks of run own-checks-8 on the same layouts. Slow corner unless
a row says otherwise.

| Target | Limit | `tfp_partition` | `tfp_top` | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (whole, record and release runs) | PASS (whole run with record, and release run) | runs/partition-clock-3.rst, runs/top-signoff-13.rst |
| Setup at 120 MHz, both modes | WNS >= 0 | +0.177 ns | +0.289 ns; flat +0.112 ns | runs/partition-clock-3.rst, runs/top-signoff-13.rst, runs/own-checks-8.rst |
| Hold, both modes, slow, typical and fast | >= 0 | +0.041 ns | +0.058 ns; flat +0.048 ns | same |
| Hold-buffer area | under 10% of cell area | 2.24% (778 cells) | 3.16% (1,515 cells) | runs/own-checks-8.rst |
| Worst hold, flat, func / shift, at slow, typical, fast | >= 0 | +0.108 / +0.108, +0.099 / +0.099, +0.048 / +0.048 ns | +0.131 / +0.100, +0.121 / +0.103, +0.061 / +0.058 ns | runs/own-checks-8.rst |
| Clock skew in a domain, and clk_core to clk_smp | 0.6 ns | flat 0.380 ns clk_core inside each partition | flat 0.543 ns clk_core, 0.480 ns crossing; clk_scan in shift 0.994 ns (fails) | runs/own-checks-8.rst |
| Insertion delay | 3.0 ns in a partition, 5.1 ns from the block port | flat 2.392 ns clk_core, 2.288 ns clk_smp | flat 4.980 ns clk_core, 4.805 ns clk_smp; clk_scan in shift 5.418 ns (fails) | runs/own-checks-8.rst |
| Router violations, DRC, LVS, antennas | none | 0, pass, pass, pass | 0, pass, pass, pass | runs/partition-clock-3.rst, runs/top-signoff-13.rst |
| Static IR drop | 1.5% a level | 0.071% | 0.486% on the feed points | same |
| Power on the workload | | 26.85 mW | 131 mW | same |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 in control | 99.3% and 98.2%; 29 of 30 and 16 of 20 | 99.3% and 97.4%; 30 of 30 and 19 of 20 | same |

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
  a shift-mode hold stage, the leaf trim after the tree (its buffers now at
  their registers' centre and sized for slew), the partition's ECO stage in
  four rounds on sign-off's extraction, and at the top the notch at 40% of
  the width, entry rows in the strip above P0 and P1, a buffer at every
  port, the FIFO SRAM pair at the top region's north edge, the clock tree
  rebuilt around a root buffer and a hub repeater for each clock, and the
  patch stage on the routed database (`doc/physical.rst`).
- The partition: SIGNOFF PASS in its whole runs and its release run (runs
  partition-signoff-12 and -13). A `make` from a fresh clone with an empty
  build folder gives its databases byte for byte (run rebuild-1). Main's
  partition since merge b0c9d8a (trial partition-clock-3) reads SIGNOFF
  PASS in its whole, record and release runs (run partition-signoff-14);
  its final stage ran at the trial's commit b98085e, and a fresh build of
  the merge has not yet been compared with it.
- The top: SIGNOFF PASS (run top-signoff-11), and with the release bars (run top-signoff-12), with the
  patch stage on its routed database (`flow/patch.tcl`).
- Main's top (run top-final-9, on main's partition): SIGNOFF PASS in its
  whole run top-signoff-13 and in its release run, with the partition's
  release run passing too (run partition-signoff-14).
- Own checks on the released layouts (runs own-checks-6 and -7): flat
  timing in both modes at three corners, hold buffers (2.88% and 3.48%;
  worst flat hold +0.006 ns), scan shift through every chain, four-state
  reset, TopMetal2 spacing and channel width pass.
- The hand-off views (`make handoff`) and the integration notes
  (`doc/integration.rst`), with each level's hold figures.
- Mutant survivors: tests in the isolated, commit and resets runs catch the
  partition's mutants 29 and 102 and the top's 32, and SBY proofs (`make
  formal`, on abc pdr or smtbmc with z3) show the partition's 6, 90 and 96
  and the top's 91 equal to the RTL at the level's ports, and the
  partition's 99 equal at each of the four partitions' ports as the top
  connects them. The interface promises one commit edge for all four
  partitions, and the commit run tests it (runs mutants-1 and mutants-2).
- The project's own checks, each seen to fail on a bad input under
  `tests/cases/`.

Open (the sign-off items and own checks among them are rows of
`signoff/pending`):

- The top on main's partition (run top-final-9, SIGNOFF PASS in run
  top-signoff-13) was built by `make` from the floorplan in one clone,
  with its final stage run by hand in a second clone whose databases up to
  the route stage were equal byte for byte, and copied in; a fresh build of
  the merge from synthesis has not been run. Its patch stage's antenna
  reroute stalled at the spine's north end (x 2,632 to 2,656 um, y 1,096 to
  1,103 um) and its router still counted 14 violations after the mend
  passes, which sign-off's routing check, DRC and LVS do not find in the
  written database. That corner region is where each of the last three top
  builds' reroutes has stalled (runs rebuild-1, rebuild-2, top-final-9).
  The release's top was not built by one `make` from synthesis either (run
  top-final-8); the fresh top of run rebuild-2 on release 1.0's partition
  ends its patch stage clean but was not signed off, since main had moved
  on.
- Flat clocks: on release 1.0's layouts (run own-checks-6) `clk_core` skew
  0.909 ns and crossing skew 1.003 ns against 0.6, insertion 5.194 ns
  (`clk_core`) and 5.288 ns (`clk_smp`) against 5.1, `clk_scan` 1.048 ns
  in shift. On main's partition (trial partition-clock-3: inner clock nets
  on Metal4 and Metal5, an ECO balance of early branches on the
  extraction with a 0.40 ns window, hold repair behind the input buffers)
  the signed-off top (runs top-signoff-13 and own-checks-8) passes every
  functional limit at every corner: `clk_core` skew 0.543 / 0.339 /
  0.292 ns, insertion 4.980 ns, `clk_smp` insertion 4.805 ns, crossing
  skew 0.480 ns at slow. In shift `clk_scan` fails: 0.994 ns skew and
  5.418 ns insertion at slow, 0.621 ns skew at typical. On the final
  database the top's own registers spread from 4.562 to 5.401 ns against
  the partitions' 4.439 to 4.867 ns, since the APB and readout domains'
  test clocks are set to trail `clk_core` (run top-final-9).
- In shift, the top's shift stage took 1,040 hold cells (run top-final-7,
  over the thousand at which the tree is the thing to fix) and the patch
  stage 206 more after routing (run top-final-8). On main's partition the
  shift stage takes 223 (run top-final-9), but the patch stage 941 and 32
  on sign-off's extraction, 1,196 in all, over the thousand again; where
  the 941 endpoints lie was not read (the stage's list keeps only its last
  pass). On release 1.0's top the test clocks of the APB and readout
  domains come level with the configuration image registers at the slow
  corner but 0.1 to 0.2 ns early at the fast corner.
- The timing model against flat timing (run own-checks-7): on the ADC
  inputs of P2 and P3 the model's setup is up to 0.50 ns optimistic at the
  slow corner. The top's repeater drives 0.68 pF of wire into a hold delay
  cell that the partition put ahead of its input buffer, and the
  partition's view does not tie that cell's delay to its input slew. In
  main's partition (run partition-signoff-14) no input port drives a delay
  cell (55 before), and on main's layouts the model's ADC setup is still
  optimistic by up to 0.276 ns at slow (adc_data[100]) and its hold at slow
  0.259 ns pessimistic, both just outside their bounds; the other port
  groups agree within 1 ps (run own-checks-8).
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
OpenROAD, Verilator, Icarus Verilog, KLayout, jq, Python 3 with NumPy, the
IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD platform files in
`$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks at both levels, the partition through global placement with its checks, the floorplan and scan check, the early constraint runs, and the four-state reset check. `.ci/run` calls it. |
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
