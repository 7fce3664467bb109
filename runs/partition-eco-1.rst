partition-eco-1
===============

A first ECO round on the routed partition of run partition-route-5
(final.odb of commit fe79855), run in a copy of the flow as an extra script.
It is not a stage of the committed flow, and nothing that it wrote was taken.

What the script did
-------------------

1. Extraction as sign-off makes it: the kit's OpenRCX rule file, 20 ohm a
   cut on Via1 to Via4 (22 on Cont, 4 on TopVia1, 2.2 on TopVia2), and the
   slow and fast corners at 1.12 and 0.88 times the extracted capacitance
   (``adjust_rc``), written as SPEF and read back with ``read_spef -corner``.
   The session then read setup -2.16 ns and hold -0.05 ns, the worst slacks
   of run partition-signoff-1.
2. ``remove_fillers``, ``global_route -start_incremental``, ``repair_design``
   (46 slew, 16 fanout and 27 capacitance violations; 7 cells resized, 28
   buffers), setup repair (19 pin swaps; every rebuffering attempt failed
   with RSZ-0075), hold repair (91 buffers), ``detailed_placement``. The
   session's own reading after the repair was setup -1.05 ns, hold +0.04 ns,
   with wire-load estimates on every changed net (EST-0027).
3. Destroying only the wires of the nets whose instances moved, changed
   master or changed pins left wires with a moved end, and detailed routing
   stopped with DRT-1010 (non-orthogonal wire) twice. Every signal wire was
   then destroyed and routed again from the guides.
4. Fill, detailed routing (8,244 to 0 violations in 15 minutes), fill out,
   one round of ``repair_antennas`` (18 violations, 53 diodes), fill in,
   detailed routing again (969 to 0).

Result, read with the same extraction
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, TNS, slow (ns)
     - -2.16, -42.39
     - -2.45, -177.19
   * - Hold WNS (ns)
     - -0.05
     - +0.03
   * - Antenna nets (check_antennas)
     - 8
     - 2
   * - Slew and capacitance lines in report_check_types
     - 163
     - 207

Hold and antennas improved; setup and slew got worse. The repair worked on
wire-load estimates for every net that it changed, and the full reroute
gave other nets new, in places longer, routes (``_39871_/Y`` 4.80 ns slew).
An ECO of this kind needs the changed nets estimated from their own routes
and the other wires kept. The larger cause stays upstream: the flow's
placement and global-route estimates read these loads lighter than sign-off
does (run partition-signoff-1), so repair before routing leaves the long
nets under-driven.
