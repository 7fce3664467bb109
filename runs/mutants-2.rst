mutants-2
=========

We took up the partition's two mutants left by run mutants-1, 99 and 108.
The RTL and the bench did not change. Mutant 99 is now proved equal at all
four partitions' ports. Mutant 108 still survives the sign-off runs. A new
proof of the loader's wait rule fails on it, but no test at the ports can
be written from the specification as it stands.

Starting point
--------------

``signoff run signoff/tfp_partition.toml --only mutants -j 4`` on commit
75fa6e1 (216 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 216 s
   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   note: survivor 99 (control): rtl/tfp_config_port.sv:137: u_config_port.control_access stuck at 1 as the condition of 'if (control_access) begin', in the logic of u_config_port.shadow_pretrigger
   note: survivor 108 (control): rtl/tfp_config_port.sv:246: u_config_port.template_go stuck at 1 in 'template_go || matrix_go', in the logic of u_config_port.loader_pending

The other survivors, 6, 90 and 96, are proved equal by ``make formal``
since run mutants-1.

Mutant 99 on every port
-----------------------

``partition_99_top`` held partition 0's port only. The top gives each
partition its own lane of ``cfg_valid`` and ``cfg_wdata``, so the file now
has one task for each lane, with the other three answers free, and a bad
input for each. All four pass:

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Time (s)
     - On its bad input
   * - ``proof_0``
     - PASS
     - 365
     - FAIL at step 21, 29 s
   * - ``proof_1``
     - PASS
     - 300
     - FAIL at step 39, 37 s
   * - ``proof_2``
     - PASS
     - 298
     - FAIL at step 21, 27 s
   * - ``proof_3``
     - PASS
     - 301
     - FAIL at step 41, 32 s

Every bad input fails on the active pretrigger (``bridge_port.sv`` line
223). The four tasks ran in parallel on a machine at a load average of 7
to 13.

Mutant 108 and the loader's wait
--------------------------------

The mutant clears the loader's pending flag after one cycle whether the
access was made or not. The bridge still holds the request, so the port
starts it again one cycle later, and the access is tried only in every
second cycle. A wait for the engine of odd length grows by one core cycle.

The specification serves a loader access in the next cycle in which the
engine does not use that SRAM. That rule is exact, but it is stated
against the engine's SRAM requests, which are not partition ports. At the
ports the interface gives only a bound (SRAM accesses end within 22
cycles), and the mutant meets it. We measured the loader run with a probe
on the partitions' ``cfg_*`` pins in a scratch copy of the bench and of
the RTL, not kept:

.. code-block:: text

   RTL         BENCH PASS PROBE read latency:count 4:38 5:2 7:1 10:1 14:1 17:2 PROBE write latency:count 2:580
   mutant 108  BENCH PASS PROBE read latency:count 4:39 6:1 8:1 10:1 14:1 18:2 PROBE write latency:count 2:580

Cycles are counted from the first cycle of ``cfg_valid`` to ``cfg_ready``.
The mutant's 18 cycles stay inside 22, and loader writes never wait,
because the loader writes only to an idle partition. The same probe showed
the engine of partition 0 reading the matrix 22 and 23 cycles after its
``sts_trigger`` pulse and the template 25 to 37 cycles after it, and again
30 and 60 cycles later.

A check of these latencies cannot go into the bench. Sign-off's design
check fails a bench that reaches inside the design (``bench/inside``), and
the top's ports see a loader access only in ``clk_apb`` cycles through a
synchronizer. We therefore checked the rule where its reference exists, at
the configuration port. Proof ``loader_wait`` (``formal/loader_wait.sv``)
leaves the engine's SRAM requests free and asserts that an owed access is
made in the first free cycle after the request's first cycle, that the
engine's reads keep their address, and that no other loader access
reaches the SRAMs. It passes on the RTL in under a second and fails on
the mutant (``tests/cases/formal_loader_pending_one_cycle.patch``, which
is sign-off's mutant 108 as written):

.. code-block:: text

   summary:   failed assertion loader_wait._witness_.check_405 at loader_wait.sv:163.13-163.112 step 5
   DONE (FAIL, rc=0)

Line 163 is the assertion that the owed access is made in the first free
cycle.

For a test at the partition's ports, the specification would need one more
rule that places the engine's SRAM reads against a port. The smallest that
we found is to fix step 0 of iteration ``i`` (0 to 2) at the ``22 + 30i``-th
core cycle after the ``sts_trigger`` pulse, with the matrix read in steps 0
and 1. The template's steps ``w`` to 15 are already specified. The bench
would also need each iteration's ``w`` from the model, and a bench of the
partition alone, which sign-off counts for mutants but not at a release.
We did not adopt the rule, because it makes the fit's internal schedule a
port promise, and it needs the review that architectural changes get.

Results
-------

``make formal`` passed all seven proof files in 16 min 8 s with
``FORMAL_JOBS=4``, and ``make formal-bad-input`` failed on every bad input,
as it must, in 83 s. After the Makefile's loop was changed to fail with its
own line on a proof file without tasks, both ran again on commit dc6568e
with the same outcome, in 21 min 7 s (the four lanes of ``partition_99_top``
in 267 to 451 s) and 98 s. ``make bench`` passed the 12 runs of the list in
16.0 s, with the loader run at 0.6 s. ``signoff run
signoff/tfp_partition.toml --only mutants -j 4 --out
build/signoff-mutants-partition`` on commit 633dafa gave the same draw and
the same verdicts in 261 s, as expected, since no run of the bench
changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - partition 99
     - survives; proved equal at partition 0's port
     - survives the sign-off runs; proved equal at all four ports
   * - partition 108
     - survives
     - survives the sign-off runs; proof ``loader_wait`` fails on it
   * - partition, all
     - 29 of 30
     - 29 of 30
   * - partition, control
     - 16 of 20
     - 16 of 20

What was not checked
--------------------

* No test catches mutant 108, and sign-off still counts it as a survivor.
  ``loader_wait`` shows that the RTL keeps the specification's wait rule
  and the mutant does not, at the configuration port, not at the
  partition's ports.
* The latencies above come from one run (loader) with pretrigger 15, and
  the schedule from the first six fits of partition 0, none of which read
  the template during its window load.
* The four ``partition_99_top`` tasks prove each port with the other three
  answers free. That they cover all four mutated ports together rests on
  the first cycle in which any port differs, not on a proof of the four
  ports at once.
* The top's mutant check was not run, since nothing that it simulates
  changed. No other seed of sign-off's draw was run.
