ir-feed-2
=========

Sign-off's IR check on the signed-off partition (run partition-route-11) with
the top's TopMetal2 landings as feed points, ``signoff run
signoff/tfp_partition.toml --only ir -j 4`` at commit be8c23b. The points are
those that ``flow/feed_points.tcl`` finds over ``u_partition_1`` in the top's
layout of run top-final-3, which P0 and P2 share.

Until now the check fed each net over its 75 pin shapes on TopMetal1, that
is over the whole length of every TopMetal1 strap. In the top only the
crossings with TopMetal2 straps of the same net join them, one every 50.4 um
along each strap.

::

   PASS  ir           2 of 2 items passed, 483 s
           pass drop/VSS: 0.04625 % (at most 1.5), 0.555 mV at clkbuf_leaf_165_clk_core_regs (1238.16, 374.609)
           pass drop/VDD: 0.047333 % (at most 1.5), 0.568 mV at clkbuf_0_clk_core (727.92, 672.332)
           note: static, with ideal supplies: VSS at the 550 points of power.sources; VDD at the 525 points of power.sources

.. list-table::
   :header-rows: 1

   * - Supplies
     - VDD
     - VSS
     - Run
   * - Every TopMetal1 pin shape
     - 0.566 mV, 0.047%
     - 0.554 mV, 0.046%
     - partition-signoff-7
   * - Crossings under P1's straps
     - 0.568 mV, 0.047%
     - 0.555 mV, 0.046%
     - ir-feed-2

The drop hardly moves, since 50 um of a 4 um TopMetal1 strap is 0.26 ohm and
the drop lies in the via stacks, the Metal5 straps and the rails. The worst
cells are the same. P3's landings are in run ir-feed-3.
