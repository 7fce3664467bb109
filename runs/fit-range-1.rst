fit-range-1
===========

A change of the fit units after the RTL freeze, with its reason from the
figures of the verification notes (Weaknesses): the final ``tau`` was clamped
in 18% of the workload's fits, 7% of the order run's and 11% of the commit
run's. A pulse that crosses the threshold late in its rise ended at
``tau = 0``, so the digitizer would report a wrong time with no flag.

Cause
-----

``tau`` spanned the two samples of the 32 template phases, and three things
spread a pulse's place in its window: the pair rounding of the window start
(one sample), the sample grid (one sample) and the depth in the rise at which
the threshold is crossed (0.12 to 1.90 samples for heights from twice the
threshold to full scale). Together that is 3.8 samples against a range of 2.

We also found that each iteration added its step to ``tau``, while the step
is measured from the delay of the phase that the iteration read. The low six
bits of ``tau`` therefore never converged. On clean pulses inside the old
range the final time was late by 0.030 to 0.043 sample on average, and by up
to 0.060 sample (1.0 ns).

Fix
---

We studied the options in scratch copies of the model (not kept), on the
isolated-pulse sweep described below and on the workload:

* A window aligned at sample resolution removes the pair rounding, but the
  remaining 2.8 samples still exceed the range.
* Template phases at 1/8 sample over four samples cover the spread with
  under 0.2 sample to spare, and double the bias above. The bench also builds
  its ADC pulses from phases 0 to 15 at 1/16 sample, which this table would
  break.
* A fixed start at 4,096, the middle of the new range, holds every isolated
  pulse at a pretrigger of 5 as well. A fit of a pulse outside the range then
  passes through many phases before it clamps (15 to 32 in each run at a
  pretrigger of 15), where the start from the trigger puts it at the clamp
  at once.
* A fit that starts from the window's peak sample ends inside the range for
  isolated pulses, but a larger pulse later in the window pulls the start to
  it: 4.4% of the workload's fits clamped against 1.2% for the start taken
  from the trigger.

The change keeps the template memory, its format and the window load as they
were:

* ``tau`` has 13 bits (0 to 8191, eight samples). ``tau[10:6]`` is the phase
  and ``tau[12:11]`` delays the template by whole words, so an iteration reads
  word ``j - w`` of its phase against window word j. The first w steps read
  nothing, and the lanes' sums restart at step w, which drops their
  products.
* ``tau`` starts at ``1024 * (n_trig - f - 2)``, two samples before the
  trigger sample, clamped to the range.
* Each step is added to ``tau`` with its low six bits cleared.
* The overlap record holds ``tau[12:6]``, and the previous pulse's template
  meets the window at ``E = D - 2 * w_prev``, from -4 to 64 (a signed word
  offset in the loader and control).
* The fit runs use a pretrigger of 5 instead of 2. The other runs use 15, so
  that their fits start and stay at ``tau = 8191`` and the bench loads phase
  31 only. At their old pretrigger of 6 or 7 their fits end inside the range
  and read all 32 phases. In a bench trial of an earlier step of this change
  (the fixed start at 4,096) those loads made the wrap run fail its case start
  (count 27,017 against 17,000) and the other eleven runs 7.4 s slower
  together.

The specification's sections changed are Data formats (the tau row and the
new word delay row), Template memory, and under Fit engine the schedule's
iteration row, Overlap subtraction, Initial estimate, Iteration and Result,
with one sentence in RTL freeze.

Isolated pulses
---------------

``model/generate_cases.py`` fits 10,240 isolated pulses after writing the
cases: five thresholds (16, 30, 50, 80, 120 LSB), 64 heights each from twice
the threshold to the ADC's full scale, the 16 sub-sample phases of the
stimulus, both ring pairings, and noise of 2 to 4 LSB. The threshold is
crossed 0.12 to 1.90 samples into the rise. It exits with an error when a fit
ends with ``tau`` clamped::

    isolated sweep, pretrigger 5: tau clamped in 0 of 10240 fits (0.00%), threshold crossed 0.12 to 1.90 samples into the rise

