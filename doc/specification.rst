Wakarusa-TFP specification
==========================

Wakarusa-TFP is the template-fit pulse processor of a 16-channel SiPM PET
digitizer. It takes 12-bit ADC samples from 16 channels at 60 MS/s, finds
pulses with a leading-edge trigger, fits each pulse to a stored template with
three Gauss-Newton iterations, corrects energy and time per channel, and
streams one 64-bit event per pulse to the readout serializer, in order of the
trigger's sample count. It is built in IHP SG13G2 at 120 MHz as one hardened
partition (``tfp_partition``), placed four times under the top level
(``tfp_top``).

Ports, registers, bus protocols and the outcome of every access collision are
given in :doc:`interface`. The physical plan is in :doc:`physical`, and the
review findings with their tests are in :doc:`design_review`.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - SRAMs
   * - ``tfp_partition``
     - ``u_partition_0`` to ``u_partition_3``
     - four channels: capture, ring writer, trigger queue, fit engine,
       result port, configuration port
     - 4 each
   * - ``tfp_top``
     - 1
     - clocks and resets, APB register file, configuration bridge and
       template loader, timestamp, merge, correction, event FIFO, readout
     - 2

Partition *k* serves channels 4k to 4k+3. Inside a partition the channels are
numbered 0 to 3 (the local channel). Every SRAM, clock gate, clock mux and
synchronizer sits behind a wrapper: ``tfp_sram_2p256x32``,
``tfp_sram_1p512x64``, ``tfp_sram_1p64x64``, ``tfp_clock_gate``,
``tfp_clock_mux``, ``tfp_sync`` and ``tfp_reset_sync``. The kit cell or macro
inside each wrapper is the instance ``u_macro`` (SRAMs) or ``u_cell`` (clock
gate, clock mux). The fit units of a partition are grouped in
``tfp_fit_engine``, which adds no logic.

Instance names that the flow and the constraints look up:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Level
   * - ``u_capture_0`` to ``u_capture_3``
     - ``tfp_capture``
     - partition
   * - ``u_ring_writer``
     - ``tfp_ring_writer``
     - partition
   * - ``u_ring_sram_0``, ``u_ring_sram_1``
     - ``tfp_sram_2p256x32``
     - partition
   * - ``u_trigger_queue``
     - ``tfp_trigger_queue``
     - partition
   * - ``u_fit_engine``
     - ``tfp_fit_engine`` (``u_window_loader``, ``u_fit_lane_0``,
       ``u_fit_lane_1``, ``u_fit_update``, ``u_reciprocal``,
       ``u_fit_control``)
     - partition
   * - ``u_template_sram``, ``u_matrix_sram``
     - ``tfp_sram_1p512x64``, ``tfp_sram_1p64x64``
     - partition
   * - ``u_result_port``, ``u_config_port``
     - ``tfp_result_port``, ``tfp_config_port``
     - partition
   * - ``u_clock_reset``
     - ``tfp_clock_reset`` (``u_smp_divider`` register, ``u_smp_mux``,
       ``u_apb_mux``, ``u_ro_mux``, ``u_core_reset_sync``,
       ``u_apb_reset_sync``, ``u_ro_reset_sync``)
     - top
   * - ``u_apb_regs``, ``u_config_bridge``, ``u_timestamp``, ``u_merge``,
       ``u_correction``, ``u_event_fifo``, ``u_readout``
     - the unit of that name
     - top
   * - ``u_event_fifo.u_fifo_sram_low``, ``u_event_fifo.u_fifo_sram_high``
     - ``tfp_sram_2p256x32``
     - top

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Setup uncertainty
     - Domain
   * - ``clk_core``
     - port ``clk_core``
     - 8.333 ns
     - 0.25 ns
     - fit engines, merge, correction, FIFO write
   * - ``clk_smp``
     - ``clk_core`` divided by two in ``tfp_clock_reset``
     - 16.666 ns
     - 0.5 ns
     - capture and ring write
   * - ``clk_adc``
     - ``clk_smp`` forwarded on port ``adc_clk``
     - 16.666 ns
     - 0.5 ns
     - the ADC array
   * - ``clk_apb``
     - port ``clk_apb``
     - 40 ns
     - 1.2 ns
     - register file
   * - ``clk_ro``
     - port ``clk_ro``
     - 10 ns
     - 0.3 ns
     - FIFO read and readout
   * - ``clk_scan``
     - port ``clk_core`` in shift mode
     - 40 ns
     - 1.2 ns
     - every domain

