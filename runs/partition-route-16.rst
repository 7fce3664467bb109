partition-route-16
==================

The partition of run partition-route-15 with one more ECO change: in every
round but the last, a driver over its capacitance or slew limit on the
extraction gets an ``sg13g2_buf_8`` beside it (``buffer_overloaded_drivers``),
since ``repair_design`` times the nets by wire load in the ECO. The stages
up to the final one were taken from run partition-route-15 unchanged, and
``make final-partition views-partition`` ran the ECO and the views at commit
5a02c0e (11:55 to 13:15).

* ECO round 1: ``eco: sg13g2_buf_8 after _61935_ on _01588_``, the 386 fF
  net of runs partition-signoff-9 and -10; none in round 2. Setup repair
  reached +0.117 ns on its extraction.
* Detailed routing 0 violations and antennas 0 after the last round.
* The abstract LEF is the same as run partition-route-14's.

Sign-off
--------

Whole run partition-signoff-11 (commit 13d770e, ``--record``): SIGNOFF
FAIL, 29 passed. Electrical, slack (setup +0.106 ns, hold +0.025 ns in both
modes), DRC, LVS, antennas, IR drop, bench, coverage, mutants and the goals
pass. The clock check misses by 2 ps:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.50242 ns (at most 0.5), scan_lockup_1_3/GATE_N at 1.89, mean 2.392; 1 of 744 port registers over

The lockup latch ``scan_lockup_1_3`` hangs on its chain's clock net where
the scan stitching found it, 0.5 ns ahead of the port registers' mean
(0.499 ns in run partition-signoff-10, 0.479 ns in -9). The ECO of run
partition-route-17 gives a lockup latch more than 0.3 ns ahead of its
clock's register mean a clock buffer.
