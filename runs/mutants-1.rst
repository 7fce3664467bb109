mutants-1
=========

We answered the mutant survivors of the RTL after the fit's time range and
the bench's speed-up had landed. The RTL did not change. Each survivor got a
bench check written from the specification, a proof that it changes nothing,
or a written reason why neither is possible.

Starting point
--------------

``signoff run signoff/LEVEL.toml --only mutants -j 4`` on commit 20b204c:

.. code-block:: text

   tfp_partition  pass all: 93.333 % (at least 85), 28 of 30 caught
                  pass control: 75 % (at least 70), 15 of 20 caught
   tfp_top        pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
                  pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The partition's survivors were 6, 29, 90, 96, 99, 102 and 108, and the top's
were 32 and 91. Mutant 96 (lane 1's derivative sum accumulating in every
cycle) is new in this draw. Mutant 29 had survived since the wrap run moved
to ``make soak``. The runs took 247 s and 491 s.

Bench checks
------------

Commit edge (partition mutant 102, ``count_bit_seen`` stuck at 1). The
interface promised one commit edge only within each partition. The bridge
sends the commit write to all four partitions in one ``clk_core`` cycle, so
we made the rule one edge for the block, and added that the first sample on
the new settings lies a fixed time after the APPLY's setup edge, rounded up
to a sample edge. The commit run's switched channels now keep baseline plus
threshold at 640 (threshold 240 instead of 250), and probe pulses on seven of
them give the first sample on the new settings of each commit (verification
notes, Commit edge).

The first try placed the APPLYs by their wait count alone. Over the run the
phase of ``clk_apb`` drifted, the eight setup edges fell into three clusters,
and none landed where the mutant commits late. The mutant passed:

.. code-block:: text

   commit delay after the setup edge: 33.63 to 34.35 samples over 8 APPLYs
   BENCH PASS

The bench now stretches one low phase of ``clk_apb`` before each APPLY to
put its setup edge at a given phase, a quarter of a sample apart over two
samples:

.. code-block:: text

   correct RTL     commit delay after the setup edge: 33.50 to 34.25 samples over 8 APPLYs
   mutant 102      BENCH FAIL commit delay after the setup edge spans 1.25 samples over 8 APPLYs
   one partition   BENCH FAIL channel 9 puts the commit of APPLY 5 at counts 31471 to 31471, the channels before it at 31470 to 31470

The last line is from a scratch copy of the RTL, not kept, in which only
``u_partition_2`` had the mutated trigger queue. The correct RTL gave 33.50
to 34.25 samples for seeds 1 to 7, and the mutant failed for seeds 1 to 5.

The mutant commits one core cycle early in half of the cases where it
differs, in the middle of a sample period. Those commits give the same first
sample as the correct RTL, because in zero-delay simulation ``clk_smp``
rises a delta after ``clk_core`` and its registers take the new settings on
the commit edge itself. Only the late commits show (verification notes,
Weaknesses).

Rounding edge of G1 (partition mutant 29). The generator now ends the
isolated case with one pulse in each partition whose fit has a derivative
sum just below a multiple of 2^14 and whose event changes when the sums are
2 larger:

.. code-block:: text

   mutant 29   BENCH FAIL channel 1 count 30608: energy 106 fine time -355, expected energy 105 fine time -355 (fit A 570 ft -2034 R 117734, chain 12)

Pretrigger bit 2 (top mutant 32, the bridge's applied pretrigger bit 2 stuck
at 1). Every pretrigger of the fit range, 4 to 7, and the 15 of the other
runs have bit 2 set. The resets run now uses 11, and its fits read four
template phases instead of one:

.. code-block:: text

   mutant 32   BENCH FAIL channel 11 count 5781: energy 496 fine time -586, expected energy 1057 fine time -293 (fit A 3595 ft -4097 R 18667, chain 0)

``tests/cases/negative_offset``, which is not in the sign-off list, caught
none of the seven partition survivors.

Proofs
------

