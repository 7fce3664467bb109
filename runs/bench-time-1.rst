bench-time-1
============

The README gave the bench's twelve runs 35 to 39 s, close to the 40 s of
processor time that sign-off aims at for the whole list, which gate
simulation and the mutant check repeat many times. We measured where the time
goes and shortened what the bench itself controls. The cases and the RTL are
unchanged.

Cause
-----

A profile of the cluster run (callgrind, sign-off's build) showed that the
design's own evaluation sets the pace: with only clocks and resets around it,
the idle design takes 63% of the instructions of the full run. Three things
on the bench side added to it:

* ``ro_ready`` was driven 0.5 ns after each rising ``clk_ro`` edge, a time
  step of its own in every readout cycle. It now changes on the falling edge,
  which the clock makes anyway. This alone took 10.5% of the instructions out
  of the cluster run (2.004 to 1.794 G).
* A drain waited for 900 samples without an event before it read
  ``STATUS``. It now reads it after 64, since ``STATUS`` already shows every
  result still held in a partition (the derivation is in the verification
  notes, Run length). The reset_apb run has ten such drains and lost 21% of
  its simulated time (612 to 481 us), the resets run 13% (667 to 577 us).
* After a core reset the bench waited 1,000 ns before reading the counters.
  It now waits 4 ``clk_apb`` cycles after its flush window.

The rest of each run is set by its case. Loading the template phases that the
fits read costs 13.1 us a phase, 420 us in the workload, order and commit
runs (over 60% of each). The sync and wrap runs are long because their rules
need long gaps (strobes at least 32,768 samples apart, a channel's gap over
2^16 samples, a FIFO full for over 2^15). We moved the wrap run from the
sign-off list to ``make soak``, since it adds no line or branch to coverage
(merged coverage data of the other eleven runs reach every point that it
reaches). At the top it was the catching run of no mutant. At the partition
it was the only run to catch mutant 29 (bit 1 of the zero that starts lane
1's derivative sum), which now survives. The sync run stays, because it alone
catches mutant 4 at the top (``u_timestamp.sync_in_previous`` stuck at 1)
and alone reaches three points of the origin logic.

Separately, ``tb/run_bench.sh`` built the bench with Verilator's default
``-Os``. It now builds at ``-O2``. It keeps the kit's Verilog models of the
clock gate and the clock mux, whose UDP latch makes ``make bench`` about 1.5
times slower than sign-off's build of the same bench, which takes the cells'
functions from Liberty (cluster run 0.69 against 0.47 s in an otherwise equal
build).

Results
-------

Times are from ``tb/run_bench.sh``'s build, one run at a time, the shortest
of three rounds in which the old and new bench alternated. The machine was
not quiet: the load average was 6.7 to 11.9 on its 15 cores. Instructions are
from callgrind on sign-off's build of each bench, which do not depend on the
load. Every run passed in every round.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
     - Before (G instructions)
     - After (G instructions)
     - Simulated before and after (us)
   * - workload
     - 2.46
     - 1.53
     - 5.63
     - 4.94
     - 693, 679
   * - order
     - 2.23
     - 1.43
     - 5.26
     - 4.70
     - 652, 652
   * - sync
     - 6.15
     - 3.81
     - 14.70
     - 13.14
     - 1,835, 1,835
   * - cluster
     - 0.88
     - 0.55
     - 2.00
     - 1.79
     - 247, 246
   * - reset_core
     - 1.01
     - 0.67
     - 2.46
     - 2.18
     - 304, 300
   * - reset_ro
     - 1.07
     - 0.65
     - 2.53
     - 2.16
     - 312, 297
   * - reset_apb
     - 2.06
     - 1.11
     - 4.98
     - 3.53
     - 612, 481
   * - resets
     - 2.32
     - 1.22
     - 5.37
     - 4.16
     - 667, 577
   * - loader
     - 1.68
     - 1.38
     - 4.05
     - 3.62
     - 500, 500
   * - fifo
     - 2.09
     - 1.19
     - 4.68
     - 4.09
     - 579, 565
   * - wrap (``make soak`` after)
     - 4.73
     - 2.90
     - 11.16
     - 9.98
     - 1,393, 1,392
   * - commit
     - 2.11
     - 1.33
     - 5.02
     - 4.49
     - 620, 621
   * - Sign-off list
     - 28.8 (12 runs)
     - 14.9 (11 runs)
     - 67.8
     - 48.8
     - 8,414, 6,754

Sign-off's bench check (``signoff run ... --only bench -j 4``, the runs side
by side) passed at both levels before and after, with ``bench_fit_cycles``
115:

.. list-table::
   :header-rows: 1

   * - Level
     - ``rtl_simulation_s`` before
     - after
     - Command before (s)
     - after (s)
   * - ``tfp_top``
     - 23.0
     - 15.2
     - 38.2
     - 34.1
   * - ``tfp_partition``
     - 21.2
     - 13.6
     - 38.3
     - 30.3

Sign-off's function checks on the new list (``--only
design,bench,coverage,mutants -j 4``) passed at both levels. The partition's
mutant score fell by mutant 29, within the bar of 26:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, all
     - Mutants, control
     - Survivors
     - ``rtl_simulation_s``
   * - ``tfp_top``, old list with the new bench
     - 99.27%, 97.42%
     - 30 of 30
     - 19 of 20
     - 91
     - 17.1
   * - ``tfp_top``, new list
     - 99.27%, 97.42%
     - 30 of 30
     - 19 of 20
     - 91
     - 12.8
   * - ``tfp_partition``, old bench and list
     - 99.29%, 98.18%
     - 29 of 30
     - 16 of 20
     - 6, 90, 98, 101, 107
     - not run
   * - ``tfp_partition``, new list
     - 99.29%, 98.18%
     - 28 of 30
     - 16 of 20
     - 6, 29, 90, 98, 101, 107
     - 12.6

The mutant check took 524 s at the top and 275 s at the partition on four
cores, against 539 s in the top's row above it and 289 s with the old
partition bench.

``rtl_simulation_s`` is processor time and rises with the machine's load: the
same old bench read 16.5 s at the top earlier in the day, at a load average
of 2.7. The commands' times include the bench's build, about 25 s.

What was not checked
--------------------

* Sign-off's gate simulation (``--only gatesim``) ran on the partition's
  synthesized netlist only (``make synth-partition``, 34 s), with the list
  less the isolated run: every run passed from three random starts and from
  all ones, 44 runs in 271 s of processor time (sync 17.5 to 20.5 s each),
  154 s on four cores. The final netlists, and the top's gate simulation,
  which needs the partition's Liberty views, need layouts that our build
  folder does not hold.
* We never saw the 35 to 39 s that the README gave for the old bench. On this
  machine the old list took 28.8 s in ``make bench`` and 16.5 to 23.0 s of
  processor time in sign-off.
* No time was taken on a quiet machine. The instruction counts stand in for
  that comparison.
* ``tb/run_bench.sh "+test=isolated"``, with no such case folder, failed
  with ``BENCH FAIL case file tests/cases/isolated/script.hex is missing``
  and exit status 1, which is what ``make soak`` returns on a failing run.
  Without this guard, the missing folder and a random start had run for
  55 s of processor time and ended with ``script ended without END``. With
  only ``pulses.hex`` missing, from a random start, the run now fails on
  that file at time 0. A copy of the cluster case whose script header
  claimed 8,192 operations failed with ``hold more entries than the bench's
  tables``. These copies were made by hand in ``tests/cases/isolated`` for
  the test and removed after it.
