ir-feed-3
=========

As run ir-feed-2, with the feed points that ``flow/feed_points.tcl`` finds
over ``u_partition_3``. P3 stands R180, so in the partition's coordinates the
top's straps cross its pins 8.26 um further north than in P0 to P2, and one
more VSS strap crosses (575 points in place of 550).

::

   PASS  ir           2 of 2 items passed, 557 s
           pass drop/VSS: 0.0465 % (at most 1.5), 0.558 mV at clkbuf_leaf_165_clk_core_regs (1238.16, 374.609)
           pass drop/VDD: 0.047417 % (at most 1.5), 0.569 mV at clkbuf_0_clk_core (727.92, 672.332)
           note: static, with ideal supplies: VSS at the 575 points of power.sources; VDD at the 525 points of power.sources

.. list-table::
   :header-rows: 1

   * - Landings
     - VDD
     - VSS
     - Run
   * - P0, P1 and P2
     - 0.568 mV, 0.047333%
     - 0.555 mV, 0.04625%
     - ir-feed-2
   * - P3
     - 0.569 mV, 0.047417%
     - 0.558 mV, 0.0465%
     - ir-feed-3

The two differ by 3 uV at most. The partition's configuration takes P3's
landings, whose drop is the larger. The worst stack of both levels is in P1
all the same, where the top's drop at the pins is 1.872 mV on VDD (run
ir-feed-1): 1.872 + 0.569 = 2.44 mV, 0.20% of the supply.
