Wakarusa-TFP verification
=========================

The block is verified at ``tfp_top`` by one self-checking testbench
(``tfp_tb``), a bit-accurate reference model in Python, and a set of test
cases that the model generates. The bench and the model are written from
:doc:`specification` and :doc:`interface`, not from the RTL. The partition is
tested where it stands, inside the top.

Reference model
---------------

``model/tfp_model.py`` holds the arithmetic of the specification exactly:

* the capture (baseline, threshold, re-arm run, enables, ``dist``),
* the window start, the overlap offset ``D`` between the first samples of
  the two windows, and the overlap subtraction,
* the initial estimate, the three Gauss-Newton iterations and the final
  reciprocal, with every shift, saturation and clamp as specified,
* the correction, the event word and the stream order (trigger count, then
  partition, then channel, which is the global channel order).

The fit of one trigger depends on the fit of the previous trigger of its
channel whenever ``D < 32``. Which earlier triggers are fitted depends on drops
that the model cannot time, so we give every trigger a list of variants:
variant *v* is the result when the *v* triggers before it on that channel were
fitted and the one before those was dropped (or there was none). The bench
picks the variant from the events that it has actually seen.

Each window takes the pretrigger and overlap enable in force at its
handover, and an APPLY can change them while records wait. The generator
places each handover from the queue rule, 40 samples after the trigger or
when the engine's previous fit ends, with a fit taking 55 to 64 samples.
That brackets the specification's schedule, 111 core cycles for the load,
the estimate and three iterations and at most 128 a fit. It places each
commit 38 samples after the APPLY's wait, within 8 samples, which covers
the delay that the commit run measures. A case in which a handover could
meet a commit fails to generate, so the model knows the settings of every
window.

``model/tfp_script.py`` holds the register map and the script opcodes, and
``model/generate_cases.py`` writes every case. ``python3
model/generate_cases.py`` regenerates ``tests/cases`` exactly, with fixed
seeds, in about half a minute.

Pulse shape and tables
~~~~~~~~~~~~~~~~~~~~~~

We use a CR-RC2 pulse with a shaping time of 2.5 samples, peak 1.0 at 5
samples after its origin. Its slope stays below 0.35 per sample, well inside
the 16-bit derivative format. The template and derivative tables hold
``t_p[k] = s(k - p/16 - 0.75)`` and ``d_p[k] = -s'(k - p/16 - 0.75)``, so the
32 phases cover two samples in steps of 1/16.

The shape starts 0.75 sample after the template's origin. The specification
leaves the origin to software, and we place it so that an isolated pulse's
origin lies 0.9 to 3.7 samples before its trigger sample, around the point
two samples before it where the fit starts. The fit runs use a pretrigger of
5. The matrix of each
phase is the inverse of the normal matrix of ``t`` and ``d`` over the window,
scaled to 1.0 = 65536. With this scaling the iteration is a plain
Gauss-Newton step (a clean pulse at any sub-sample offset within the fit range
converges to its amplitude within 1 LSB). The unused bits of the matrix words
hold a fixed pattern, because the engine must ignore them.

ADC stimulus
~~~~~~~~~~~~

We keep pulse lists in the cases, not samples. The bench builds every ADC
word with the integer formula that the model uses:

* ``x = 16 * rel - start`` for a pulse of height ``h`` whose template origin
  lies at ``start`` (1/16 sample units), and the pulse adds
  ``(h * shape[x] + 8192) >> 14`` for ``0 <= x < 512``, where ``shape[x]`` is
  the template word ``t_p[k]`` with ``k = (x + 15) >> 4`` and ``p = 16k - x``
  (zero for ``k = 32``), which is the template at 1/16 sample steps,
* a pedestal per channel and noise from a 32-bit hash of channel, sample and
  seed, uniform in ``[-a, a]`` with ``a`` from 2 to 4 LSB,
* the sum clamped to 0 to 4095.

``rel`` is the sample count less the case's base count. The bench launches the
sample of count ``m + 1`` after the *m*-th rising edge of ``adc_clk`` since
``rst_core_n`` was released, between 1.2 and 7.5 ns after the edge. The offset
of one follows from the ring-margin arithmetic of the specification (a sample
overwritten when the count reaches ``first + 256 + 2``, and the newest window
word written 33 samples after the trigger). It is the first thing to check
if every timestamp is off by one.

Case files
~~~~~~~~~~

Each run has a folder ``tests/cases/RUN`` with four files, all read by
``$readmemh``. The first data line of each holds its number of entries.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``script.hex``
     - opcode (16 bits), flags (16), argument (32), data (64)
   * - ``pulses.hex``
     - channel (bits 63:60), height (47:32), template origin in 1/16 sample
       (31:0)
   * - ``triggers.hex``
     - channel (127:124), number of variants (119:112), first variant
       (95:64), relative count (63:32), energy (31:16) and fine time (11:0)
       of variant 0 under the run's first image
   * - ``variants.hex``
     - amplitude (63:48), ``ft`` (47:32), reciprocal (22:0)

