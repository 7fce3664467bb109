top-final-5
===========

A trial of this session's top floorplan and clock tree, on the partition
views of run partition-route-11, from the floorplan to the route stage. The
stages ran one by one in a clone of their own (four threads), the tree
stage at commit 8c41c54 with the branch grid of commit 6696075.

Changes tried
-------------

* The notch at 40% of the width, 1,601.76 um, the top region 1,140.0 um.
* Entry rows in the strip above P0 and P1, and a buffer at every port.
* Clock tree: root buffer at ``clk_core``, a ``clk_core`` hub repeater
  matched to the ``clk_smp`` one, the clock wire estimate from sign-off's
  extraction, leaf trim, SRAM clocks ahead of their launching registers.
* The shift stage's hold repair.

Results
-------

* Repair: 133 input and 108 output port buffers, all legal on the entry rows
  and beside the notch's east edge; ``adc_clk``'s buffer removed as a clock
  port's. Setup -0.046 ns.
* A first tree stage stopped with ``can't read "parent(62,54)": no such
  element in array``: the branch grid took every grid cell that a blockage
  touched, so the notch's blockage (from y 1107.54) and the channel's (to y
  1081.08) closed the 20 um cells over the entry rows, and P0's branch found
  no path. The grid now takes only cells whose centres a blockage covers.
* Tree stage, flow estimates at slow: the eight partition pins within 2.229
  to 2.264 ns (2.92 ns in run top-final-3), flat ``clk_core`` insertion
  4.829 ns, flat skew 0.768 ns with the old partition's 0.74 ns window,
  ``clk_smp`` 4.643 ns and 0.300 ns; setup -0.842 ns (-3.964 ns in run
  top-final-3); 118 hold buffers.
* Shift stage: 1,188 endpoints missed hold, 1,188 hold buffers. At slow only
  about 95 miss (the ADC inputs of P0 and P1 against the test clock's mean,
  and one scan input); at fast about 730 of them are the APB registers'
  straight transfers into the configuration image registers, whose gated
  ``clk_core`` branch comes 0.22 ns after them at fast and level with them at
  slow.
* Route stage: 41 minutes of global routing, then ``global route overflow
  left: yes`` with 4,901 overflowing gcells, 4,592 of them of zero capacity:
  over the notch (x 1,400 to 1,600 um, y 1,200 to 1,800 um), over the FIFO
  SRAMs and over P1. The repairs were then left out, and the clock nets'
  detours gave 10.45 ns of ``clk_core`` insertion on the global routes.

Diagnosis
---------

The FIFO SRAM pair (702.83 x 136.97 um each, obstructing Metal1 to Metal4)
stood against the notch 260 um above the channel, at y 1,352 to 1,726 um
with its halos. With the notch at 40% it left a corridor of 407 um to the
east (634 um before) for the upright layers between the south part of the
top region, where the spine, the ADC ports of channels 8 to 15 and P3's
core-side pins meet, and its north part. The top's cells take 69.5% of its
free area after the shift stage (54% in run top-final-3).

Fix
---

The FIFO pair stands against the notch at the top region's north edge, so
that the region below it is open (run top-final-6).
