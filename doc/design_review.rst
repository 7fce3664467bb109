Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second set of cases came from a later
reading of the plan. Each finding below that held was fixed in the plan or
the specification, and each is covered by a bench run (``test=NAME`` in
:doc:`verification`), a flow run (``runs/``) or a sign-off check. No
requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two channels of one partition trigger on one sample and fit to
       slightly different times, so a merge that orders on fitted time
       emits out of order or deadlocks, and channel time offsets reorder
       events again.
     - serious
     - The merge orders on the trigger's sample count, monotone within each
       partition. The horizon covers every result that a partition holds,
       fits, queues or has not yet triggered. Fitted, corrected time is an
       event field.
     - ``test=order``
   * - R2
     - ``sync_in`` clears the counters in mid-traffic, so a held result
       waits behind an idle partition whose horizon restarted near 0, and
       the overlap test sees a false spacing.
     - serious
     - No counter is cleared by ``sync_in``. The strobe latches the time
       origin, and each event is stamped against the origin in force at its
       trigger count.
     - ``test=sync``
   * - R3
     - Sizing by the planned cell count alone could choose one lane, which
       needs about 180 cycles a fit against the goal of 128.
     - serious
     - ``LANES`` stays at 2. The first synthesis counts cells at both
       values.
     - first synthesis record in ``runs/``, ``test=workload``
       (``FIGURE fit_cycles``)
   * - R4
     - Clustered triggers across two partitions stall the later partition's
       engine behind the earlier one's horizon, until its last window is
       overwritten.
     - serious
     - The result port holds four finished results and the horizon covers
       them.
     - ``test=cluster``
   * - R5
     - In shift, the reset synchronizers' flops carry pattern data and
       reset their domain, so no chain survives.
     - serious
     - ``tfp_reset_sync`` passes the raw reset pin in test mode. The reset
       crossings have their own entries for the shift mode.
     - scan shift simulation, sign-off crossings in both modes
   * - R6
     - ``rst_core_n`` alone clears the FIFO's write pointer while
       ``clk_ro`` samples it, so the read side offers stale words, and
       ``rst_ro_n`` alone loses events uncounted.
     - serious
     - Both FIFO sides are cleared on either reset, each on its own clock,
       and restart together. Dropped events are counted where they are
       dropped.
     - ``test=reset_core``, ``test=reset_ro``, ``test=resets``
   * - R7
     - ``rst_apb_n`` alone restores the register defaults while the core
       image keeps all channels running, and a pulse during the bridge
       handshake lets the core take a mixed image.
     - serious
     - The core domain sees the APB reset through a synchronizer and clears
       the channel enables itself. A transfer in flight is abandoned whole.
     - ``test=reset_apb``
   * - R8
     - With the queue never empty, a template access that waits for an idle
       engine never completes, and ``apb_pready`` stays low.
     - serious
     - The configuration port serves a loader access in the next cycle in
       which the engine does not use that SRAM, within 20 core cycles.
     - ``test=loader``
   * - R9
     - Core-side pins on the north edge put about 190 core nets and 96 ADC
       nets through the 30 um gap between P2 and P3.
     - serious
     - Core-side pins are on the north part of the east edge, so P1 and P2
       face the spine and P3 the top region. The spine is 192 um, widened
       from the plan's 140 um when its north part overflowed (run
       top-route-1). The 96 ADC nets of P2 and P3 still share the 26.46 um
       channel between them, and global routing left three of them over P2
       (run top-final-1): still open.
     - top floorplan and global route records top-route-1 and top-final-1
   * - R10
     - P0's core-side pins faced the notch, and its nets and clocks ran
       unplanned along it.
     - serious
     - P0 is the far partition. Its nets run north between P0 and P1 and
       east along the notch, and the other clock branches are balanced to
       its own.
     - top global route, flat skew and insertion-delay script
   * - M1
     - The fit schedule left out the read-to-product latency.
     - minor
     - The schedule is at most 121 cycles.
     - ``test=workload``
   * - M2
     - An 11-bit configuration address fills with the template alone.
     - minor
     - ``cfg_addr`` has 12 bits.
     - ``test=loader``
   * - M3
     - The reciprocal sent with a result belonged to the amplitude before
       the third update.
     - minor
     - The reciprocal is computed again after the third update.
     - every event compared with the model
   * - M4
     - A plain smallest-count compare stalls a head near 65,535 behind an
       idle partition near 0.
     - minor
     - Counts are compared as ages modulo 2^16, and heads older than 2^15
       samples are dropped and counted.
     - ``test=wrap``
   * - M5
     - Shadow registers written one word at a time can pair a new baseline
       with an old threshold.
     - minor
     - Shadows take effect together on a commit, at one sample edge.
     - ``test=commit``
   * - M6
     - The SRAM hold budget used the address figure for data inputs.
     - minor
     - The budget is about one delay cell per SRAM input.
     - hold-buffer share script per level
   * - M7
     - The east arm's TopMetal2 straps were counted as fed from the west,
       where the notch faces the analog macro.
     - minor
     - Sources are only at the outer edges of the L.
     - sign-off IR drop with those sources
   * - M8
     - A 90 um spine cannot hold about 180 south-edge pins on one layer.
     - minor
     - The spine is 192 um, with south-edge pins on Metal2 and Metal4.
     - pin placement report and top global route

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset of one FIFO side asserts asynchronously in the other domain,
       so ``ro_valid`` can fall at a ``clk_ro`` edge, and the merge can see
       the FIFO's ready change in some flops and not others.
     - serious
     - Each side is reset asynchronously only by its own domain's reset.
       The other reset is seen through a synchronizer, blocks the
       handshake and clears the side on its own clock. Both sides restart
       together.
     - ``test=reset_core``, ``test=reset_ro``, sign-off crossings
   * - S2
     - A 48-bit timestamp, a channel, an energy and a fine time do not fit
       in the 64-bit event.
     - serious
     - The event holds the channel (4 bits), energy (16), fine time (12)
       and the low 32 bits of the timestamp. The upper bits are readable
       as ``TIME_HIGH``.
     - every event compared with the model
   * - S3
     - A channel that triggers again n x 65,536 + 10 samples later is
       corrected for an overlap with a pulse that is long gone.
     - serious
     - The trigger record carries the distance to the channel's previous
       trigger, saturating at 63, and the overlap test uses it.
     - ``test=wrap``
   * - S4
     - The partition's hold is closed with aligned clock pins, while the
       top's separate branches of ``clk_core`` and ``clk_smp`` add skew
       that the hardened partition cannot absorb.
     - serious
     - The partition's constraints carry the allowed skew between its two
       clock pins as source latency, and the top's trees are held to it.
     - partition timing at sign-off, flat timing script
   * - S5
     - Disabling a partition's channels does not stop fits of triggers
       already queued, so a template load can still meet a running fit.
     - serious
     - The partition's status word shows idle. The loader refuses a
       template or matrix write unless the partition is idle with its
       channels disabled.
     - ``test=loader``