``tests/cases/template.hex`` and ``matrix.hex`` hold the 512 and 64 words that
every run loads. The cases take about 0.7 MB.

Testbench
---------

``tb/tfp_tb.sv`` instantiates ``tfp_top`` once as ``dut`` and drives it only
through its ports. ``tb/tfp_bench_pkg.sv`` holds the register map and the
reference correction. The bench interprets the run's script (wait for a count,
APB accesses, APPLY, loads, resets, sync strobes, readout patterns, drains)
and checks the outputs as they come.

Clocks run at 8.333 ns (``clk_core``, from ``+period_ns``), 40 ns
(``clk_apb``) and 10 ns (``clk_ro``), with phases of ``clk_apb`` and
``clk_ro`` drawn from the run's seed. Every run starts with all three resets low
for 400 ns.

Checks in every run
~~~~~~~~~~~~~~~~~~~

Events
  Every event read on the readout port is looked up by channel and timestamp
  among the expected triggers, from the last one matched onwards. Energy and
  fine time must match the variant that the events seen so far select, under
  an allowed correction image. An event found further on means that the ones
  between were lost. In a strict case that is an error at once, otherwise each
  loss is accounted for at the drain. An event not found is an error, which
  covers wrong order, duplicates and spurious triggers.

Timestamps
  The timestamp is the 48-bit count less the origin in force at that count.
  The bench learns each origin by reading ``ORIGIN_LOW`` and ``ORIGIN_HIGH``
  after it pulses ``sync_in``, requires it to lie within 3 samples of the
  count at the strobe, and applies it to every trigger of that count or later.

Correction images
  Each APPLY adds an image of gain, offsets and walk. An image becomes
  definite when its APPLY ends without error. An event must use the image in
  force before it or a later one, never an earlier one than the last image seen,
  and every event triggered after a definite image uses that image or a later
  one. This catches a half-applied image across channels.

Drain and counters
  At a drain the bench waits for every expected event, or until no event has
  come for 64 samples and ``STATUS`` reads idle with the FIFO empty (see Run
  length). Then, relative to the start of the case, the number of missing
  events must equal the increase of
  ``DROPS + STALE + CORE_LOST + RO_LOST``, ``TRIGGERS`` must rise by the
  number of triggers less ``DROPS``, and ``STATUS`` must read idle, empty and
  applied.

Readout port
  ``ro_valid`` changes only on a ``clk_ro`` rising edge (except when
  ``rst_ro_n`` asserts), ``ro_data`` holds while ``ro_valid`` is high and
  ``ro_ready`` low, ``ro_valid`` never falls without a transfer except in a
  flush after ``rst_core_n``, it is low during ``rst_ro_n`` and the 3
  ``clk_ro`` cycles after it, and it falls within 4 ``clk_ro`` edges of
  ``rst_core_n`` asserting.

APB port
  Registers held in the APB domain answer in the first access cycle. Core
  accesses answer within 80 ``clk_apb`` cycles (200 for APPLY). Every read of a
  read-write register is compared with the bench's own copy of the register
  file, which follows the byte strobes and field masks and returns to the
  defaults on ``rst_apb_n``. ``ID``, ``ORIGIN_*``, ``TIME_*`` and the unused
  bits of ``STATUS`` are checked wherever they are read.

Sample clock
  ``adc_clk`` rises every second ``clk_core`` edge and never while
  ``rst_core_n`` is low.

Every run starts with a check of the reset values, programs the registers,
checks them again, loads the template and matrix through the loader
(``LOAD_WRITE`` to all four partitions) and reads a few words back from each
partition. To keep runs short, only the phases that the run's fits read are
loaded. Runs whose purpose is not the fit use a pretrigger of 15, so that
every fit starts and ends with ``tau`` at 8191 and reads phase 31 only.

