top-final-9
===========

The top on the partition of trial partition-clock-3 (run
partition-signoff-14), with the flow of the merge b0c9d8a and the patch
stage's port case (commit aeabdf0).

How it was built
----------------

Two clones ran it, each with four threads (eight in detailed routing):

* ``wk-u``, at the trial's branch with main's final stage taken in, on the
  views of the trial's first ECO, from the floorplan (01:39 to 02:15 of the
  same day: floorplan to route), then the final stage by hand in its two
  sessions (04:14 to 07:07).
* ``wk-v``, a clone of the merge (commit 9d8232c for the records) with the
  mended partition's databases copied in, ``make`` from the floorplan
  (04:46). The partition's views of both ECOs have the same abstract and
  netlist, and the top's floorplan, grid, placement, repair, tree, shift
  and route databases of the two clones are equal byte for byte, so the
  final stage's databases were copied from ``wk-u`` into ``wk-v`` and
  ``make -o build/tfp_top/final.odb`` went on from the patch stage
  (07:10).

Stages
------

Figures of the flow (global-route estimates up to the final stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ns, flow)
     - Hold slow / fast (ns, flow)
   * - cts
     - 36,642
     - 65.9%
     - -0.585
     - +0.072 / +0.033
   * - shift
     - 36,865
     - 66.2%
     - (shift mode)
     - +0.093 / +0.032
   * - route
     - 37,291
     - 66.8%
     - -1.271
     - +0.098 / +0.040
   * - final
     - 37,418
     - 66.9%
     - -0.778
     - -0.332 / -0.083

* Tree stage: the partitions' ``clk_core`` pins within 2.242 to 2.260 ns
  and their ``clk_smp`` pins within 2.271 to 2.315 ns at the flow's
  estimate; ``clk_core`` insertion 4.582 ns and skew 0.313 ns over the
  top's registers; flat estimates 4.683 ns and 0.471 ns for ``clk_core``,
  4.573 ns and 0.313 ns for ``clk_smp``.
* Shift stage: 223 hold cells (1,040 in run top-final-7).
* Route stage: no global-routing overflow, no rebuffer string; antenna
  repair with 168 and then 4 diodes.
* Detailed routing, violations after each iteration::

    28809 15820 14017 1790 522 247 208 61 18 6 5 5 0

* Antenna rounds after detailed routing, in a session of their own from
  ``final_routed.odb``: 74 nets and 121 diodes, then
  ``1951 141 99 1 1 0``; 3 nets and 6 diodes, then ``549 83 77 0``. The
  corner at P1's north-east, where run rebuild-2's antenna rounds left a
  short, ended clean here.

Flat clocks on the final database
---------------------------------

While the patch stage ran, ``make flat-clocks``'s script (``scripts/flat_timing/run.sh
clocks``) ran on this top's ``final.odb`` (before the patch stage), with the
partition of run partition-signoff-14. The top's netlist and parasitics
came from ``signoff run`` with ``--only parasitics`` on a copy of
``signoff/tfp_top.toml`` (not committed) whose database is ``final.odb``.
The patch stage changes the clock trees only by buffers at two clock pins
and by the nets that it reroutes, so the figures on its database may
differ a little. At slow / typical / fast, in ns (limits: skew and crossing
0.6, insertion from the port 5.1, inside a partition 3.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - This top
     - Run own-checks-6 (release 1.0)
   * - ``clk_core`` skew, all registers
     - 0.536 / 0.337 / 0.295
     - 0.909 / 0.623 / (pass)
   * - ``clk_core`` insertion from the port
     - 4.975 / 3.187 / 2.237
     - 5.194 at slow
   * - ``clk_smp`` skew / insertion, slow
     - 0.394 / 4.823
     - 5.288 insertion
   * - ``clk_smp`` to ``clk_core`` crossing skew
     - 0.460 / 0.361 / 0.340
     - 1.003 / 0.615 / (pass)
   * - ``clk_apb``, ``clk_ro`` skew, slow
     - 0.226, 0.478
     - (pass)
   * - ``clk_scan`` skew in shift
     - 0.962 / 0.597 / 0.394
     - 1.048 / 0.737 / 0.648
   * - ``clk_scan`` insertion from the port in shift
     - 5.401 / 3.399 / 2.297
     - 5.333 at slow

Every functional figure passes at every corner. In shift the check fails
at slow: the top's own registers spread from 4.562 to 5.401 ns (the
partitions' from 4.439 to 4.867), since the test clocks of the APB and
readout domains trail ``clk_core``. The partitions' ``clk_smp`` and
``clk_core`` pins keep within the shift constraints' 0.25 ns either way at
every corner (0.234 ns at most).

Patch stage
-----------

``make`` in ``wk-v`` from the copied final stage, 07:10 to 09:31 (patch
stage and GDS):

* Two clock-slew buffers (``clk_ro`` leaves of the event FIFO), one buffer
  after an overloaded driver.
* Shift-mode hold cells on sign-off's extraction: 941 in pass 1 and 32 in
  pass 2 (136 and 19 in run top-final-8). With the shift stage's 223 that
  is 1,196 cells for shift-mode hold. The first pass's endpoint list is
  overwritten by the second's, so where the 941 lie was not read.
* Detailed routing of the 1,919 nets touched: ``4589 2236 2160 53 17 17 0``.
* Antenna round 1: diodes, then ``443 124 110 44 14`` in five iterations
  of 8 to 14 minutes each; the mend passes left 14 (pass 1 with the wires
  kept: 28 and back to 14; passes 2 and 3 with the wires of nine named
  nets taken off: 239, 77, 73 and back to 14). The report names
  ``cfg_addr[5]`` on Metal5 at y 1,096.1 to 1,096.7 um against two nets
  and VDD, and ``net19008`` on Metal3 at x 2,643.9 um against five nets,
  all within x 2,632 to 2,656 um at the spine's north end. No antenna
  violation was left.

Sign-off's own routing check finds no short, open or rule violation on the
written database, and DRC and LVS pass (run top-signoff-13), so what the
router counted at the end was not in the database that it wrote, as with
``net6197`` in the partition's mended ECO (run partition-clock-3).
