top-final-8
===========

The final database of run top-final-7 with the patch stage of commit
e0e89c6 (0.06 ns of shift-mode hold margin, three antenna rounds) and the
partition of run partition-route-17, which signs off (run
partition-signoff-12) and has the same abstract LEF as the partition of
run partition-route-14 that the layout was built on. ``make`` in a clone of
its own with the top's final database and the partition's build copied in,
``-o`` on the final database and the partition's outputs so that only the
patch stage and the GDS ran (14:59 to 15:23). The patch stage read the
partition's new timing views.

* One Metal1 VSS rail at 1,107.54 um from 4.8 to 1,602.42 um.
* No clock pin over 175 ps; two buffers after overloaded drivers; the
  ``clk_ro`` mux sized up to ``sg13g2_mux2_2``.
* Shift-mode hold: 168 and 38 delay cells in the two passes (136 and 19 at
  the 0.03 ns margin of run top-final-7's patch stage).
* 381 nets routed again, 0 violations; antenna nets 5, then 1, then 0
  after the third round.
* 38,361 cells, 68.4%; 195 nets renamed apart from instances.

Its sign-off is run top-signoff-11.