Hold uncertainty is 50 ps on every clock. ``clk_smp`` rises with every second
rising edge of ``clk_core``, so the two are one clock for timing and every path
between them is timed in both directions, with no synchronizer. ``clk_apb`` and
``clk_ro`` are asynchronous to ``clk_core``. Every crossing with them is a
two-flop synchronizer (``tfp_sync``) or data held stable and qualified by one,
and is bounded by ``set_max_delay`` of 8.333 ns.

The divider is the register ``u_smp_divider`` in ``tfp_clock_reset``. It
toggles on every ``clk_core`` edge while ``rst_core_n`` is released, so
``clk_smp`` rises on the ``clk_core`` edges after which the divider is 1. The
sample edge is the ``clk_core`` edge on which ``clk_smp`` rises. Logic on
``clk_core`` that must act on a sample edge uses ``smp_phase``, a
``clk_core`` register that is high in the core cycle that ends on a sample
edge. ``adc_clk`` is ``clk_smp`` after ``u_smp_mux``.

Modes
-----

The block has two modes.

* Functional (``func``): ``test_mode`` and ``scan_en`` are low.
* Scan shift (``shift``): ``test_mode`` and ``scan_en`` are high. The divider
  is bypassed, and ``u_smp_mux``, ``u_apb_mux`` and ``u_ro_mux`` pass
  ``clk_core``, so the test clock (``clk_scan``, 25 MHz) reaches every
  register. The reset synchronizers pass the raw reset pins, which the tester
  holds high during shift.

In scan capture (``test_mode`` high, ``scan_en`` low) the muxes still pass
``clk_core`` to every domain. Every flop is a scan flop, and every clock gate
is ``tfp_clock_gate`` (on ``sg13g2_slgcp_1``), whose test enable is
``scan_en``. The scan ports are in the RTL with their outputs tied low, and
the chains are stitched after placement: two per partition and eight at the
block, chain 2k and 2k+1 starting with top registers and continuing through
partition k's chains 0 and 1. A lockup latch (``sg13g2_dllrq_1``) stands at
every change of clock domain in a chain and at every partition's
``scan_out``. No chain ends on a synchronizer's first stage.

Data formats
------------

All values are two's complement where signed. ``>>>`` is an arithmetic shift
right (rounding toward minus infinity), and ``sat_N`` clamps to the range of an
N-bit signed value. ``clamp(x, lo, hi)`` clamps to ``[lo, hi]``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Scale
   * - ADC word
     - 12-bit unsigned
     - 1 LSB
   * - Sample in the ring (y)
     - 16-bit signed
     - 1 LSB, ADC word less baseline
   * - Template (t)
     - 16-bit signed
     - 1.0 = 16384
   * - Derivative (d), of the template by the time offset in samples
     - 16-bit signed
     - 1.0 per sample = 16384
   * - Inverted normal matrix entries (m00, m01, m11)
     - 24-bit signed
     - 1.0 = 65536
   * - Amplitude (A)
     - 16-bit unsigned, 16 to 65535
     - 1 LSB = 0.25 ADC LSB
   * - Time offset (tau)
     - 13-bit unsigned, 0 to 8191
     - 1/1024 sample, the delay of the template's origin from the window's
       first sample
   * - Phase (p)
     - 5-bit unsigned
     - ``tau[10:6]``
   * - Word delay (w)
     - 2-bit unsigned
     - ``tau[12:11]``, in template words of two samples
   * - Reciprocal (R)
     - 23-bit unsigned
     - ``floor(2^26 / A)``
   * - Fitted time (ft)
     - 16-bit signed
     - 1/1024 sample, relative to the trigger sample
   * - Energy gain (per channel)
     - 16-bit unsigned
     - 1.0 = 4096
   * - Energy offset
     - 16-bit signed
     - 1 ADC LSB
   * - Time offset (per channel)
     - 16-bit signed
     - 1/1024 sample
   * - Walk coefficient (per channel)
     - 16-bit unsigned
     - correction in 1/1024 sample = ``(walk * R) >> 16``