The bench prints ``BENCH PASS`` as its last line only when no check failed
and at least one event was checked, and ``BENCH FAIL`` with the reason, the
time and the script step otherwise. ``+keep_going`` lists every failure of a
run instead of stopping at the first, and ``+verbose`` traces the script and
every event. A watchdog per run ends a hung run with ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - What it does and checks
     - Covers
   * - ``+test=workload``
     - All 16 channels at about 1.5 times the fit rate of each partition for
       12,000 samples, with overlapping pulses, saturated ADC words, a
       baseline above the pedestal and pulses just above a threshold of 6
       (fits that clamp the amplitude at 16).
       Every event bit-exact, drops accounted. Prints ``FIGURE fit_cycles``.
     - throughput goal, R3, M1, M3
   * - ``+test=order``
     - Groups of simultaneous and near-simultaneous triggers across
       channels and partitions, reversed staircases, one partition idle while
       others work, time offsets up to 4,000/1024 sample and walk up to
       30,000, two channels whose time offset saturates the fine time, and a
       channel with threshold 0xFFF and baseline 0. Trains of five pulses 21
       samples apart on channel 0, each fitted after subtracting the one
       before it, put a record that needs the subtraction into each of the
       eight queue entries of partition 0. Then six APPLYs that change only
       the pretrigger, from 5 to 7, 4, 7, 5, 6 and 5, each committing between
       the two handovers of a pile-up pair in every partition, on all four
       local channels over the six. The pairs lie 11 to 29 samples apart, so
       that the second window's ``D`` comes from two pretriggers (``E`` from
       6 to 28). Each second event differs from its fit without the
       subtraction and from its fit with ``D`` taken from the current
       pretrigger alone. No event may be missing.
     - R1, order rules of the interface (APPLY while fits run), ``prev_lost``
       not set without a drop
   * - ``+test=sync``
     - Four ``sync_in`` strobes (1, 40, 1 and 200 cycles), 33,000 samples
       apart because strobes must be at least 32,768 samples apart. Each
       strobe falls in 2,900 samples of dense traffic, with triggers on
       consecutive counts across the strobe and overlapping pulse pairs on
       two channels. Every timestamp against the origin read back.
     - R2, sync collision rule
   * - ``+test=cluster``
     - Eight clusters of 16 triggers: partition 1 at count T, partitions 0
       and 2 at T+1, partition 3 at T+2. A checkpoint requires no drop and no
       stale result. Then bursts that overflow the queue of partition 0 and
       trains of overlapping pulses in partition 2, where an event whose
       predecessor was dropped must carry no overlap subtraction.
     - R4, queue full and stale drops, ``prev_lost``
   * - ``+test=reset_core``
     - ``rst_core_n`` alone for 320 ns in mid-traffic with a core access
       during it (``apb_pslverr``) and an APB-domain access (kept values).
       A core access and ``ro_ready`` in the first cycle after release. A core
       reset with 127 events waiting in the FIFO, which must all be counted
       in ``RO_LOST``. A core reset while a core read waits for its answer.
       Thirteen ``LOAD_WRITE`` accesses to partition 1 with one channel
       enabled, which the loader refuses, each cut by a 320 ns
       ``rst_core_n`` from 118 ns before to 17 ns after the ``clk_apb``
       edge that raises ``apb_pready`` in the same access without a reset.
       The bench measures that edge first (the 7th after the setup edge).
       Each must end with ``apb_pslverr``, and the word read back after the
       APPLY that enables the channel again must be the one loaded.
       Each case is restarted and checked bit-exact.
     - R6, FIFO reset rules, loader rules
   * - ``+test=reset_ro``
     - ``rst_ro_n`` alone in mid-traffic and with the FIFO holding a whole
       case. Events lost must equal the rise of ``CORE_LOST``, none is
       duplicated, ``RO_LOST`` returns to 0, ``ro_valid`` stays low 3 cycles.
     - R6
   * - ``+test=reset_apb``
     - ``rst_apb_n`` alone in mid-traffic: defaults, events already triggered
       still arrive, and no event is triggered after the core has seen the
       reset. Then eight APPLY transfers with new correction values, each cut
       by ``rst_apb_n`` at a later point (37 to 527 ns), with events in
       flight under the image rule.
     - R7
   * - ``+test=resets +seed=8``
     - Random start state (Verilator random initial values), all resets
       together, each alone in mid-traffic, the start of a 320 ns reset swept
       over 14 ``clk_apb`` cycles of a core read (``rst_core_n``) and of an
       APPLY (``rst_apb_n``), and over 30 ns of a draining FIFO
       (``rst_core_n`` and ``rst_ro_n`` in turn, with exact loss counts). A
       normal case at the end. The pretrigger is 11, the only run whose
       pretrigger has bit 2 clear.
     - requirements on resets, R6, R7
   * - ``+test=loader``
     - Timed ``LOAD_READ`` under full load in every partition (at most 7
       ``clk_apb`` cycles more than when idle). Loader writes refused while
       channels are enabled or a partition is busy, with nothing written.
       Partition 1 disabled by APPLY, written once idle and read back against
       the other partitions, matrix address bits 8:6 ignored, partition 4
       read as partition 0, walking-one addresses in both memories. The
       disabled channels must not trigger.
     - R8, M2, loader rules
   * - ``+test=fifo``
     - ``ro_ready`` low for 5,800 samples under load: ``STATUS`` must show 256
       words, the merge stalls, the engines drop, and after the drain every
       event is in order and every loss counted. APB errors for twelve
       unmapped addresses and writes to every read-only register, byte
       strobes, and APPLY twice in a row. Overlap subtraction disabled, re-arm
       counts 0 and 255.
     - FIFO full, APB error rules
   * - ``+test=wrap``
     - A channel whose next trigger comes 65,546 samples after a fitted one
       (no overlap subtraction), the FIFO full for over 2^15 samples so that
       held results are dropped as stale, and traffic across the 16-bit wrap
       with tied counts in several partitions while partition 3 is idle.
     - M4, wide gaps, ``STALE``; in ``make soak`` only (see Run length)
   * - ``+test=commit``
     - Eight APPLY commits under traffic. Channels 0 to 7, 9 and 14 (in
       every partition) switch between baseline 600, threshold 40 and
       baseline 400, threshold 240, on an ADC level of 600. The bridge
       writes a channel's baseline before its threshold, so a shadow that
       takes effect before the commit pairs baseline 400 with threshold 40,
       which fires on the quiet signal. Gains,
       offsets and walk change for every channel, and channels 2 and 3 are
       disabled and enabled again. No event may be missing or spurious.
       Probe pulses on channels 0, 1, 4, 5, 7, 9 and 14 find the first
       sample on the new settings of every commit (see Commit edge).
     - M5, commit rule
   * - ``+test=isolated``
     - Replays the model's case of isolated pulses
       (``tests/cases/isolated``), every event bit-exact as in the other
       runs, and ends with one pulse in each partition on the rounding edge
       of G1 (see Rounding edge of G1). The run fails while the case folder
       or one of its four files is missing.
     -

