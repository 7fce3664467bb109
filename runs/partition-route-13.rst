partition-route-13
==================

The partition with the fit's time range, the leaf trim at a 0.40 ns window
with escape-free names, the shift stage and the route stage of commit
73555d1: ``make views-partition`` at commit e1afc4b in a clone of its own
(four threads, eight in detailed routing), from synthesis, since the bench's
run list in ``designs/tfp_partition.json`` had changed the synthesis key.
Started 04:10, views at 05:11. This is the partition that the top of run
top-final-6 holds.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ns, flow)
     - Hold slow / fast (ns, flow)
   * - cts
     - 37,118
     - 65.4%
     - -0.633
     - +0.012 / +0.025
   * - shift
     - 37,273
     - 65.7%
     - (shift mode)
     - +0.040 / +0.030
   * - route
     - 37,867
     - 67.0%
     - -1.403
     - +0.069 / +0.029
   * - final
     - 37,867
     - 67.0%
     - -1.399
     - +0.069 / +0.030
   * - eco
     - 38,122
     - 67.4%
     - sign-off's: -0.056
     - sign-off's: pass

* Leaf trim: the tree builder's latest register at 2.970 ns again; 309 leaf
  nets trimmed in three passes; ``clk_core`` skew 0.432 ns and mean 2.620 ns
  after the tree (0.368 ns and 2.703 ns at the 0.35 ns window of run
  partition-route-12).
* Hold buffers (flow): 259 after the tree (0.77% of the cell area), 761 at
  the route stage (2.19%).
* Shift stage: hold repair on the input paths that lose the 0.25 ns pin
  allowance in shift (155 cells).
* Global routing without overflow; no rebuffer string at the route stage;
  detailed routing ended with 0 violations, antennas 0 after the final
  stage's and each ECO round's repair.

Sign-off
--------

Whole run partition-signoff-8 (commit e49a5f3): every check but two passes.
Setup misses by 0.056 ns on two endpoints from ``res_ready``, through a
0.68 ns delay cell that the shift stage put there for shift-mode hold. The
clock check's port skew is 0.573 ns against 0.5 on three port registers of
the tree's late tail (``u_fit_engine.u_fit_control.stage_iterate[1]`` at
2.970 ns against a mean of 2.398 ns). Both stand in ``signoff/pending``.
