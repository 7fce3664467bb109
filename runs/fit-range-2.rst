fit-range-2
===========

A review of the fit's 13-bit time range (run fit-range-1) reported six cases,
rows T1 to T6 of the design review. We checked each against the RTL of
commit b3117ca, the model and the bench. Five were faults of the
specification's text, and one was a fault of the model. The RTL did not
change.

Loop latency and the overlap record
-----------------------------------

We bound a probe into ``tfp_fit_control`` and ``tfp_window_loader`` in a
scratch build of the unchanged bench (not kept). It counted, inside each fit,
the cycles from an iteration's last product (stage 4 of step 15) to the next
``template_read_enable``, by the word delay w of the new iteration, and the
cycles from each record write to the next handover of the same channel. Over
the workload, order, commit and isolated runs, all four partitions:

.. list-table::
   :header-rows: 1

   * - w
     - Iterations
     - Last product to next template read
   * - 0
     - 28
     - 11 cycles
   * - 1
     - 1,903
     - 12 cycles
   * - 2
     - 1,241
     - 13 cycles
   * - 3
     - 18
     - 14 cycles

The loop is ``11 + w`` cycles, so it meets the limit of 14 at every w, with
none to spare at w = 3. The 11 cycles of run fit-range-1 are those to step 0
of the next iteration. The review's 14 + w placed step 0 at the end of the
limit instead.

No handover came in the cycle of a record write. Of the same-channel
handovers, 134 came one cycle after the write, 57 after two and 20 after
three, and every one read the record just written (the amplitude at the
handover matched the written one in all 16 partition runs).

Pretrigger range
----------------

A scratch sweep (not kept) fitted clean pulses of the model's shape through
``model.fit``: thresholds of 4, 6, 8, 12, 16, 20, 30, 50, 80, 120, 200 and
400 LSB, 48 heights each from twice the threshold to 4,095, 64 sub-sample
positions and both pairings, 73,728 fits per pretrigger::

    pretrigger 3: 73728 fits, 2118 clamped, final tau 0 to 3263
    pretrigger 4: 73728 fits, 0 clamped, final tau 256 to 4287
    pretrigger 7: 73728 fits, 0 clamped, final tau 3328 to 7359
    pretrigger 8: 73728 fits, 722 clamped, final tau 4352 to 8191

Pretriggers 5 and 6 clamp none either. The generator's noisy sweep agrees::

    isolated sweep, pretrigger 4: tau clamped in 0 of 10240 fits (0.00%), ...
    isolated sweep, pretrigger 7: tau clamped in 0 of 10240 fits (0.00%), ...
    isolated sweep, pretrigger 8: tau clamped in 29 of 10240 fits (0.28%), ...

The shape's delay of 0.75 sample after the template's origin is what keeps
pretrigger 7 inside the range. The shape of the review had none, so its
origin could reach 8 samples. The specification now gives the rule in that
delay and the rise, and the range of 4 to 7 for the model's template.

Overlap offset below zero
-------------------------

The RTL subtracts the previous template from window word j only where word
``j + E/2`` lies in 0 to 15, so k runs to ``min(31, 31 - E)``. The model's
loop ran to ``31 - E`` and stopped with ``IndexError: list index out of
range`` on the first such case. No case had one before. The new case
``negative_offset`` (pretrigger 15, so every fit ends at 8191 and
``w = 3``) holds on each channel six pulses of 200 LSB at a threshold of 198,
each followed by a pulse of 150 LSB that crosses again 2 or 4 samples later:
96 pairs at ``E = -4`` and -2. The record changes all 96 second fits. On an
RTL copy that skips the subtraction for ``E < 0`` (not kept) this case
fails, and the workload, order, commit and isolated runs still pass::

    BENCH FAIL channel 0 count 5012: energy 162 fine time -504, expected energy 5 fine time -569 (fit A 282 ft -8193 R 237974, chain 1)

Time bias
---------

We fitted 256 clean pulses at origins from 2 to 6 samples in 1/64 steps, at
each height, through ``model.fit`` from its normal start, against the true
origin and against a floating-point least-squares fit of the same integer
samples (scratch scripts, not kept):

.. list-table::
   :header-rows: 1

   * - Height (LSB)
     - Mean error (1/1024 sample)
     - Against least squares
     - Rounded to nearest (model copy)
   * - 40
     - -55.9
     - -55.4
     - -8.0
   * - 100
     - -23.2
     - -23.5
     - +2.0
   * - 400
     - -4.4
     - -4.9
     - -0.8
   * - 4,000
     - -1.0
     - -1.0
     - 0.0

Rounding the shifts of ``G0`` and ``G1`` alone removes over half of the bias,
and rounding ``u`` about a third. The per-channel walk correction subtracts
``(walk * R) >> 16`` with an unsigned walk, so it only moves small pulses
earlier and cannot take this bias out. The requirements set no timing
precision, so we made no RTL change. The figures are in the verification
notes (Weaknesses).

Bench
-----

``tb/run_bench.sh`` with the isolated and negative_offset runs added on the
command line, on the RTL of b3117ca and the corrected model::

    workload    PASS    2.9 s FIGURE fit_cycles 115
    order       PASS    2.5 s
    sync        PASS    6.8 s
    cluster     PASS    0.7 s
    reset_core  PASS    0.8 s
    reset_ro    PASS    0.9 s
    reset_apb   PASS    3.5 s
    resets      PASS    2.4 s
    loader      PASS    1.2 s
    fifo        PASS    1.0 s
    wrap        PASS    4.7 s
    commit      PASS    2.1 s
    isolated    PASS    1.9 s
    negative_offset PASS    0.7 s
    14 passed, 0 failed

``python3 model/generate_cases.py`` writes the twelve runs' cases and the
isolated case unchanged.

Not run
-------

Sign-off, synthesis and the flow were not run, since neither the RTL nor the
constraints changed. The ring clearance of row T5 is a derivation and has no
test of its own. Like the isolated case, ``negative_offset`` is not one of the
bench's twelve runs.