Template memory
  The 512x64 template SRAM holds 32 phases of 16 words. Phase p holds the
  pulse shape delayed by p/16 sample, ``t_p[k] = s(k - p/16)``, and its
  derivative by the delay, for k = 0 to 31. The phases span one word of two
  samples. The fit reaches longer delays in whole words: with a word delay w,
  word ``j - w`` of the phase meets window word j (see Iteration). The
  shape, its origin and the scaling of the matrix are chosen by software. The
  shape should be zero before the origin, because a delayed template is taken
  as zero in front of its first word. Word ``{p, j}``
  (address ``p*16 + j``) holds ``t_p[2j]`` in bits 15:0, ``d_p[2j]`` in bits
  31:16, ``t_p[2j+1]`` in bits 47:32 and ``d_p[2j+1]`` in bits 63:48. So one
  read feeds both lanes.

Matrix memory
  The 64x64 matrix SRAM holds two words for each phase p. Word ``2p`` holds
  m00 in bits 23:0 and m01 in bits 55:32. Word ``2p+1`` holds m11 in bits
  23:0. Other bits are stored but not used.

Capture and the sample ring
---------------------------

Every partition has a free-running 16-bit sample count ``n``. It is released
from reset on the same ``clk_smp`` edge as the top's 48-bit counter and is
never cleared otherwise, so its value equals the low 16 bits of the top's
counter at every sample edge. The count of a sample is the value of ``n`` in
the cycle in which that sample is in the compare stage.

Each ``tfp_capture`` is a three-register pipeline on ``clk_smp``:

1. Input register: the ADC word, taken on the edge after its launch (edge 1).
2. Compare stage (edge 2): ``y = ADC - baseline`` as a 16-bit signed value.
   The channel is above threshold when ``y >= threshold`` (threshold is
   12-bit unsigned, compared as signed).
3. The ring writer holds the first sample of a pair (edge 3), and the ring
   SRAM writes the pair on the next edge (edge 4).

A channel triggers on a sample when it is enabled, the sample is above
threshold, and the previous ``rearm`` samples (``rearm`` from 1 to 255; 0 acts
as 1) were all below it. A disabled channel never triggers, and enabling it
starts with the below-threshold run at zero. The trigger record holds the
local channel, the sample's count ``n_trig`` and ``dist``, the number of samples
since this channel's previous trigger, saturating at 63 (63 also after reset).
``dist`` is what the overlap test uses, so a gap of any multiple of 65,536
samples is never taken for an overlap.

The ring holds 256 samples per channel. Ring SRAM 0 holds channels 0 and 1,
ring SRAM 1 channels 2 and 3. Each SRAM word holds two consecutive samples of
one channel, the earlier in bits 15:0. Even channels pair samples (2m, 2m+1),
odd channels pair (2m+1, 2m+2), so the two channels of one SRAM write on
alternate sample edges, one word per edge. The word address of sample ``n`` on
local channel c is ``{c[0], w[6:0]}`` with ``w = (n - c[0]) >> 1``. A sample
is in the ring exactly 4 sample edges after its launch by the ADC (edges 3 and
4 hold for the first sample of a pair, the second is written at its own edge
3).

Trigger queue
-------------

The queue holds up to eight trigger records in order of ``n_trig``, with ties
in channel order. It is written on ``clk_smp`` (up to four records per sample
edge) and read on ``clk_core``. A record is offered to the fit engine once its
window is in the ring, that is when ``n - n_trig >= 40`` in the core cycle of
the offer. Every record waits the same time, so the order is kept.

A trigger is dropped, counted by one ``sts_drop`` pulse, when:

* the queue is full when it arrives, or
* its window is too old when the engine takes it: ``n - n_trig > 232`` in the
  cycle of the handover. The engine receives such a record marked stale, and
  only clears the channel's overlap record.

After a drop for a full queue, the next record of that channel is marked
``prev_lost``, so that its window is not corrected for a pulse that was never
fitted. Each trigger that enters the engine and is not stale gives one
``sts_trigger`` pulse. Pulses are one ``clk_core`` cycle long, at most one per
cycle for each signal; drops that coincide are emitted in successive cycles.

The drop limit keeps every ring read clear of the ring's write. A window's
first sample ``f`` is ``n_trig - 16`` at the earliest (pretrigger 15 and
``a0 = 1``), and the handover comes at most 232 samples after ``n_trig``, so at
most 232 + 16 = 248 samples after ``f``. The loader reads the window's 16
words from the oldest on, one in each of the 2nd to 17th core cycles after the
handover. The oldest word is therefore read by ``f + 249`` and the last by
``f + 257``. Sample ``f`` is overwritten when the count reaches ``f + 258``,
and each later word of the window 2 samples after the one before it, so
each word is read at least 9 samples before it is overwritten. The newest word
of a window is read at least 40 - 33 = 7 samples after its write. Ring reads
and writes therefore never meet on one address in one cycle.

Fit engine
----------

The engine serves one trigger at a time. Its schedule with two lanes:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Window load and overlap subtraction: 16 ring reads of 2 samples, plus
       read and multiply latency
     - 19
   * - Initial estimate of amplitude and time
     - 2
   * - One iteration: 16 steps, one a cycle, with a template read in steps
       w to 15, 4 cycles from a step to its product, then 11 cycles from the
       last product to step 0 of the next iteration
     - 30
   * - Three iterations
     - at most 96
   * - Final update and result, overlapped with the next window load
     - 4
   * - Total, against one fit per 128 cycles
     - at most 121

The template read, the update and the next template address form a loop,
which must close within 14 cycles from an iteration's last product to the next
template read. Step 0 of the next iteration follows the last product by 11
cycles, and its first template read comes w steps later, so the loop takes
``11 + w`` cycles: 11, 12, 13 and 14 for w = 0 to 3, as measured in
simulation (run fit-range-2). At w = 3 the limit is met with no cycle to
spare. The three iterations take 90 cycles against the 96 above, and the
bench measures 115 cycles a fit.

With one lane (``LANES = 1``) each iteration needs 32 template reads, and a
fit takes about 180 cycles. ``LANES`` is 2.

Window
  The window has 32 samples, ``y[0]`` to ``y[31]``. Its first sample is
  ``f = n_trig - pretrigger``, rounded down to the channel's pair boundary
  (even for channels 0 and 2, odd for 1 and 3), so the window is 16 whole ring
  words. ``pretrigger`` is 0 to 15.

