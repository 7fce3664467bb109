# Wakarusa-TFP

Wakarusa-TFP is the template-fit pulse processor of a 16-channel SiPM PET
digitizer, in IHP SG13G2 at 120 MHz. It takes 12-bit ADC samples from 16
channels at 60 MS/s, triggers on a leading edge, fits each pulse to a stored
template with three Gauss-Newton iterations, corrects energy and time per
channel, and streams one 64-bit event per pulse in order of its trigger
count. The block is an L around the analog front end: four identical
hardened partitions (`tfp_partition`, four channels each) and a top level
(`tfp_top`), with 18 SRAMs.

![Routed block on main (run top-final-9 with the patch stage of run
top-patch-2, trial 2, signed off in run top-signoff-15):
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
layouts, with the release bars, and on them every project's own check
passes, flat clocks for the first time (run top-patch-2); a fresh `make
signoff` of main has not yet been run to the end, so there is no release
1.1 yet.** Since merge b0c9d8a the flow
builds the partition of trial partition-clock-3, which reads SIGNOFF PASS
in its whole, record and release runs (run partition-signoff-14): setup
+0.177 ns, hold +0.041 ns, its `clk_core` registers within 0.387 ns (0.795
ns in release 1.0). A fresh clone with an empty build folder rebuilds it
byte for byte and signs it off again with the same figures (runs rebuild-3
and partition-signoff-15). The top on it, with the patch stage of merge
8b5efa0 on the final database of run top-final-9, reads SIGNOFF PASS in
its whole run top-signoff-15 (setup +0.289 ns, hold +0.025 ns, IR drop
0.482% on the feed points). On that layout the flat clocks pass every
limit at every corner for the first time, `clk_scan` in shift included
(0.598 ns of skew at slow against 0.6, 5.004 ns of insertion against 5.1;
0.994 and 5.418 ns before), and flat timing, the hold-buffer share and
scan shift, the four-state reset, TopMetal2 spacing and channel width
pass (run top-patch-2). The timing model is now written from the flat
block (run handoff-2) and agrees with flat timing on that layout within
0.019 ns on the ADC inputs (run top-patch-2); the proofs and the soak run
check the RTL, unchanged since run own-checks-8, where they passed. The fresh clone rebuilds this top byte for byte too,
and it signs off there again with the recorded figures (runs rebuild-3 and
top-signoff-17); one whole `make signoff` in it remains to be run. The figures in the table below are
release 1.0's; main's are in the table after it.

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
trial partition-clock-3, flow of merge b0c9d8a; rebuilt from a fresh clone
byte for byte and signed off again in run partition-signoff-15 at commit
f7c0048) and of the top built on it (run top-final-9 through its final
stage, and the patch stage of commit 4da7ada, merged in 8b5efa0: run
top-patch-2, trial 2, signed off in run top-signoff-15), with the own
checks of run top-patch-2 on the same layouts. Slow corner unless a row
says otherwise.

| Target | Limit | `tfp_partition` | `tfp_top` | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (whole, record and release runs) | PASS (whole run with record, and release run top-signoff-16) | runs/partition-clock-3.rst, runs/rebuild-3.rst, runs/top-patch-2.rst |
| Setup at 120 MHz, both modes | WNS >= 0 | +0.177 ns | +0.289 ns; flat +0.112 ns | runs/partition-clock-3.rst, runs/top-patch-2.rst |
| Hold, both modes, slow, typical and fast | >= 0 | +0.041 ns | +0.025 ns; flat +0.025 ns | same |
| Hold-buffer area | under 10% of cell area | 2.24% (778 cells) | 3.29% (1,583 cells) | runs/top-patch-2.rst |
| Worst hold, flat, func / shift, at slow, typical, fast | >= 0 | +0.108 / +0.108, +0.099 / +0.099, +0.048 / +0.048 ns | +0.129 / +0.129, +0.121 / +0.121, +0.061 / +0.025 ns | runs/top-patch-2.rst |
| Clock skew in a domain, and clk_core to clk_smp | 0.6 ns | flat 0.381 ns clk_core inside each partition | flat 0.520 ns clk_core, 0.481 ns crossing; clk_scan in shift 0.598 / 0.496 / 0.486 ns at slow, typical, fast | runs/top-patch-2.rst |
| Insertion delay | 3.0 ns in a partition, 5.1 ns from the block port | flat 2.392 ns clk_core | flat 4.983 ns clk_core, 4.806 ns clk_smp; clk_scan in shift 5.004 ns | runs/top-patch-2.rst |
| Router violations, DRC, LVS, antennas | none | 0, pass, pass, pass | 0, pass, pass, pass | runs/partition-clock-3.rst, runs/top-patch-2.rst |
| Static IR drop | 1.5% a level | 0.071% | 0.482% on the feed points | same |
| Power on the workload | | 26.85 mW | 131.0 mW | same |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 in control | 99.3% and 98.2%; 29 of 30 and 16 of 20 | 99.3% and 97.4%; 30 of 30 and 19 of 20 | runs/partition-clock-3.rst, runs/top-signoff-13.rst (same RTL and bench) |
| Timing model against flat timing | at most 0.05 ns optimistic, 0.25 ns pessimistic | | all groups pass; ADC within 0.019 ns | runs/top-patch-2.rst, runs/handoff-2.rst |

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
  a fresh clone with an empty build folder rebuilds it byte for byte at
  commit f7c0048 (its GDS differs only in record dates) and signs it off
  again with the same figures (runs rebuild-3 and partition-signoff-15).