Every run ends with a ``TIME_HIGH:TIME_LOW`` read against the bench's count and
a register check. The cases that the generator marks as free of drops are
checked against a schedule of 128 cycles per fit (121 in the clusters), so
that a slower engine shows as missing events rather than as a failure of the
case.

Commit edge
~~~~~~~~~~~

The interface promises one commit edge for every channel of the block, and
a first sample on the new settings at a fixed delay after the APPLY's setup
edge, rounded up to a sample edge. The commit run checks both from the ports.

The switched channels keep the sum of baseline and threshold at 640, so a
pulse on them triggers on the same sample whichever settings are in force,
while every sample from the commit on carries a baseline 200 LSB away. A
probe is a pulse that triggers near the commit, so that its window holds
that step. The model fits the probe's window for each place of
the step from the window's start to its end, and these fits are the probe's
variants. The bench matches the event against all of them, so each probe
gives the counts at which the commit may lie, and it requires:

* every probe of one APPLY, in all four partitions, to agree on one count,
* the probes of each APPLY to pin that count (a window that the commit
  misses fails the run),
* the first sample on the new settings, less the sample position of the
  APPLY's setup edge, to vary by less than one sample over the eight
  APPLYs.

The delay depends on where the setup edge falls among the samples. The
bench places it at eight phases a quarter of a sample apart over two
samples, which is the period of a partition's sample phase, by stretching
one low phase of ``clk_apb``, which is asynchronous. In the commit run the
delay is 33.50 to 34.25 samples. A partition whose sample phase followed
the level of bit 0 of the count widens it to 33.50 to 34.75, and a single
partition one sample late breaks the agreement (run mutants-1).

Rounding edge of G1
~~~~~~~~~~~~~~~~~~~

A fit lane's derivative sum that starts a few LSB off changes G1 only where
the sum lies just below a multiple of 2^14, about once in 8,192 iterations,
so random pulses rarely show it. The generator searches isolated pulses
after the case's last regular pulse, one in each partition, whose fit has
an iteration with its derivative sum 1 or 2 below such a multiple and whose
event changes when every derivative sum is 2 larger. Its own replay of the
fit's sums is checked against the model's fit on every pulse it keeps.

Throughput
~~~~~~~~~~

We measure throughput from outside the design. The workload keeps every
partition's trigger rate above its fit rate, so each engine runs back to
back. Between samples 2,500 and 11,500 of the case the
bench records the arrival time of every event. For each partition the figure
is the time between its first and last event in that window, in ``clk_core``
periods, divided by the number of events less one. The worst partition,
rounded up, is printed as ``FIGURE fit_cycles``. It also sets the activity for
the power analysis.

Running
-------

``tb/run_bench.sh`` (``make bench``) builds the bench with the RTL files of
``designs/tfp_top.json`` and the kit's cell and SRAM models into
``build/bench``, runs the sign-off list of runs from that file, prints each
verdict with its time and exits non-zero on a failure. Arguments replace the
list, for example ``tb/run_bench.sh "+test=sync"``. A missing case file fails
its run at once.