Overlap subtraction
  Each channel has an overlap record: the amplitude and ``tau[12:6]`` of its
  last fitted pulse, and a valid bit. The record is written at the clock edge
  that ends a fit, in the cycle after the third update of tau, or later while
  the previous result still waits for the result port. The engine raises
  ``trigger_ready`` at that same edge, so the next handover comes at least one
  cycle after the write. The load reads the record of its channel in the
  handover cycle, so a trigger of the same channel that waits in the queue
  always sees the record of the fit before it. The record is cleared by a
  stale record, by ``prev_lost``, and by reset. The record also keeps
  ``b_prev = pretrigger + a0`` of the previous window, the samples by which
  that window started before its trigger, with the pretrigger in force at its
  handover. When overlap subtraction is enabled and the record is valid, the
  window offset from the previous window is ``D = dist + b_prev - b``, where
  ``b = pretrigger + a0`` is that of the current window and ``a0`` is bit 0 of
  ``n_trig - pretrigger - c[0]``. ``D`` is the distance between the first
  samples of the two windows, whatever pretrigger each had. For ``dist``
  below 63 it is even, since both windows start on the channel's pair
  boundary, and lies from ``dist - 16`` to ``dist + 16``, so from -14 to 78.
  The previous pulse's template was delayed by ``2 * w_prev``
  samples in its own window, so it meets the current window at the offset
  ``E = D - 2 * w_prev``, from -20 to 78. For ``dist = 63`` (63 samples or
  more) ``E`` is at least 41, so nothing is subtracted. If ``E < 32``, then
  for every k from ``max(0, -E)`` to ``min(31, 31 - E)``::

      y[k] = sat_16(y[k] - ((A_prev * t_pprev[E + k]) >>> 16))

  with ``pprev = tau_prev[10:6]`` and ``w_prev = tau_prev[12:11]``, and the
  template read at the previous pulse's phase during the load. For example, a
  previous pulse that ended at ``tau_prev = 6,500`` (``w_prev = 3``,
  ``pprev = 5``) and a trigger 8 samples later (``D = 8``) give ``E = 2``, so
  ``y[0]`` to ``y[29]`` lose ``t_5[2]`` to ``t_5[31]`` scaled by ``A_prev``.
  A previous fit that ended at ``tau_prev = 8191`` (``w_prev = 3``) and a
  trigger 2 samples later (``D = 2``) give ``E = -4``, so ``y[4]`` to
  ``y[31]`` lose ``t_31[0]`` to ``t_31[27]``.

Initial estimate
  ``A = clamp(4 * max(y[k]), 16, 65535)`` over the window after overlap
  subtraction, and ``tau = clamp(1024 * (n_trig - f - 2), 0, 8191)``, so the
  fit starts with the template's origin two samples before the trigger sample.
  ``n_trig - f`` is ``pretrigger + a0``, from 0 to 16.

  The pretrigger decides where a pulse lies in the window, and so whether its
  fit stays inside the range of tau. The trigger sample is ``pretrigger + a0``
  samples into the window. The pulse's template origin lies ``d0 + c``
  samples before the threshold crossing, and the crossing lies up to one
  sample before the trigger sample. Here ``d0`` is the shape's delay (its start
  after the template's origin) and ``c`` is how far into the rise the
  threshold is crossed. The origin must lie inside the range of tau, 0 to
  8191/1024 samples:

  * ``pretrigger - 1 - d0 - c_max >= 0``, where ``c_max`` is the rise from the
    shape's start to half its peak, for pulses of at least twice the
    threshold, and
  * ``pretrigger + 1 - d0 < 8``, since ``c`` can be close to 0 for a large
    pulse at a low threshold.

  Noise needs some margin on both sides. The model's template has
  ``d0 = 0.75`` and ``c_max = 1.90``, so the pretrigger for fits is 4 to 7.
  In the model the final origin then lies from ``pretrigger - 3.75`` to
  ``pretrigger + 0.19`` samples into the window, and no fit of a clean pulse
  ends with tau clamped over thresholds of 4 to 400 LSB and heights from
  twice the threshold to 4095 (run fit-range-2). The configuration register accepts 0 to 15 and
  the engine does not limit it, so software must keep the pretrigger within
  the range that its template allows. A pretrigger above that range holds tau
  at 8191, which the bench uses in runs that do not test the fit.