- The top: SIGNOFF PASS (run top-signoff-11), and with the release bars (run top-signoff-12), with the
  patch stage on its routed database (`flow/patch.tcl`).
- Main's top (run top-final-9, on main's partition): SIGNOFF PASS in its
  whole run top-signoff-13 and in its release run, with the partition's
  release run passing too (run partition-signoff-14). With the patch stage
  of merge 8b5efa0 (run top-patch-2, trial 2) it reads SIGNOFF PASS in its
  whole run top-signoff-15, and the flat clock check passes every item,
  `clk_scan` in shift included: the patch stage measures the test clocks'
  domains in shift on the extraction and takes balance buffers off the end
  of the readout domain's test input until the block's spread is least.
- Own checks on the released layouts (runs own-checks-6 and -7): flat
  timing in both modes at three corners, hold buffers (2.88% and 3.48%;
  worst flat hold +0.006 ns), scan shift through every chain, four-state
  reset, TopMetal2 spacing and channel width pass.
- The hand-off views (`make handoff`) and the integration notes
  (`doc/integration.rst`), with each level's hold figures. The timing model
  is written from the flat block, both netlists with each level's
  parasitics, in one `sta` session a mode and corner, and `make
  handoff-compare` passes on main's layouts of run top-signoff-13 (ADC
  inputs within 0.013 ns, where the partitions' scalar views had left them
  0.276 ns optimistic; run handoff-2).
- Mutant survivors: tests in the isolated, commit and resets runs catch the
  partition's mutants 29 and 102 and the top's 32, and SBY proofs (`make
  formal`, on abc pdr or smtbmc with z3) show the partition's 6, 90 and 96
  and the top's 91 equal to the RTL at the level's ports, and the
  partition's 99 equal at each of the four partitions' ports as the top
  connects them. The interface promises one commit edge for all four
  partitions, and the commit run tests it (runs mutants-1 and mutants-2).
- The project's own checks, each seen to fail on a bad input under
  `tests/cases/`.

Open (none of these is a sign-off item or an own check that fails, so
`signoff/pending` has no row):

- No release 1.1 yet. The fresh clone of run rebuild-3 rebuilds main's
  signed-off databases of both levels byte for byte, the top's patch stage
  included (main's since merge 8b5efa0), but one whole `make signoff` in
  that clone has not been run to the end. Its patch stage ended with
  no routing violation and no antenna net, where the earlier tops' reroutes
  stalled at the spine's north end (x 2,632 to 2,656 um, y 1,096 to 1,103
  um) with 14 to 20 violations that sign-off's routing check, DRC and LVS
  did not find (runs rebuild-1, rebuild-2, top-final-9, top-patch-2 trial 1).
- `clk_scan` in shift passes by 2 ps at slow (0.598 ns against 0.6, run
  top-patch-2). The readout domain's own tree spreads over 0.50 ns at slow,
  nearly the whole window that the partitions and the top's `clk_core`
  registers leave (4.43 to 5.00 ns), so its test clock has no place with
  margin; the margin needs that tree tighter.
- Shift-mode hold takes 1,264 delay cells at the top (223 in the shift
  stage and 997 and 44 in the patch stage), over the thousand at which the
  tree is the thing to fix. 923 of the patch stage's endpoints are the
  configuration bridge's `command_data` registers at the fast corner, each
  captured straight from an APB register. The two clocks are level in
  shift but share only the `clk_core` port and its root buffer, so
  sign-off's 5% early and late derates on their 1.8 ns paths at fast put
  the launch 0.336 ns ahead of the capture, against 0.23 ns of margin
  (run top-patch-2). A test input that left the `clk_core` tree where the
  bridge's branch leaves it would share that path; the tree stage does not
  build one yet.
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