``tb/run_soak.sh`` (``make soak``) runs the wrap run, which is not in the
sign-off list. ``make signoff`` runs it after the sign-off runs and the own
checks, and fails when it fails.

Run length
~~~~~~~~~~

Gate simulation repeats every run of the sign-off list from four starts on
two netlists, and the mutant check repeats them for each mutant, so the list
is kept within the 40 s of processor time that sign-off aims at. Each run's
length is set by what its case must show, by loading the template phases that
its fits read, and by the bench's own waits.

* The stimulus span is the generator's and follows a rule of the
  specification where one applies: the sync run's strobes are 33,000 samples
  apart because they must be at least 32,768 apart, and the wrap run needs a
  gap of over 2^16 samples on one channel and a FIFO held full for over 2^15
  samples. The other runs place their traffic within 900 to 14,200 samples
  of each case start.
* Loading costs 13.1 us of simulated time a phase: 16 template and 2 matrix
  words of four APB writes each, 18 ``clk_apb`` cycles a word, most of them
  in ``LOAD_WRITE``'s wait for the core domain. The runs that fit at every
  phase load all 32 in 420 us, over 60% of the workload, order and commit
  runs.
* A drain reads ``STATUS`` once 64 samples (128 core cycles) have passed
  without an event, and again every 16 samples. ``STATUS`` shows every result
  still in a partition, so the wait needs to cover only the merge head, the
  correction stage, the FIFO pointer crossing and the two-entry readout
  stage, a few tens of core cycles with ``ro_ready`` high. A wait that is too
  short cannot pass a fault: an event that comes after the drain is an
  unexpected event, or a count that the counters do not explain.
* After a core reset the bench waits 4 ``clk_apb`` cycles beyond its 200 ns
  flush window before it reads the counters, past the 3 cycles after the
  release in which a core access may still end with ``apb_pslverr``.

We left the wrap run out of the sign-off list because its two long waits
cannot be shortened and it adds no line or branch to coverage. In the
current draw it was the catching run of one partition mutant, bit 1 of the
zero that starts lane 1's derivative sum, by chance, through a fine time 1
LSB off. The isolated run now catches that mutant by design (see Rounding
edge of G1). The sync run stays, since it alone pulses ``sync_in`` and
catches a timestamp mutant that no other run catches. Run bench-time-1
gives each run's time before and after these changes.

Checks outside the testbench
----------------------------

These are the project's own scripts. Each was run once on a bad input and
failed there.

