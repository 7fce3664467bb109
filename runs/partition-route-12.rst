partition-route-12
==================

The partition with the fit's time range (commit b3117ca) and this session's
flow: leaf trim after the tree, the shift-mode hold stage, and the route
stage's setup repair with rebuffer strings counted. ``make views-partition``
in a clone of its own, four threads, eight in detailed routing. A first
start (commit 6696075, RTL before the fit's change) stopped in the route
stage and was replaced by this one.

What happened
-------------

* The first start crashed in the route stage after its setup repair::

    rebuffer strings: 16 cells
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) ...
     6# rsz::Resizer::removeBuffers(...)

  ``remove_buffers`` on global-routing parasitics. The route stage now
  counts the strings and leaves them (commit 73555d1).
* Tree stage: the leaf trim moved 520 leaf nets in three passes. The tree
  builder's latest register came at 2.970 ns (2.725 ns in run
  partition-route-11), a tail of 35 registers at 2.8 to 2.95 ns, so the
  trim lifted most leaves and ``clk_core``'s mean rose from 2.548 to 2.703
  ns. Skew fell from 0.678 to 0.368 ns. The configuration port's clock gates
  take their enables from the ports against a budget that counts from that
  mean, and setup read -0.662 ns there after the tree (-0.042 ns in run
  partition-route-11).
* Shift stage: 84 endpoints missed hold in shift, all input paths, and 123
  hold buffers went in (hold +0.044 ns slow, +0.039 ns fast after it).
* Route and final: no global-routing overflow, setup -0.985 ns on
  ``cfg_addr[0]`` to ``u_config_port.cfg_rdata[7]``; on placement
  estimates only three endpoints miss (the configuration read path and the
  two configuration gates).
* ECO stage: stopped at once::

    [ERROR STA-1670] build/tfp_partition/eco_slow.spef line 36826, syntax error

  The trim named its nets after the leaf net, escapes included
  (``..._g_slot\_0\__slot_clk_trim12556``), which the SPEF reader refused.

Fix
---

The trim's names drop the escapes, and the partition trims to a 0.40 ns
window instead of 0.35, so that the mean moves less (commit of run
partition-route-13).