``make formal`` (verification notes, Proofs). A first proof of mutant 96
held the fit's control, its update and both lanes together on abc pdr with
``multiclock on``. It stopped in frame 9 with SAT time-outs on the
multipliers and did not finish in 30 minutes. We split it into a proof on the
lanes alone and one on the control and update, with every multiplier a free
value:

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutant
     - Engine
     - Result
     - Time (s)
     - On its bad input
   * - ``partition_6``
     - partition 6
     - abc pdr
     - PASS
     - 72
     - FAIL, 7 s
   * - ``partition_90``
     - partition 90
     - abc pdr
     - PASS
     - 171
     - FAIL, 5 s
   * - ``partition_96_sum``
     - partition 96
     - smtbmc z3
     - PASS (k-induction)
     - 2
     - FAIL, 0 s
   * - ``partition_96_pass``
     - partition 96
     - abc pdr
     - PASS
     - 9
     - FAIL, 2 s
   * - ``top_91``
     - top 91
     - abc pdr
     - PASS
     - 430
     - FAIL, 22 s
   * - ``partition_99_top``
     - partition 99, at the top
     - abc pdr
     - PASS
     - 407
     - FAIL, 21 s

``make formal`` took 18 min 17 s on one core, and ``make
formal-bad-input`` 63 s. Without the configuration bus rule,
``partition_90`` fails on the template SRAM's address.

Results
-------

``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 3`` on
commit 4f5bfca:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all
     - Mutants, control
     - Survivors
     - ``rtl_simulation_s``
   * - ``tfp_partition``, before
     - 16 of 16
     - 99.29%, 98.18%
     - 28 of 30
     - 15 of 20
     - 6, 29, 90, 96, 99, 102, 108
     - 12.6
   * - ``tfp_partition``, after
     - 16 of 16
     - 99.303%, 98.222%
     - 29 of 30
     - 16 of 20
     - 6, 90, 96, 99, 108
     - 14.482
   * - ``tfp_top``, before
     - 17 of 17
     - 99.27%, 97.42%
     - 29 of 30
     - 19 of 20
     - 32, 91
     - 12.8
   * - ``tfp_top``, after
     - 17 of 17
     - 99.271%, 97.441%
     - 30 of 30
     - 19 of 20
     - 91
     - 11.154

The "before" bench, coverage and simulation figures are from run
bench-time-1. The runs took 354 s (partition) and 631 s (top) for the mutant
check. The top's mutant 32 is caught by the resets run and its mutant 91 is
proved equal. Of the partition's survivors, 6, 90 and 96 are proved equal,
and 99 and 108 remain:

* 99 shows at the partition's ports whenever a channel shadow is written
  between the control word and the commit. The top's bridge never does that,
  and the partition has no bench of its own.
* 108 makes a loader access one or more core cycles late when the engine
  holds the SRAM. The top's ports show that only as less than one
  ``clk_apb`` cycle in a ``LOAD_READ``'s wait.

``make bench`` runs the list in 14.2 s (14.9 s in run bench-time-1), with
the commit run at 1.3 s, the isolated run at 1.1 s and the resets run at
1.3 s, on a machine at a load average of 7 to 9.

What was not checked
--------------------

* Sign-off's gate simulation (``--only gatesim -j 4``) ran on the
  partition's synthesized netlist only (``make synth-partition``): every run
  of the list passed from three random starts and from all ones, 165 s. The
  final netlists, and the top's gate simulation, need layouts that our build
  folder does not hold, and the check ends there with ``error final/build:
  files.odb: there is no file build/tfp_partition/eco.odb``.
* The wrap run (``make soak``, 2.8 s) and the negative-offset run by name
  (0.3 s) pass with the new bench.
* ``partition_99_top`` covers partition 0's port only. The bridge sends the
  same shadow writes and commit to all four partitions.
* That ``tfp_fit_update`` takes the derivative sums only under
  ``update_step[0]`` is read from its RTL, not proved. The two proofs of
  mutant 96 meet there.
* The proofs are in zero-delay semantics. Mutant 6 moves a capture half a
  cycle, which only the timing analysis can judge.
* No other seed of sign-off's draw was run.
