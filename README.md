# Wakarusa-TFP

Wakarusa-TFP is the template-fit pulse processor of a 16-channel SiPM PET
digitizer, in IHP SG13G2 at 120 MHz. It takes 12-bit ADC samples from 16
channels at 60 MS/s, triggers on a leading edge, fits each pulse to a stored
template with three Gauss-Newton iterations, corrects energy and time per
channel, and streams one 64-bit event per pulse in order of its trigger
count. The block is an L around the analog front end: four identical
hardened partitions (`tfp_partition`, four channels each) and a top level
(`tfp_top`), with 18 SRAMs.

![Placed top level (run top-place-2): the notch at the north-west, P0 and P1
on the south edge, P2 and P3 in the east arm, the top region with its two
FIFO SRAMs and the spine between them](runs/tfp_top_place.png)

The block is **not signed off**. The RTL is complete and frozen, passes its
testbench, and both levels have their flow through the clock tree. The
partition was widened to 1,209.6 x 1,115.10 um so that the nets past its
SRAM column can route, and its first detailed routing is the open item that
decides the next floorplan step. The top has its clock-tree stage but is not
routed, and neither level has been through a whole sign-off run.

## Targets and results

Figures for the partition are from its flow at commit a8ed4da (run
partition-floorplan-2, variant h, with the route stage of commit 8268f79),
for the top's outline and placement from commit d6c4444 (run top-place-2), for
the top's clock tree from commit 9752063 on views of the earlier partition
outline (run top-cts-1), and for the function checks from the RTL of commit
5b3e6ef. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and
placement parasitics unless a row says otherwise.

| Target | Limit | `tfp_partition` | `tfp_top` | Source |
|---|---|---|---|---|
| Setup at 120 MHz | WNS >= 0 | met after the clock tree, worst +0.115 ns; -2.540 ns with global-route parasitics | -2.945 ns after the tree, on 20 scan links timed in functional mode | runs/partition-floorplan-2.rst, runs/top-cts-1.rst |
| Throughput | at most 128 core cycles a fit | 115 | | bench workload, `FIGURE fit_cycles` |
| Hold, both modes, slow, typical and fast | >= 0 | +0.039 ns slow, +0.013 ns fast, func, after the tree; -1.119 ns slow at global route | +0.017 ns slow, +0.025 ns fast after the tree; -0.057 ns at fast timed alone | runs/partition-floorplan-2.rst, runs/top-cts-1.rst |
| Hold-buffer area | under 10% of cell area | 1.45% | 0.70% | same |
| Clock skew, and between clk_core and clk_smp | 0.6 ns | 0.552 ns clk_core, 0.186 ns clk_smp, 0.552 ns both after the tree; 2.195 ns with global-route parasitics | 0.578 ns clk_core flat, 0.276 ns clk_smp | same |
| Insertion delay | 3.0 ns in a partition, 5.1 ns from the block port | 2.668 ns clk_core, 2.490 ns clk_smp | 5.009 ns clk_core flat | same |
| Starting utilization | 52% | 51.8% | | runs/partition-floorplan-2.rst |
| Plain channels | under 30 um | | 19.2 and 18.9 um (`scripts/channel_width` on the grid database) | runs/top-place-2.rst |
| Global route overflow | none | 881 gcells, over the SRAM column | not routed | runs/partition-floorplan-2.rst |
| Static IR drop | 1.5% a level (3% in all) | not measured | not measured | |
| Synthesized cells | 1.5 x 29,000 and 1.5 x 20,000 | 28,132 | 24,624 without partitions | runs/partition-lanes.rst |
| Die | | 1,209.6 x 1,115.10 um (1,348,825 um2) | 3,797.76 x 2,256.66 um bounding box (8,570,253 um2), 7,033,190 um2 without the notch | doc/physical.rst |
| Bench | every run passes | 12 of 12 | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | pass | pass | `signoff run --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | pass, 45 of 51 caught, 5 survivors that the ports cannot show (doc/verification.rst) | pass, one survivor that the ports cannot show | `signoff run --only mutants` |

The planned sizes of 14,500 and 10,000 cells were corrected to the measured
counts (see the specification's Size section). The block outline above, from
the partitions' 52% starting utilization, is the one to add to the limits as
a goal: 3,797.76 um wide, 2,256.66 um high, `die_area_um2` 8,570,253 as
signoff measures it, and 1,348,825 um2 for each partition.

## What is closed and what is open

Closed:

- Specification, interface, review findings with their tests
  (`doc/design_review.rst`), reference model and cases.
- The RTL of every unit at full size, with `LANES = 2`, frozen at commit
  5b3e6ef (see the specification's RTL freeze section).
- The self-checking testbench: twelve runs pass, with coverage (90% lines
  and branches at both levels) and mutants in CI.
- Constraints for both levels in both modes, and the sign-off configuration.
- The flow at both levels through synthesis, floorplan, power grid,
  placement with scan chains, repair and the clock tree. The route, final
  (fill, detailed routing) and GDS stages are written for both levels, but
  neither level has reached a GDS yet.
- The project's own checks, each seen to fail on a bad input under
  `tests/cases/`: floorplan and scan, four-state reset, scan shift, TopMetal2
  wide-line spacing, plain channel width, flat timing, flat clock arrivals
  and the hold-buffer share.

Open (each is a row of `signoff/pending`):

- Partition routing: 881 gcells still overflow over the SRAM column after
  the widening, most on nets left straight over the macros, and the clock
  tree's skew grows to 2.2 ns with global-route parasitics. Antenna repair
  and repair at global route did not finish on this congestion and are out
  of the route stage. The first detailed routing (run partition-route-4)
  was at 149 violations, mostly Metal4 shorts, when the session stopped, so
  the partition has no final.odb or GDS yet.
- The top: routing, fill and GDS, its clock tree on the routed partition's
  views, the 20 scan-link setup misses and the `ro_data` hold miss at the
  fast corner (run top-cts-1).
- Every whole sign-off run at both levels, and with it timing on extracted
  parasitics, DRC, LVS, antennas, power, IR drop, equivalence, crossings and
  gate simulation; the own checks that read the final layouts and netlists
  (flat timing and clocks, hold-buffer share, channel width, scan shift,
  TopMetal2 spacing, four-state reset on the final netlists).
- Shift-mode timing in the flow: OpenROAD refused a second mode, so shift
  paths get hold repair only through the functional mode with `scan_en`
  free.
- The top's IR sources, which wait for the top's power grid to be checked.
- About 8 to 18% of fits end with the time offset clamped, because the
  window starts on a ring pair boundary and pulses cross the threshold at
  different depths (see `doc/verification.rst`).
- The bench's twelve runs take 35 to 39 s together on a quiet machine,
  close to the 40 s allowed.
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
| `make bench` | The twelve bench runs in Verilator. |
| `make cases` | Writes `tests/cases` again from the model. |
| `make place-partition`, `make place-top` | The flow through placement and repair, with the partition's views for the top. |
| `make cts-partition`, `make cts-top` | The clock tree with setup and hold repair. |
| `make final-partition`, `make final-top` | Global and detailed routing, fill, final.odb, final.v and final.gds. |
| `make views-partition` | The partition's LEF, Liberty (one session per corner), netlist and SPEF from its final database. |
| `make scan-shift` | Shifts through every chain of the final netlists (`make scan-shift-bad-input` shows it failing). |
| `make pictures` | The placement pictures in `runs/`. |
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
- `runs/`: the table of runs, their records and the placement pictures.