``python3 model/generate_cases.py --sweep 3`` is the bad input on which it
fails (exit code 1)::

    isolated sweep, pretrigger 3: tau clamped in 270 of 10240 fits (2.64%), threshold crossed 0.12 to 1.90 samples into the rise

The same pulses through the old fit at the old fit runs' pretrigger of 2, and
through the new fit at others, with the time error of the fits that do not
clamp (fitted template origin less the stimulus's):

.. list-table::
   :header-rows: 1

   * - Fit
     - Pretrigger
     - Clamped
     - Time error, mean
     - Time error, RMS
   * - before
     - 2
     - 2,438 (23.8%; 2,390 at 0)
     - +0.032 sample
     - 0.026 sample
   * - after
     - 3
     - 270 (2.6%, all at 0)
     - -0.007 sample
     - 0.022 sample
   * - after
     - 4 to 7
     - 0
     - -0.008 sample
     - 0.023 sample
   * - after
     - 8
     - 29 (0.3%, all at 8191)
     - -0.008 sample
     - 0.023 sample

On clean pulses inside the old range the worst time error falls from 0.056,
0.058 and 0.060 sample to 0.017, 0.005 and 0.002 sample at heights of 300,
1,000 and 3,000 LSB. The largest error of the noisy sweep, 0.38 sample, is a
pulse of 33 LSB at the threshold of 16 LSB with noise of 4 LSB.

``tests/cases/isolated`` holds 192 such pulses, 12 on each channel with its
own threshold, height, phase and pairing, 64 samples apart in each partition
so that each engine keeps pace and the case is free of drops. The unchanged
bench runs it by name: ``isolated PASS 1.9 s``, 192 events checked.

Fit runs
--------

Clamp share of each run's fits, every earlier trigger of the channel fitted,
as ``python3 model/generate_cases.py`` prints it:

.. list-table::
   :header-rows: 1

   * - Run
     - Fits
     - Before
     - After
   * - workload
     - 1,617
     - 284 (17.6%)
     - 20 (1.2%)
   * - order
     - 207
     - 15 (7.2%)
     - 0
   * - commit
     - 339
     - 36 (10.6%)
     - 0

None of the workload's 20 is isolated. In ten, a pulse three to fifteen times
larger follows 6 to 10 samples after the triggering one, and the other ten
are on channel 13, whose threshold of 6 LSB triggers on pulses of 8 to 12 LSB
and on noise in a tail.

Bench
-----

``tb/run_bench.sh`` (unchanged) on the RTL and cases of commit 2c7da5f,
with the isolated run added on the command line::

    workload    PASS    2.6 s FIGURE fit_cycles 115
    order       PASS    2.5 s
    sync        PASS    6.3 s
    cluster     PASS    0.9 s
    reset_core  PASS    1.0 s
    reset_ro    PASS    1.0 s
    reset_apb   PASS    2.3 s
    resets      PASS    2.6 s
    loader      PASS    1.0 s
    fifo        PASS    0.9 s
    wrap        PASS    4.9 s
    commit      PASS    2.6 s
    isolated    PASS    1.9 s
    13 passed, 0 failed

The twelve runs took 28.6 s together, against 27.7 s for the RTL and cases of
commit 92cfac9 earlier on the same machine under a lighter load. The loader
and fifo runs now load fewer phases (1.7 and 1.9 s before, 1.0 and 0.9 s
after). ``FIGURE fit_cycles`` stays at 115. The iteration's schedule is unchanged:
the next template read follows the last product by 11 cycles, and the word
delay only changes the address and the enables of a step.

Synthesis and floorplan
-----------------------

``make synth-partition`` and the floorplan stage at commit 92cfac9 (before)
and 2c7da5f (after), same flow. Yosys counts include the SRAMs and ABC's
buffers, and the floorplan removes those buffers::

    before:  34304 8.51E+05 cells   Chip area for module '\tfp_partition': 850627.447200
    after:   34372 8.57E+05 cells   Chip area for module '\tfp_partition': 856852.086600

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Change
   * - Cells at synthesis, with ABC's buffers
     - 34,304
     - 34,372
     - +68
   * - Standard-cell area at synthesis, with ABC's buffers (um2)
     - 457,503
     - 463,727
     - +6,224 (+1.4%)
   * - Cells after buffer removal (``METRIC synth cells``)
     - 28,132
     - 28,213
     - +81 (+0.3%)
   * - Flip-flops
     - 3,210
     - 3,221
     - +11
   * - Standard-cell area after buffer removal (``METRIC synth area_um2``)
     - 393,324
     - 395,410
     - +2,086 (+0.5%)
   * - Utilization at the floorplan (``METRIC floorplan util_pct``)
     - 51.9%
     - 52.2%
     - +0.3 points
   * - Cells after repair (``METRIC repair cells``)
     - 31,176
     - 31,314
     - +138
   * - Utilization after repair (``METRIC repair util_pct``)
     - 55.3%
     - 55.5%
     - +0.2 points
   * - Setup slack after repair (``METRIC repair setup_slack_ns``)
     - -0.018 ns
     - -0.030 ns
     -

The 11 flip-flops are the two extra bits of each channel's record, two of
``tau`` and one of the overlap offset. No macro and no port of the partition
changed. A first version of the change also held the template enable of each
step through to the sums (three more flip-flops). The sums' restart at step w
made it redundant, as a surviving mutant showed: the lanes' accumulate enable
held at 1 changes no result.

Both were placed and repaired by ``make`` through the repair stage (four
threads), before in a clean copy of commit 92cfac9. In both the worst setup
path is the configuration port's read data (``cfg_addr`` to
``u_config_port.cfg_rdata``), which the change does not touch, and which the
later stages closed before (+0.046 ns in run partition-signoff-7). The paths
that
the change does touch, with placement estimates at the slow corner
(``report_checks -format end``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack before (ns)
     - Slack after (ns)
   * - Template SRAM ``A_ADDR``
     - 2.35
     - 2.20
   * - Template SRAM ``A_MEN``
     - 4.14
     - 2.22
   * - Template SRAM ``A_REN``
     - 2.82
     - 2.54
   * - ``u_fit_update.time_offset`` (tau)
     - 0.67
     - 1.07
   * - ``u_window_loader.overlap_shift``
     - 1.14
     - 1.14
   * - ``u_fit_control.stage_model``
     - 5.60
     - 4.35

Sign-off's function checks
--------------------------

``signoff run signoff/tfp_partition.toml --only design,bench,coverage,mutants``
on commit 2c7da5f, held to four cores::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  mutants      2 of 2 items passed, 352 s
    SIGNOFF PARTIAL tfp_partition (not signed off): 4 passed; ...

Coverage reaches 99.3% of lines (570 of 574) and 98.2% of branches (221 of
225). Every new branch is reached, the clamps of ``tau`` at 0 and 8191
among them. Mutants: 28 of 30 caught over all modules and 15 of 20 in control
logic, with the seven survivors of ``mutants/mutants.csv`` in the clock gate,
the lanes' sums, the configuration port and the queue.

Not run
-------

The rest of sign-off was not run on the new RTL, and no layout was built past
the repair stage, so the partition's sign-off (run partition-signoff-7) and
the top's layout are on the RTL before this change and must be built again.
The testbench has no ``+test=isolated`` entry in its list yet, and a
thirteenth run would exceed sign-off's limit of twelve runs, so the isolated
pulses must join one of the twelve or replace part of one. The fit runs keep
their floor of 300 LSB on random heights, which the two-sample range needed,
so that their clamp shares compare. Lowering it is left open.