Iteration (three times)
  With ``p = tau[10:6]`` and ``w = tau[12:11]``, the template of phase p is
  delayed by ``2w`` more samples, and samples before it add nothing. For k
  from ``2w`` to 31::

      r[k]  = y[k] - ((A * t_p[k - 2w]) >>> 16)     (18-bit signed)
      g0    = sum of r[k] * t_p[k - 2w]             (40-bit signed)
      g1    = sum of r[k] * d_p[k - 2w]
      G0    = sat_24(g0 >>> 14)
      G1    = sat_24(g1 >>> 14)
      dA    = sat_24((m00 * G0 + m01 * G1) >>> 14)
      u     = sat_24((m01 * G0 + m11 * G1) >>> 16)
      R     = floor(2^26 / A)                       (A of this iteration)
      dtau  = sat_16((u * R) >>> 14)
      A     = clamp(A + dA, 16, 65535)
      tau   = clamp(64 * tau[12:6] + dtau, 0, 8191)

  The step ``dtau`` is the pulse's offset from the delay of phase p and word
  delay w, not from tau, so it is added to tau with its low six bits cleared.
  The reciprocal R is computed while the products run, from the amplitude at
  the start of the iteration, so it is off the loop. The matrix words of phase
  p are read at the start of the iteration. The matrix is the phase's own, so
  the tail of the template that a word delay pushes out of the window is left
  out of the sums but not out of the matrix.

  For example, with ``pretrigger = 5``, ``a0 = 1`` and a pulse whose
  template origin lies 3.4 samples into the window, tau starts at 4,096
  (``w = 2``, ``p = 0``): the lanes meet ``y[4]`` and ``y[5]`` with word
  ``{0, 0}`` and skip ``y[0]`` to ``y[3]``. If the first step takes tau to
  3,400 (``w = 1``, ``p = 21``), the next iteration reads words ``{21, 0}`` to
  ``{21, 14}`` against ``y[2]`` to ``y[31]``.

Result
  After the third update, R is computed once more from the final amplitude.
  The result holds the local channel, ``n_trig``, the final A, the final R, and
  ``ft = (f - n_trig) * 1024 + tau`` (16-bit signed, from -16,384 to 8191).

The bench's sustained workload measures the engine's cycles per fit and prints
``FIGURE fit_cycles``. The locked goal is at most 128.

Partition structure
-------------------

The fit units are grouped in ``tfp_fit_engine``. Its connections with the
rest of the partition, all on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction at the engine
     - Description
   * - ``trigger_valid``, ``trigger_ready``
     - in, out
     - record handover from the queue, on a cycle with both high
   * - ``trigger_channel[1:0]``, ``trigger_count[15:0]``, ``trigger_dist[5:0]``
     - in
     - local channel, ``n_trig`` and ``dist``
   * - ``trigger_stale``, ``trigger_prev_lost``
     - in
     - the record is dropped as too old, or follows a dropped one
   * - ``ring_read_enable``, ``ring_read_select``, ``ring_read_address[7:0]``
     - out
     - B-port read of ring SRAM 0 or 1
   * - ``ring_read_data_0[31:0]``, ``ring_read_data_1[31:0]``
     - in
     - B-port outputs of both ring SRAMs, registered in the engine
   * - ``template_read_enable``, ``template_address[8:0]``
     - out
     - template read request, always served in the same cycle
   * - ``template_read_data[63:0]``
     - in
     - template SRAM output, registered in the engine
   * - ``matrix_read_enable``, ``matrix_address[5:0]``
     - out
     - matrix read request, always served in the same cycle
   * - ``matrix_read_data[63:0]``
     - in
     - matrix SRAM output, registered in the engine
   * - ``result_valid``, ``result_ready``
     - out, in
     - finished result to the result port
   * - ``result_channel[1:0]``, ``result_count[15:0]``,
       ``result_amplitude[15:0]``, ``result_time[15:0]``,
       ``result_reciprocal[22:0]``
     - out
     - the result's fields
   * - ``engine_busy``, ``engine_count[15:0]``
     - out
     - a fit is in progress from handover until its result is accepted, and
       the ``n_trig`` of the oldest such fit
   * - ``pretrigger[3:0]``, ``overlap_enable``
     - in
     - active settings from the configuration port

SRAM read data arrive in the cycle after the request, straight from the macro
pins, and are registered at once. The configuration port owns the template
and matrix wrappers and gives the engine's requests priority over its own.
The ring writer holds the sample count ``n`` and passes it to the captures,
the queue and the result port.

Result port and horizon
-----------------------

``tfp_result_port`` holds up to four finished results, so that the engine does
not stall while the merge waits for another partition. It sends each result to
the top as five 16-bit beats (:doc:`interface`). The engine stalls only when
all four places are full.

