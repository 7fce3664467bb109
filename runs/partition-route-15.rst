partition-route-15
==================

The partition with the ECO changes for the misses of run
partition-signoff-9: four rounds, 0.15 ns of setup margin, and hold repaired
with the shift mode's 0.25 ns pin spread on ``clk_core``
(``eco_shift_allowance``). ``make final-partition views-partition`` at
commit ac25858 in a clone of its own, from the floorplan since the settings
changed (four threads, eight in detailed routing). Started 10:17, views at
11:46. The stages up to the final one repeat run partition-route-14 exactly
(same figures).

* ECO: the first round put 200 hold buffers in (85 in run
  partition-route-14) and rerouted 1,897 nets. Setup repair reached +0.042,
  +0.133, +0.102 and +0.102 ns in its four rounds, against the 0.15 ns
  margin; the configuration read path ``cfg_addr`` to ``cfg_rdata[7]`` is
  the last one.
* Detailed routing 0 violations and antennas 0 after the last round.

Sign-off
--------

Whole run partition-signoff-10 (commit 2c3bb7c, ``--record``): SIGNOFF
FAIL, 29 passed, with only ``electrical`` failing. Setup passes at +0.095
ns (-0.073 in run partition-signoff-9), hold at +0.024 ns in both modes
(-0.100 ns in shift before), and the port skew at 0.499 ns against 0.5, its
extreme being a lockup latch 0.498 ns ahead of the mean.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _61935_/Y 385.8 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 1 pins over; worst wire13108/A 2.545 ns (at most 2.507)

The net is the same as in run partition-signoff-9, so the fourth round did
not cause it: ``repair_design`` times the nets by wire load in the ECO,
since the extraction is read as SPEF, and never saw it. Run
partition-route-16 gives such drivers a buffer from the extraction's own
report.
