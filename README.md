# Wakarusa-TFP

Wakarusa-TFP is the template-fit pulse processor of a 16-channel SiPM PET
digitizer, in IHP SG13G2 at 120 MHz. It takes 12-bit ADC samples from 16
channels at 60 MS/s, triggers on a leading edge, fits each pulse to a stored
template with three Gauss-Newton iterations, corrects energy and time per
channel, and streams one 64-bit event per pulse in order of its trigger
count. The block is an L around the analog front end: four identical
hardened partitions (`tfp_partition`, four channels each) and a top level
(`tfp_top`), with 18 SRAMs.

![Placed top level: the notch at the north-west, P0 and P1 on the south
edge, P2 and P3 in the east arm, the top region and the spine between
them](runs/tfp_top_place.png)

The block is **not signed off**. The trial netlist is complete: the whole
RTL passes its testbench, and both levels are placed on the designed
floorplan with setup met at the slow corner. Clock trees, routing, GDS and
the sign-off runs on a layout are open.

## Targets and results

Figures are from commit ecc0808 (run place-both-1 for the layout, timed again
with the constraints of commit 713feda, and the sign-off command's
function checks on the same RTL). Timing is at the slow
corner (1.08 V, 125 C) with 5% derates, before the clock tree.

| Target | Limit | `tfp_partition` | `tfp_top` | Source |
|---|---|---|---|---|
| Setup at 120 MHz | WNS >= 0 | met after placement repair, worst +0.15 ns | met after placement repair, worst +0.08 ns | runs/place-both-1.rst |
| Throughput | at most 128 core cycles a fit | 115 | | bench workload, `FIGURE fit_cycles` |
| Hold, both modes, slow, typical and fast | >= 0 | not measured: no clock tree | not measured | |
| Hold-buffer area | under 10% of cell area | not measured | not measured | |
| Clock skew, and between clk_core and clk_smp | 0.6 ns | not measured | not measured | |
| Insertion delay | 3.0 ns in a partition, 5.1 ns from the block port | not measured | not measured | |
| Starting utilization | 52% | 51.9% | | runs/place-both-1.rst |
| Plain channels | under 30 um | | 19.2 and 18.9 um as drawn | doc/physical.rst |
| Static IR drop | 1.5% a level (3% in all) | not measured | not measured | |
| Synthesized cells | 1.5 x 29,000 and 1.5 x 20,000 | 28,132 | 24,624 without partitions | runs/partition-lanes.rst |
| Die | | 924.96 x 1,459.08 um (1,349,591 um2) | 2,943.84 x 2,944.62 um bounding box (8,668,490 um2), 7,042,258 um2 without the notch | doc/physical.rst |
| Bench | every run passes | 12 of 12 | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | pass | pass | `signoff run --only coverage` |
| Mutants | 26 of 30, and 14 of 20 in control | pass, 45 of 51 caught, 5 survivors that the ports cannot show (doc/verification.rst) | pass, one survivor that the ports cannot show | `signoff run --only mutants` |

The planned sizes of 14,500 and 10,000 cells were corrected to the measured
counts (see the specification's Size section).

## What is closed and what is open

Closed:

- Specification, interface, review findings with their tests
  (`doc/design_review.rst`), reference model and cases.
- The RTL of every unit at full size, with `LANES = 2`.
- The self-checking testbench: twelve runs pass, with coverage and mutants
  in CI.
- Constraints for both levels in both modes, and the sign-off configuration.
- The flow through synthesis, floorplan, power grid, placement with scan
  chains, and repair, at both levels, with setup met at the slow corner.
- The four-state reset check on the synthesized netlists.

Open (each is a row of `signoff/pending`):

- Clock trees, hold repair, routing, fill and GDS at both levels, and every
  sign-off check that needs them: timing with extracted parasitics, DRC, LVS,
  antennas, power and IR drop, equivalence, crossings and gate simulation.
- The project's own checks that need a routed layout: flat timing, clock
  skew and insertion delay, hold-buffer share, channel widths on the final
  layout, the scan shift simulation and the TopMetal2 spacing rule.
- The top's IR sources, which wait for the top's power grid to be checked.
- About 8 to 18% of fits end with the time offset clamped, because the
  window starts on a ring pair boundary and pulses cross the threshold at
  different depths (see `doc/verification.rst`).
- The bench's twelve runs take 35 to 39 s together on a quiet machine,
  close to the 40 s allowed.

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
| `make pictures` | The placement pictures in `runs/`. |
| `make signoff` | Every sign-off check at both levels (fails until the layout is routed). |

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