The horizon (``res_horizon``) is the oldest sample count that this partition
can still send: the oldest of the results held, the fit in progress, the
records in the queue, and ``n`` (a sample not yet triggered). Counts are
compared as ages against ``n``, modulo 2^16. The horizon is registered and
only moves forward, so a value seen one or two cycles late is safe.

Ring margin and the depth of four: with clustered triggers, a partition holds
one result at the merge and up to four behind it. Four triggers on one sample
take 4 x 128 = 512 core cycles, or 256 sample cycles, to fit, against a ring
margin of 232 samples, so the fourth of a cluster is dropped when the engine
starts late. The bench measures the drop rate of clustered triggers across
partitions.

Configuration port
------------------

The configuration port decodes the configuration bus into the partition's
shadow registers and serves template and matrix SRAM accesses. The shadow
registers take effect together on a commit write, at the next sample edge.
A template or matrix access is served in the next cycle in which the engine
does not use that SRAM, so it waits at most 20 core cycles. The engine reads
the template SRAM in bursts of 16 cycles at most, and the matrix SRAM for 2
cycles an iteration.

A write that arrives while a fit runs would give that fit a mix of old and new
words. So template and matrix writes are made with the partition's channels
disabled and the partition idle. The partition's status word shows ``idle``
(no trigger arriving from the captures or queued, no fit, no result held in
the partition), and the top's loader refuses a template or matrix write to a
partition that is not idle with all channels disabled. Reads are always
served.

Top
---

Timestamp and time origin
  ``tfp_timestamp`` holds a free-running 48-bit sample counter, incremented on
  every sample edge. Its low 16 bits equal every partition's ``n``.
  ``sync_in`` never clears a counter. The new origin is the counter value
  after the first sample edge that follows the ``clk_core`` edge at which
  ``sync_in`` is first sampled high. The previous origin is kept. An event uses the new origin when its trigger
  count is equal to or later than that value, and the previous one when it
  is earlier.
  An event's timestamp is its trigger count, extended to 48 bits against the
  counter, less the origin in force at that count.
  Only one previous origin is kept, so strobes must be at least 32,768
  samples (546 us) apart, the age beyond which the merge drops a result.

Merge
  ``tfp_merge`` collects results from the four partitions and emits them in
  order of trigger count. Each partition has a head register in the merge. Its
  effective horizon is the head's count while a head is held, and otherwise
  the partition's ``res_horizon``. Ages are taken against the counter's low 16
  bits. A head leaves when no other partition's effective horizon is older,
  and no lower-index partition's effective horizon is equal. A head older than
  2^15 samples is dropped and counted.

Correction
  ``energy = clamp(((A * gain) >> 14) + offset, 0, 65535)`` and
  ``time = ft + time_offset - ((walk * R) >> 16)``. The event's fine time is
  ``sat_12(time >>> 4)``, in 1/64 sample.

Event word
  Bits 63:60 hold the channel (0 to 15), 59:44 the energy, 43:32 the fine
  time, and 31:0 the low 32 bits of the timestamp. The counter and the origin
  are readable over APB (``TIME_LOW`` to ``ORIGIN_HIGH``), so that software
  can extend the field from their difference. Events leave in order of trigger count, so the field wraps at
  most once between two events that are less than 2^32 samples apart and
  have no ``sync_in`` strobe between them. A strobe restarts the field from
  about 0, and that drop is not a wrap.

Event FIFO
  256 words of 64 bits in two 256x32 two-port SRAMs, written on ``clk_core``
  and read on ``clk_ro``, with Gray-coded 9-bit pointers through two-flop
  synchronizers. The write side writes only to an address that the read side
  has released, as seen through the synchronized read pointer, and the read
  side reads only an address that the synchronized write pointer shows
  written. A full FIFO stalls the merge. The FIFO never reads and writes one
  address in the same cycle: a word is read only after its write pointer
  update has crossed two ``clk_ro`` flops, and is written again only after the
  read pointer that releases it has crossed two ``clk_core`` flops.

Readout
  ``tfp_readout`` is a two-entry output stage for ``ro_valid`` and
  ``ro_ready``, so that ``ro_ready`` drives only flop enables.

