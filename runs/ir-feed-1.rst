ir-feed-1
=========

Sign-off's IR check on the top with the chip's real feed points, ``signoff
run signoff/tfp_top.toml --only ir -j 4``, on the layout of run top-final-3
(flow of commit 093b234). That layout holds the partition of runs
partition-route-7 and -8, and each of its four copies counts with the
26.32 mW of that partition's own run (partition-signoff-5). The 191 feed
points stood in ``signoff/tfp_top.toml`` itself for this run. Commit be8c23b
moved the same points into ``signoff/tfp_top.feed.toml`` (run ir-feed-4).

Cause
-----

Until now the check fed each net over all of its pin shapes on TopMetal2
(108 on VDD, 111 on VSS). The grid script makes every TopMetal2 strap a pin
over its whole length, so the solver held every strap at the supply from end
to end and found 0.073% (run top-signoff-6). The chip grid reaches the block
only at the strap ends on its outer edges (see the integration notes, Power).

Fix
---

``flow/feed_points.tcl`` lists the strap ends that lie on the die's edge:
TopMetal2 at the east edge and the south arm's west edge, TopMetal1 at the
south edge and the east arm's north edge. Each point lies half a strap width
inside the edge, on the strap's centre line.

::

   PASS  ir           2 of 2 items passed, 299 s
           pass drop/VSS: 0.20608 % (at most 1.5), 2.47 mV at hold21735 (1392.2, 1122.45)
           pass drop/VDD: 0.20592 % (at most 1.5), 2.47 mV at clkbuf_6_3_0_clk_core_regs (1629.36, 1178.85)
           note: static, with ideal supplies: VSS at the 96 points of power.sources; VDD at the 95 points of power.sources

The solver's own summary for VDD::

   Total power      : 1.29e-01 W
   Average IR drop  : 1.23e-03 V
   Worstcase IR drop: 2.47e-03 V

.. list-table::
   :header-rows: 1

   * - Supplies
     - VDD
     - VSS
     - Run
   * - Every TopMetal2 pin shape
     - 0.876 mV, 0.073%
     - 0.796 mV, 0.066%
     - top-signoff-6
   * - Strap ends on the outer edges
     - 2.47 mV, 0.206%
     - 2.47 mV, 0.206%
     - ir-feed-1

The worst drops lie in the south-west part of the top region, by the
notch, which is farthest from the east and north edges. The drop at each
partition (the solver's node for the instance, from the voltage files):

.. list-table::
   :header-rows: 1

   * - Instance
     - VDD (mV)
     - VSS (mV)
   * - P0
     - 1.111
     - 0.898
   * - P1
     - 1.872
     - 1.577
   * - P2
     - 1.003
     - 0.811
   * - P3
     - 0.843
     - 0.705

The top's own cells draw 19.75 mW in the east arm and 4.39 mW in the spine
(``power/instances.tsv`` with the instances' places from the voltage file).

On the same GDS, ``scripts/tm2_spacing`` reads ``PASS tm2_spacing tfp_top:
6005 TopMetal2 shapes, 0 wider than 5.0 um, 0 violations``.

Not checked
-----------

* The chip grid's own drop up to the block's edges, which sign-off takes as
  ideal.
* Current density. The solver's segment currents are in its output and are
  not judged.
* The top built on the signed-off partition of run partition-route-11, which
  does not exist yet.
