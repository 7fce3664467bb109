partition-route-5
=================

The partition of partition-floorplan-3 (run wA, SRAM column 60.48 um off the
west edge) taken from its clock tree to final.odb, final.v and final.gds by
``make final-partition``, with the route stage of commit fe79855 and the
final stage of commit b63ff5a. Threads: 4 up to the route stage, 8 in
detailed routing.

Route stage
-----------

Global routing left no overflowed gcell, so the repairs that had run for 15
to 40 minutes on the congested partition (run partition-route-4) were put
back. Timed in a copy of the flow on the same database: repair_design 16 s,
setup repair 26 s, hold repair 17 s. In the committed stage:

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - After global route
     - After repair
   * - Setup WNS, TNS, slow (ns)
     - -1.532, -40.139
     - -0.285, -0.323
   * - Hold, slow and fast (ns)
     - -0.113, -0.154
     - +0.089, -0.030
   * - clk_core insertion, skew (ns)
     - 2.678, 0.396
     - 2.714, 0.468
   * - clk_smp insertion, skew (ns)
     -
     - 2.574, 0.235
   * - Hold buffers, share of cell area
     -
     - 511, 1.54%

The worst setup path left runs from the ``cfg_addr`` port (3.5 ns input
budget) through the configuration read multiplexer to ``cfg_rdata``; an
``sg13g2_o21ai_1`` drives 0.151 pF there. Antenna repair::

   [INFO GRT-0012] Found 91 antenna violations.
   [INFO GRT-0302] Inserted 23 jumpers for 22 nets.
   [INFO GRT-0012] Found 70 antenna violations.
   [INFO GRT-0015] Inserted 190 diodes.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
   [INFO GRT-0012] Found 0 antenna violations.

Final stage
-----------

Detailed routing ended with no violation after iteration 4, in 11 min 33 s
(8,307, 2,154, 1,884, 32, 0 violations), against 149 after 14 iterations
and 1 h 47 min in partition-route-4. Wire length 1,662,256 um.

``check_antennas`` on the routed wires still finds 8 nets over the ratio,
for example ``net4510`` on Metal3 at ``_46233_/B2`` (214.73 against 200),
because global routing's estimate of the wires differs from the routed
ones. The final stage's own report, with global-route parasitics, reads
setup -0.293 ns and hold -0.031 ns at the fast corner; sign-off's figures
on extracted parasitics are in the run's record.

Not done here: an ECO round for the 8 antenna nets and the setup and hold
misses.
