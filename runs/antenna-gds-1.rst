antenna-gds-1
=============

The kit's antenna deck on the GDS of commit cc8fe71, both levels rebuilt in
a fresh clone with an empty build folder, with each diode or driver counted
only from the layer that joins it (``scripts/antenna_gds/run.sh`` on 4
threads; the partition took 7 min 44 s). Sign-off's antenna check passes
both layouts.

.. code-block:: text

   FAIL antenna_gds tfp_partition: 2 gates on 1 nets over the allowance of 220, 1 nets between the kit's ratio and the allowance
   ratio  layer      gates  x um       y um       rules
    270.1 Metal3         2     418.30    815.38  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
    200.1 Metal4         2     539.42    187.74  Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2

Both gate pairs lie inside SRAMs: the first in ``u_ring_sram_0``, the second
in ``u_template_sram``. ``check_antennas`` counts an SRAM input only by the
gate area and wire that its LEF states, and had no diode to place there.

The top's GDS of the same commit, built in the same clone from an empty top
build folder, took 23 min 49 s::

   FAIL antenna_gds tfp_top: 75 gates on 37 nets over the allowance of 220, 10 nets between the kit's ratio and the allowance
   ratio  layer      gates  x um       y um       rules
   1949.1 Metal4         2    3992.03   1036.76  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1571.8 Metal4         2    3936.84   1006.51  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1552.0 Metal4         2    3993.95   1040.52  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1507.6 Metal4         2    3971.39   1172.82  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1490.2 Metal4         2    3992.03   1138.82  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1469.4 Metal4         2    3993.48   1136.74  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1461.2 Metal4         2    3993.95   1148.10  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1460.2 Metal4         2    3936.84   1182.11  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1437.7 Metal4         2    3993.95   1197.22  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   1421.3 Metal4         2    3992.03   1150.14  Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2
   ... 37 nets over 220 and 10 between 200 and 220 in all

The worst gates lie inside ``u_partition_2`` and ``u_partition_3`` at the
east end of the channel between them, where their ADC pins are, and read
1,400 to 1,950 on Metal4: the top's ADC wires run through that channel on
Metal4 from buffers about 2,400 um west, and nothing at or inside the pin
joined a diode. The nets were not all named one by one.

Cause
-----

The partition's floorplan fixes an antenna diode in the row at each signal
input (85 diodes). Read back from this run's repair database, 84 of them
were no longer on their port's net: ``buffer_ports`` moves every load of an
input's net behind the new port buffer, and the diode went with them. The
one left was ``test_mode``'s, whose buffer the repair stage removes. At the
top, the wire into a partition pin therefore had no diode that joins it
below the pin's layer, and the partition's abstract gives the pin no gate
area, so the top's ``check_antennas`` could not see it either.

Fix
---

* The repair stage returns each input diode to its port's net after
  ``buffer_ports``. On the rebuilt partition (run rebuild-7) 83 of the 85
  are on their port's net; the diodes of ``rst_core_n`` and ``rst_smp_n``
  sit behind the resets' first buffers, whose gates get diodes of their own.
* ``flow/diodes.tcl`` puts a diode beside each signal input of an SRAM or a
  partition, each gate that a partition drives and each gate behind a level
  input, in the route stage and after the new buffers of the ECO rounds and
  the patch stage (``doc/physical.rst``, Diodes at macro pins).

Not checked
-----------

The deck's figures are per gate, and nets are counted as sets of equal
ratios; a net's name is found by looking up the cell under the gate.