Size
----

The plan put the partition at 14,500 cells and the top's own logic at
10,000. The first syntheses gave far more, so the planned sizes are corrected
here to the measured ones (run partition-lanes in ``runs/``):

.. list-table::
   :header-rows: 1

   * - Level
     - Planned at first
     - Measured (``LANES = 2``)
     - With ``LANES = 1``
   * - ``tfp_partition``
     - 14,500
     - 28,132
     - 21,846 with ABC's buffers (34,304 at ``LANES = 2``)
   * - ``tfp_top`` without partitions
     - 10,000
     - 24,624
     -

Most of the partition is the fit engine: two lanes of three multipliers and
40-bit sums, the shared update multiplier, the reciprocal and the window
buffer. Most of the top is the register image, held three times (the APB
register file, the core domain's capture and its active copy, so that an APB
reset can discard a capture whole), and the correction multipliers.

RTL freeze
----------

The RTL is frozen at commit 5b3e6ef. The first layout pass found no fault
that needs an RTL change: its open items are in the floorplan, the routing and
the top's clock tree. A later RTL change needs a reason from a report, a review
finding or a failing test, and each such change is recorded in ``runs/`` with
that reason and the tests that it was run against. The fit units have changed
once since the freeze, for the fit's time range (run fit-range-1).

Resets
------

``rst_core_n`` resets the ``clk_core`` and ``clk_smp`` logic, ``rst_apb_n``
the APB domain and ``rst_ro_n`` the readout domain. Each asserts
asynchronously in its own domain and is released through ``tfp_reset_sync``
in that domain. The partitions get ``rst_core_n`` and ``rst_smp_n`` from the
top, already synchronized. In test mode ``tfp_reset_sync`` passes the raw
reset pin.

A reset of one domain reaches live logic in another domain only through a
synchronizer, so the other domain changes state on its own clock edge. While
the logic behind a port is in reset, that port accepts no transfer.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Seen by the other domains
   * - ``rst_core_n``
     - all fitting, queues, results, merge, counters, timestamp and origin,
       core image, FIFO write side. The template and matrix SRAMs keep their
       contents.
     - The FIFO read side sees it through a synchronizer, drops ``ro_valid``
       on a ``clk_ro`` edge, and clears its pointer and output stage. APB
       accesses that need the core domain end with ``apb_pslverr``. The APB
       register file keeps its values. The events dropped by the read side
       are counted there (``RO_LOST``).
   * - ``rst_apb_n``
     - register file to defaults, bridge APB side
     - The core domain sees it through a synchronizer, abandons a bridge
       transfer in flight whole (a ``LOAD_WRITE`` is written whole or not at
       all), and clears the channel enables in its image and in every
       partition's shadow registers itself.
   * - ``rst_ro_n``
     - FIFO read side, readout stage, and the read side's loss count.
       ``RO_LOST`` reads 0 within about 4 ``clk_ro`` and 6 ``clk_apb``
       cycles after ``rst_ro_n`` rises, since the copy passes a toggle
       handshake. While ``rst_ro_n`` is low it may still read the count from
       before the reset.
     - The FIFO write side sees it through a synchronizer, stops writing,
       counts the events it drops (``CORE_LOST``), and clears its pointer.
       The merge stalls meanwhile, so no event is duplicated or lost
       uncounted.

After either FIFO side has been cleared, it stays cleared until the other
side's reset indicator has gone low again through its synchronizer, so both
pointers restart together and no synchronizer samples a moving Gray pointer.

Minimum reset lengths
  Each reset must be held low for at least 320 ns. This covers 8 cycles of the
  slowest clock (``clk_apb``, 40 ns), so the two-flop synchronizers of every
  other domain (at most 3 cycles of its clock) see it, the FIFO flush of the
  other side completes, and the core side's abandon of a bridge transfer and
  its enable clearing (at most 40 ``clk_core`` cycles, 333 ns, which run after
  the reset is seen and are not needed to have finished when it ends) start.
  Release is complete 3 cycles of the domain's own clock after the pin rises.
