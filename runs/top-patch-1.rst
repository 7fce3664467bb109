top-patch-1
===========

Trials of the top's patch stage (``flow/patch.tcl``) on the routed database
of run top-final-6, in its build's clone, with ``openroad`` called as the
stage's make rule calls it (eight threads in detailed routing). The stage
was written for the faults of run top-signoff-7.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Outcome
   * - 1
     - d25693e
     - stopped in legalization (``DPL-0033``): the ``clk_ro`` mux, sized up
       to ``sg13g2_mux2_2``, stayed fixed and overlapped a locked neighbour
   * - 2
     - 61ac73a
     - ran through (12:21 to 12:55): one Metal1 VSS rail from 4.8 to
       1,602.42 um at 1,107.54 um, one buffer at the lockup latch's clock
       pin, one after the ``test_mode`` port buffer, the ``clk_ro`` mux
       sized up, 186 shift-mode hold cells, 379 nets routed again, 0
       routing violations and 0 antenna nets after one round
   * - 3
     - 13d770e
     - ran through (13:05 to 13:43): as trial 2, with the shift-mode hold
       endpoints listed on the edited database in two passes (198 and 24
       cells) and 211 nets renamed apart from instances; 427 nets routed
       again, 0 violations, 0 antenna nets after one round

Partial sign-off runs on the results, ``--only
grid,clocks,electrical,slack,antenna,ir -j 4``, each in a folder of its
own (the configuration's database is ``patch.odb``):

* top-signoff-8, on trial 2: grid, clocks, electrical and antennas clear
  (their checks fail only on the pending rows that no longer match
  anything); setup +0.394 ns; shift-mode hold -0.019 ns at slow, -0.095 ns
  at typical and -0.208 ns at fast (22 endpoints), on synchronizer first
  stages that the sized ``clk_ro`` mux had moved; IR drop stopped in
  sign-off's Yosys, ``Cannot add cell `\shift_hold19955' because a signal
  with the same name was already created``.
* top-signoff-9, on trial 3: grid, clocks, electrical, antennas, slack and
  IR drop clear, again failing only on the stale pending rows. Setup +0.383
  ns, hold +0.026 ns in both modes at every corner; IR drop passes with the
  92 and 90 feed points of this layout.

Not run on these trials: DRC, LVS, the bench checks and the level check.
The layout holds the partition of run partition-route-13, whose own
sign-off fails, so none of these is a sign-off of the top. The patch stage
now ends the top's flow (commit 835cd6d and later), and run top-final-7
carries it.