Review of the fit's time range
------------------------------

The change to a 13-bit ``tau`` with a word delay (run fit-range-1) was
reviewed against the requirements and the changed specification. Each case
was checked against the RTL, the model and a simulation (run fit-range-2).
Five were faults of the specification's text and one a fault of the model.
The RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At a pretrigger of 7 the trigger sample can be 8 samples into the
       window. A steep full-scale pulse at a threshold of 20, with a
       template whose shape starts at its origin, then has its origin past
       8191 and its fit ends clamped. The specification gave no rule.
     - serious
     - Text. The specification gives the rule in the shape's delay and
       rise, and the range of 4 to 7 for the model's template, whose delay of
       0.75 sample keeps the origin at most 0.19 sample past the trigger
       sample. The register accepts 0 to 15, so software must keep to it.
     - model sweep of 73,728 clean fits for each pretrigger (none clamped
       at 4 to 7, 722 at 8), generator's isolated sweep (``--sweep 8``
       fails with 29 clamped)
   * - T2
     - The first w steps of an iteration read no template, so the next
       template read may come 14 + w cycles after the last product, over
       the limit of 14.
     - serious
     - Text. Step 0 of the next iteration comes 11 cycles after the last
       product, so the read comes after 11 + w cycles, 14 at most. The
       schedule states it.
     - simulation of the workload, order, commit and isolated runs: 11, 12,
       13 and 14 cycles at w = 0 to 3
   * - T3
     - The overlap record is written at the end of a fit while the next
       window load already runs, so a queued trigger of the same channel (at
       n = 100 and 108) could read the old record.
     - moderate
     - Text. The record is written at the edge that raises
       ``trigger_ready``, so the handover that reads it comes at least one
       cycle later. The specification states both cycles.
     - simulation: 134 handovers in the cycle after their channel's record
       write, every event bit-exact
   * - T4
     - With E = -4 the overlap loop ran k up to 35, past the window.
     - moderate
     - Text: k runs to ``min(31, 31 - E)``, as the RTL does. The model's
       loop had the same bound and failed with an index error on such a
       case: corrected.
     - ``test=negative_offset`` (96 pairs at E = -4 and -2)
   * - T5
     - The ring clearance was given as 232 + 17 = 249 samples after
       ``n_trig``, which mixes the trigger and the window's first sample.
     - minor
     - Text. The handover is at most 248 samples after the first sample,
       the oldest word is read by 249 and overwritten at 258.
     - derivation in the specification, ``test=order`` for stale drops
   * - T6
     - Every shift of the iteration rounds toward minus infinity, so small
       pulses fit early.
     - moderate
     - None. The requirements set no timing precision. The bias is
       recorded in the verification notes (-55.9/1024 sample at 40 LSB,
       -4.4/1024 at 400 LSB), with the rounding that would remove most of
       it.
     - model measurement on clean pulses
