top-final-2
===========

The top from its floorplan to final.gds by ``make``, in a copy of the flow, on
the partition of run partition-route-6 and its views (extracted as sign-off
extracts, one session a corner). Synthesis is that of the committed flow.
Threads: 4 up to the route stage, 8 in detailed routing.

Changes from run top-final-1
----------------------------

* The ADC ports of channels 0 to 7 stand straight above the partitions'
  pins, which now lie in bit order at a 1.44 um pitch; all 96 lie on the
  notch's south edge (39 of P1's did not).
* Scan segments end on a flop with a reset that is no synchronizer's first
  stage; the clk_smp to clk_apb scan-link exceptions are gone.
* 40% electrical margins in repair_design; incremental routes and antenna
  repair may keep a gcell or two over capacity.
* The partition's views are extracted as sign-off does, so the tree put the
  top's registers at 4.67 ns in place of 4.19 ns (``clock balance: register
  mean 4.764 ns for 4.670 ns``).

Global routing
--------------

Three attempts at the route stage, from the same tree database:

.. list-table::
   :header-rows: 1

   * - Metal3 and Metal5 reserve
     - Overflowed gcells
     - What followed
   * - 20% and 5% everywhere (the top's settings)
     - 175, all on net3048 (P3's ``adc_data[43]``), routed over P3
     - repair and antenna repair skipped; stopped
   * - none by layer, 20% and 5% set again by region around the channel
       between P2 and P3
     - 3,725, with gcells of no capacity in the channel between P0 and P1
       and along the spine
     - stopped
   * - none (``flow/channels.tcl``)
     - none
     - taken

With the partition's pins at the channel's east end, as the plan puts them,
all 96 ADC nets of P2 and P3 run the channel's full length, and the
20% and 5% reserves left room for 95 of them. How the region adjustments
were counted was not found; with the layer adjustment at zero they should
have given back the old reserve outside the channel.

Route stage (flow's estimates, slow)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-final-1
     - This run
   * - Overflow, repair
     - 525 gcells, skipped
     - none, run
   * - Setup WNS, TNS after repair (ns)
     - -2.707, -27.696 (no repair)
     - -2.771, -34.880 (worst ``scan_out[0]``)
   * - Hold slow, fast (ns)
     - -0.283
     - -0.130, -0.316 (``RSZ-0064``: not all repaired within margin)
   * - Antenna repair
     - skipped
     - 359 diodes in three rounds, then none left
   * - clk_core: latest register, flat skew (ns)
     - 4.930, 1.261
     - 5.639, 1.260

Detailed routing
----------------

Ten iterations, 8 threads, 70 minutes (run top-final-1: about 35). The
violations after each: 24,682, 11,995, 10,578, 1,412, 795, 731, 586, 507,
315 and 144. The third iteration stood at 80% of its tiles for about 18
minutes on one thread. The 144 left all lie at the spine's north end beside
P1's north-east corner (run top-signoff-4); the three ADC nets over P2 of run
top-final-1 are gone. check_antennas after routing: 57 nets (run top-final-1:
233). The GDS merge followed in the same minute.
