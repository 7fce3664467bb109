partition-route-17
==================

The partition of run partition-route-16 with one more ECO change: in its
first round, a lockup latch more than 0.3 ns ahead of its clock's register
mean gets an ``sg13g2_buf_4`` beside its clock pin
(``early_lockup_pins``). The stages up to the final one were taken from run
partition-route-16 unchanged, and ``make final-partition views-partition``
ran the ECO and the views at commit ae13fe8 (13:29 to 14:35).

* ECO round 1: ``eco: sg13g2_buf_4 beside scan_lockup_1_3/GATE_N``, the
  only latch over the limit; the overloaded driver ``_61935_`` got its
  buffer again. Setup repair met the 0.15 ns margin on its extraction in
  the last two rounds (+0.152 and +0.156 ns).
* Detailed routing 0 violations and antennas 0 after the last round. The
  abstract LEF is the same as run partition-route-14's.

Sign-off
--------

Whole run partition-signoff-12 (commit 2274265, ``--record``, 14:35 to
15:03): **SIGNOFF PASS**, 30 checks passed, with ``frozen``, ``rebuilt``,
``levels`` and ``record`` not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-signoff-11
     - partition-signoff-12
   * - Setup, func at slow
     - +0.106 ns
     - +0.055 ns (``cfg_addr[0]`` to ``cfg_rdata[7]``)
   * - Hold, both modes, worst corner
     - +0.025 ns
     - +0.021 ns
   * - Port skew, ``clk_core`` at slow
     - 0.502 ns (``scan_lockup_1_3``)
     - 0.450 ns (``u_config_port.rearm_2[6]``)
   * - IR drop, VSS / VDD
     - 0.081% / 0.049%
     - 0.081% / 0.049%
   * - Power on the workload
     - 27.39 mW
     - 27.39 mW
   * - Cell area
     - 574,591 um2
     - 574,602 um2

Setup fell by 0.05 ns on the configuration read path, whose cells the
rounds size anew each time; it keeps 0.055 ns. This is the partition that
run top-final-8 holds.