.. list-table::
   :header-rows: 1

   * - Check
     - What it runs
     - Bad input that it fails on
   * - ``scripts/reset_x/run.sh`` (``make reset-x``)
     - Icarus on both synthesized netlists: no control output of the block is
       unknown during reset or in the 200 core cycles after it
     - ``-DSKIP_RESET``, which never asserts the resets
   * - ``scripts/check_floorplan`` (``make check-floorplan``)
     - utilization at the start of placement, halos, macro orientation and
       order, pin sides, scan chains and routing layers of the placed
       partition
     - ``tests/cases/floorplan_turned_sram.tcl``, which turns the matrix SRAM
       and moves one ADC pin (also a fault of the sign-off configuration)
   * - ``scripts/scan_shift/run.sh`` (``make scan-shift``)
     - Icarus on the placed netlists in shift mode: every chain shifts a
       flush, a single one and a 512-bit pattern through its traced length
     - ``tests/cases/scan_lockup_in_reset.sh``, which holds one lockup latch
       in reset (``make scan-shift-bad-input``)
   * - ``scripts/antenna_gds/run.sh`` (``make antenna-gds``)
     - the kit's antenna deck on each level's GDS, with the metal and gates
       inside the SRAMs and partitions, and a diode or driver counted only
       from the layer that joins it. A net over the kit's ratio of 200 fails
       above 220 and is listed up to it, since the kit's own deck, which
       counts a driver on every layer, passes such nets
     - ``tests/cases/antenna_cases.py``: an inverter on a 500 um Metal2 line,
       bare and with a diode that only Metal3 joins, and on a 280 um line
       (ratio 232). ``make antenna-gds-bad-input`` also passes the 500 um line
       with a diode on Metal2, a 20 um line and a 250 um line (ratio 207)
   * - ``formal/*.sby`` (``make formal``)
     - SBY proofs that five mutant survivors change nothing, and a proof of
       the loader's wait rule (see Mutants)
     - a faulty patch for each proof in ``tests/cases``
       (``make formal-bad-input``)

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and a mutant is caught when a run of the sign-off list fails or
hangs. The draw comes from the RTL's text, so the numbers below hold until
the RTL changes. The survivors of this RTL, and what answers each:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Outcome
   * - ``tfp_partition``
     - 6
     - the matrix low word's clock gate on the inverted clock, so m00 and m01
       are taken half a cycle early
     - proved equal in zero-delay semantics (``partition_6``); only the
       timing analysis sees the half-cycle path
   * - ``tfp_partition``
     - 29
     - bit 1 of the zero that starts lane 1's derivative sum
     - caught by the isolated run
   * - ``tfp_partition``
     - 90
     - the loader address taken from ``cfg_addr`` in every cycle
     - proved equal under the configuration bus rule (``partition_90``)
   * - ``tfp_partition``
     - 96
     - lane 1's derivative sum accumulating in every cycle
     - proved equal (``partition_96_sum`` and ``partition_96_pass``)
   * - ``tfp_partition``
     - 99
     - the shadow pretrigger taken on every shadow write
     - proved equal at each of the four partitions' ports as the top
       connects them (``partition_99_top``, one task per port). A partition
       alone shows it when a channel shadow is written between the control
       word and the commit, which the top's bridge never does.
   * - ``tfp_partition``
     - 102
     - ``count_bit_seen`` stuck at 1, so the sample phase follows the level of
       the count's bit 0
     - caught by the commit run (commit delay)
   * - ``tfp_partition``
     - 108
     - the loader's pending flag cleared after one cycle, made or not
     - survives the sign-off runs. Proof ``loader_wait`` holds the
       configuration port to the loader's wait rule and fails on this
       mutant. The partition's ports show it as one more core cycle on a
       loader access whose wait for the engine is odd, inside the
       interface's 22 cycles (see Loader wait).
   * - ``tfp_top``
     - 32
     - the bridge's applied pretrigger bit 2 stuck at 1
     - caught by the resets run (pretrigger 11)
   * - ``tfp_top``
     - 91
     - partition 3's read register select taken in every cycle but the read
       capture
     - proved equal at the top's bridge (``top_91``)

Proofs
~~~~~~

Each proof in ``formal/`` holds the RTL as written and the mutant side by
side on shared inputs and asserts that what the rest of the design reads is
equal. The mutant is a patch (``formal/*.patch``) that ``make`` applies to a
copy of its RTL file, with the module renamed. The proofs share these
conditions:

* They start in reset. Registers without a reset start at zero in both
  copies, so that the two start alike.
* A multiplier whose product the property does not read, and the bridge's
  bus write data, become free values. This widens what a proof covers.
* The kit's clock gate cell is modelled in ``formal/sg13g2_slgcp_1.sv`` as a
  latch open while ``CLK`` is low and an AND.
* ``partition_6`` takes the matrix SRAM's output as a register on the rising
  clock edge, which is the SRAM's timing. ``partition_90`` assumes the
  configuration bus rule of the interface (a request holds its direction,
  address and data until ``cfg_ready``).
* ``partition_96_sum`` shows, for any accumulate sequence, that lane 1's
  derivative sum with and without its enable agree from a first accumulate
  while every later cycle accumulates. ``partition_96_pass`` shows that the
  fit's control and update raise update step 0, the only cycle in which
  ``tfp_fit_update`` takes the sums, only after such a run.
* The bridge proofs connect one partition's port to the bridge and leave
  the other three partitions' answers free. ``partition_99_top`` has one
  task for each of the four ports, on the port's own ``cfg_valid`` and
  ``cfg_wdata`` lanes. The mutant changes all four partitions at once, and
  the first cycle in which any mutated port differed would be a cycle in
  which the bridge had still seen equal answers, which that port's task
  rules out.
* ``loader_wait`` is not a comparison. It holds the configuration port as
  written to the loader's wait rule (see Loader wait), under the
  configuration bus rule and with the engine's SRAM requests free.

``partition_96_sum`` runs on smtbmc with z3 (k-induction) and the others on
abc pdr with aigsmt z3. Each ``.sby`` has a ``bad_input`` task on a faulty
patch from ``tests/cases``, where it must fail (one for each port in
``partition_99_top``). ``loader_wait``'s bad input is the partition's
mutant 108 itself. A time-out (1,800 s, or 3,600 s for the bridge proofs),
an error or an undecided proof fails ``make formal``. The tasks of one
file run in parallel, four at a time (``FORMAL_JOBS``).

Loader wait
~~~~~~~~~~~

The specification serves a template or matrix access in the next cycle in
which the engine does not use that SRAM, and the interface ends an SRAM
access on the configuration bus within 22 cycles. We read the first as
exact, counted from the cycle after the request's first cycle. It needs
the engine's SRAM requests, which are not partition ports, so
``loader_wait`` checks it at the configuration port, for any pattern of
engine requests:

* while the engine reads an SRAM, that SRAM shows the engine's address and
  no write,
* an owed access (a read of lane 0 or a write of lane 3 of an SRAM word) is
  made, with its address and direction, in the first cycle from the one
  after the request's first cycle in which the engine leaves that SRAM
  free,
* no other loader access reaches either SRAM.

At the partition's ports the rule shows only against the engine's schedule.
A probe in a scratch copy of the bench, which reads inside the design and
so cannot be kept, gave these figures for the loader run (run mutants-2).
The engine of partition 0 reads the matrix in the 22nd and 23rd core cycles
after its ``sts_trigger`` pulse and the template from the 25th to the 37th,
and again 30 and 60 cycles later (pretrigger 15, so ``w = 3``). A
``LOAD_READ`` of lane 0 takes 4 cycles from ``cfg_valid`` to ``cfg_ready``
when the SRAM is free, and up to 17 behind the engine. The specification
does not tie the engine's reads to a port, so no figure at the ports is
exact, and the 22 cycles are a bound that the mutant meets.

Readings of the specification
-----------------------------

Where the documents leave a choice, we took the following reading. It is a
place to look first when a whole run fails.

* The events that a readout reset loses, including those in the output
  stage, are all counted in ``CORE_LOST``.

Weaknesses
----------

* The bench reads the design only at its ports, so shadow registers, the
  per-partition drop counter and ``sts_trigger`` are checked only through their
  effects and the sums in the register file.
* Variants are exact only while the bench knows why an event is missing. In
  the wrap and reset runs a lost event may have been fitted or not, and the
  bench then accepts any variant at least as long as the chain it has seen.
* ``APPLY`` while an earlier apply still runs cannot be produced from the
  ports, because an APPLY holds ``apb_pready`` low until it ends. The reset
  sweeps reach it only by chance, and accept either answer.
* Random pulses keep 64 samples away from a window of 180 samples after each
  APPLY. Only the commit run's probes lie in that window, and they check the
  commit's sample against the APPLY's setup edge and across channels, not as
  an absolute count, which the interface does not give.
* In zero-delay simulation ``clk_smp`` rises a delta after ``clk_core``,
  because it is the output of the divider register. A ``clk_smp`` register
  therefore takes the value that a ``clk_core`` register takes on the same
  edge, where the layout gives it the value from before that edge. The
  active settings into the capture are such a path: in simulation the first
  sample on the new settings is the one captured on the commit edge, in the
  layout the next one. The commit run's checks are relative and hold for
  both.
* A partition's read of lanes 1 to 3 that follows a loader access without a
  lane 0 read of its own cannot be produced from the ports, because the bridge
  reads lanes 0 to 3 of one word back to back for every ``LOAD_READ``. A fault
  in the choice between the template and matrix read registers that shows only
  in that order is therefore not tested. The top's mutant 91 is such a fault,
  and a proof shows that the bridge never makes that order (see Mutant
  survivors).
* Unloaded template phases hold whatever the memory model starts with. A fault
  that reads an unused phase shows only through the fits that read it.
* The upper 16 bits of the counter and of the origin stay 0 in every run, and
  ``scan_out`` is not checked, because the netlist drives it from the chains.
* A trigger dropped because it is too old and one dropped for a full queue
  look the same from the ports.
* A core access that the core domain has already answered when
  ``rst_core_n`` falls in its last two ``clk_apb`` cycles ends as answered,
  as the interface states. The reset sweeps of core reads accept either
  answer there, and an accepted ``LOAD_WRITE`` cut in that window is not
  checked. Only the refused ``LOAD_WRITE`` is held to its answer.
* No run changes the overlap enable between the two handovers of a pair.
  The model takes it at the handover, as it takes the pretrigger.
* The configuration bus holds a request until ``cfg_ready``, and the bridge
  keeps the word address through all four lanes of a loader access. A loader
  address register that followed ``cfg_addr`` in every cycle, instead of
  loading it at the start of the access, would give the same SRAM address, so
  no test at the ports can tell the two apart. The partition's mutant 90 is
  that register, and a proof under the configuration bus rule shows it equal.
* A loader access that gives up its wait for the engine and is started again
  in the next cycle from the request that the bridge still holds is served at
  most one core cycle late. The bench times loader accesses in ``clk_apb``
  cycles behind a synchronizer, so it cannot see that cycle, and sign-off
  does not let a bench read the partitions' ports inside the design. The
  partition's mutant 108 is such a port. It survives the sign-off runs, and
  ``loader_wait`` fails on it. For a test at the partition's ports, the
  specification would have to place the engine's SRAM reads against a port,
  for example step 0 of iteration ``i`` in the ``22 + 30i``-th core cycle
  after ``sts_trigger``, with the matrix read in steps 0 and 1. The test
  would also need a bench of the partition alone, which sign-off counts for
  mutants but not at a release.
* The bridge writes each partition's shadow control word after the channel
  shadows and just before the commit, both in ``APPLY`` and in the disable
  sequence after ``rst_apb_n``, and never reads it back. We took this order
  from the bridge itself, because the documents leave it free. A channel
  shadow write that also changed the control word would be undone before
  every commit, so it cannot be seen at the ports. The partition's mutant 99
  is such a write, and it survives the sign-off runs. A proof for each of
  the four partitions' ports shows that the top's bridge hides it.
* A partition whose sample phase followed the level of bit 0 of the count,
  rather than its change, would write half of its queue records one core
  cycle early. That matters only when a record meets a handover in a full
  queue, whose outcome looks like a stale drop from the ports. The commit run
  catches such a partition through its commits, which move by one sample for
  some phases of the APPLY (the partition's mutant 102).
* A register whose clock gate is fed the inverted clock still takes one edge
  in each enabled cycle, half a cycle early. Where its data are stable by
  then, as for the engine's matrix registers, which take the SRAM output in
  the cycle after the read, simulation shows no difference, and only the
  timing analysis can find the fault. For the matrix registers (the
  partition's mutant 6) a proof shows the two equal in zero-delay semantics.
* The wrap run is in ``make soak`` only, so CI, gate simulation, coverage
  and mutants do not see the 16-bit wrap of a channel's gap or the merge's
  stale drop. A fault there shows only in ``make signoff``.
* A small error in the low bits of a fit lane's sums rarely changes an
  event. The isolated run's pulses on the rounding edge of G1 catch an error
  of 2 in a derivative sum. The template sum has no such pulses.
* In the runs that use a pretrigger of 15 every fit clamps ``tau`` at 8191,
  and in the resets run, at 11, 30 of 32 fits do, so the fit arithmetic is
  exercised mainly by the workload, order and commit runs and by the
  isolated pulses.
* The fit's range of eight samples holds every isolated pulse, but not every
  piled-up one. The model's sweep fits 10,240 isolated pulses: five
  thresholds from 16 to 120 LSB, 64 heights from twice the threshold to the
  ADC's full scale, the 16 sub-sample phases of the stimulus and both ring
  pairings, so that the threshold is crossed 0.12 to 1.90 samples into the
  rise. No fit ends with ``tau`` clamped at a pretrigger of 4 to 7, against
  24% in the two-sample range before (run fit-range-1). The generator runs the
  sweep at the fit runs' pretrigger after writing the cases and fails on a
  clamped fit, and ``python3 model/generate_cases.py --sweep 3`` shows it
  failing (270 clamped). ``tests/cases/isolated`` holds 192 such pulses, 12
  on each channel, for a bench run that checks them bit-exact, and four more
  on the rounding edge of G1.
* The final ``tau`` is clamped in 20 of the workload's 1,617 fits (1.2%) and
  in none of the order and commit runs' fits, against 18%, 7% and 11% before
  (run fit-range-1). None of the 20 is isolated: in ten, a pulse three to
  fifteen times larger follows 6 to 10 samples after the triggering one, and
  the other ten are on channel 13, whose threshold of 6 LSB triggers on pulses
  of 8 to 12 LSB and on noise in a tail. The fit runs keep the floor of 300
  LSB on their random heights that the shorter range needed, so that these
  shares compare. This is a property of the specified fit, not of the bench,
  and the model follows it.
* No run of the twelve has an overlap offset E below 0, which needs two
  triggers of one channel 2 or 4 samples apart after a fit that ended at
  ``w = 2`` or 3. ``tests/cases/negative_offset`` holds 96 such pairs at
  ``E = -4`` and -2, for a bench run by name (``+test=negative_offset``).
  The model failed on this case before its loop bound was corrected (run
  fit-range-2).
* The fit's time is biased early on small pulses, because every shift in the
  iteration (``A * t``, ``G0`` and ``G1``, ``u`` and ``dtau``) rounds toward
  minus infinity. On clean pulses of the model's template at 256 positions,
  the mean error of the final tau against the true origin is -55.9, -23.2,
  -4.4 and -1.0 in 1/1024 sample at heights of 40, 100, 400 and 4,000 LSB
  (0.93, 0.39, 0.07 and 0.02 ns), with about +0.5 LSB on the amplitude (run
  fit-range-2). The error falls about as 1/A. The per-channel walk
  correction cannot take it out, since it only moves small pulses earlier.
  The requirements set no timing precision, so the fit keeps its rounding. In
  the model, rounding each of those shifts to nearest brings the bias to -8.0,
  +2.0 and -0.8 at 40, 100 and 400 LSB. That change would alter the lanes and
  the update unit, and is left for a later change of the RTL.
