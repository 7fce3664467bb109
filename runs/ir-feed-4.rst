ir-feed-4
=========

Run ir-feed-1 again at commit 86a430c, where ``signoff/tfp_top.toml``
includes the feed points from ``signoff/tfp_top.feed.toml`` in place of
holding them itself. Same layout (run top-final-3), same partition power.

::

   PASS  ir           2 of 2 items passed, 358 s
           pass drop/VSS: 0.20608 % (at most 1.5), 2.47 mV at hold21735 (1392.2, 1122.45)
           pass drop/VDD: 0.20592 % (at most 1.5), 2.47 mV at clkbuf_6_3_0_clk_core_regs (1629.36, 1178.85)
           note: static, with ideal supplies: VSS at the 96 points of power.sources; VDD at the 95 points of power.sources

The figures equal those of run ir-feed-1. ``signoff run --only lock`` passes
at both levels with the two-file ``include``.
