partition-floorplan-3
=====================

The partition of partition-floorplan-2 (run h, 1,200 x 1,107.54 um core) left
881 overflowed gcells at global route. Reading its guides and congestion
report gave a narrower cause than before.

Diagnosis
---------

A script over the global-route guides of run h's route.odb listed every net
with an upright Metal2 or Metal4 guide over an SRAM. There are 46, nearly all
with two or three pins, one pin in the ring channel and the other straight
north in the pin band or straight south in the fit band, for example::

   NET _01631_  over u_ring_sram_0
      u_ring_writer.first_0[10]$_DFF_P_/D @ (211, 778)
      _45294_/Y                           @ (360, 960)  driver

Of the 881 overflowed gcells, 814 have no capacity at all (683 upright, 131
east-west). The 67 with capacity lie in two places: the east mouth of the
ring channel (x 619 to 705 um, capacity 18 to 22 east-west tracks, one over),
which every net out of the ring channel had to pass, and the 4.9 um strip
between the core's west edge and the SRAMs (capacity 7 upright tracks),
which the router used as a second way round. The SRAM obstructions cover
Metal1 to Metal3 and most of Metal4, so the ring channel had one exit.

Change
------

The matrix SRAM and both ring SRAMs move east by ``sram_west_gap``, which
opens a corridor west of them from the fit band to the pin band. The
template SRAM stays on the south edge, where nothing crosses it. The core
grows wider at the same area, so that the east corridor keeps its width.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - West gap (um)
     - Nets over SRAMs
     - Overflowed gcells
     - Setup at global route (ns)
     - Hold slow, fast (ns)
     - clk_core insertion, skew at global route (ns)
   * - h (partition-floorplan-2)
     - 1,200 x 1,107.54
     - 0
     - 46
     - 881
     - -2.540
     - -1.119, not read
     - 4.351, 2.195
   * - w40
     - 1,200 x 1,107.54
     - 40.32
     - not routed
     - not routed
     -
     -
     -
   * - wA
     - 1,248 x 1,069.74
     - 60.48
     - 0
     - 0
     - -1.532
     - -0.113, -0.154
     - 2.678, 0.396
   * - wB
     - 1,296 x 1,028.16
     - 60.48
     - 0
     - 0
     - -1.833
     - -0.123, -0.214
     - 2.327, 0.512

Run w40 stopped in the grid stage::

   [WARNING PDN-0178] Remaining channel (4.8000, 438.2600) - (30.2400, 544.5400) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

since a 25 um strip of rows west of the SRAM halos holds no TopMetal1 VDD
strap. At 60.48 um both straps of one pitch cross the strip.

Runs wA and wB wrote no congestion report, which global_route writes only
where a gcell is over capacity, and the guide script found no net over an
SRAM. wA keeps the fit band 195 um tall (154 um in wB), and has the better
setup slack, so it is taken: 1,248 x 1,069.74 um, 2,600 sites by 283 rows,
at 52% starting utilization as before. The partition die is then
1,257.6 x 1,077.30 um.

Each run used 4 threads, from the synthesized netlist of the committed flow,
to global route. Timing at global route is read with global-route
parasitics; it was not repaired here.
