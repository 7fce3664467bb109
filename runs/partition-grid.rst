partition-grid
==============

A trial of the partition grid with 2 um Metal5 straps between the Metal1
rails and the TopMetal1 straps. pdngen stopped while repairing channels:

::

   [WARNING PDN-0178] Remaining channel (4.8000, 219.0200) - (920.1600, 245.9200) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (4.8000, 271.9400) - (920.1600, 298.8400) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

It listed 28 such channels, each about 27 um tall around a pair of Metal5
straps.

Cause
-----

The Metal1 rails and the Metal5 straps both run east-west, so the rails can
reach TopMetal1 only through via stacks that pass Metal5. A stack cannot
pass where a Metal5 strap of the other net lies over the rail, or so close
beside it that the stack's Metal5 landing breaks spacing. A rail under a strap
runs under it for the whole width of the core, so it loses every stack.

Fix
---

The core's Metal5 straps are 1.2 um wide and centred in a row. The pitch
(52.92 um) and the VDD to VSS offset (11.34 um) are whole multiples of the
3.78 um row height, so every strap stays in the middle of a row. The grid then
passed:

::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table::
   :header-rows: 1

   * - Metal5 strap
     - Position
     - Result
   * - 2.0 um, pitch 52.92 um
     - middle of a row
     - PDN-0179, 28 channels
   * - 1.2 um, pitch 52.92 um
     - middle of a row
     - all shapes connected

The straps over the SRAMs stay 2 um wide, because no rails run there. Static
IR drop was not analysed in this run.
