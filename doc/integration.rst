Integration notes
=================

Wakarusa-TFP is delivered as one hardened block, ``tfp_top``, with four
instances of the hardened partition ``tfp_partition`` inside it. The chip
team places the block as an L around the analog front end and ADC array,
which fill the notch in the block's north-west corner. This note is for
release 1.1 (``doc/release.rst``). Both levels are signed off, and every
check of our own passes on the released layouts. A fresh clone with an empty
build folder rebuilt both layouts byte for byte (run rebuild-3), and one
``make signoff`` in it, at commit 6feb69b, read SIGNOFF PASS for the
partition (run partition-signoff-16) and for the top (run top-signoff-18)
and passed every own check (run make-signoff-1). The release runs read SIGNOFF PASS
with the release bars (runs partition-signoff-17 and top-signoff-19).

This note gives what chip integration needs to place, connect, clock and
time the block. Every layout and timing figure is from the released
layouts, as those runs measured them, and the text names the run of each.
The hand-off views are those that ``make handoff-compare`` built in run
make-signoff-1. Release 1.0's figures stand in its runs and in the release
note.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the last
database of each level, ``patch.odb`` of the top and ``eco.odb`` of the
partition. None of them is committed. The views described here were built
in run make-signoff-1 from the released layouts.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout, filled, four partitions in place
     - ``tfp_top.gds``
     - the top's ``final.gds``, written after its patch stage, with each
       level's fill added (``flow/handoff_fill.tcl``,
       ``flow/handoff_gds.py``)
   * - Abstract
     - ``tfp_top.lef``
     - ``flow/handoff_lef.tcl``
   * - Pin tables for this note
     - ``tfp_top_pins.rst``
     - ``flow/handoff_lef.tcl``, with the abstract
   * - Netlist of the block, the partition as a module
     - ``tfp_top.v``
     - the partition's ``eco.v`` followed by the top's ``patch.v``
   * - Netlist of the partition
     - ``tfp_partition.v``
     - the partition's ``eco.v``
   * - Parasitics of each level at each corner
     - ``tfp_top_slow.spef``, ``_typ``, ``_fast`` and
       ``tfp_partition_slow.spef``, ``_typ``, ``_fast``
     - ``flow/eco_extract.tcl``, one extraction a level
   * - Constraints by mode, block and partition
     - ``tfp_top.func.sdc``, ``tfp_top.shift.sdc``,
       ``tfp_partition.func.sdc``, ``tfp_partition.shift.sdc``
     - ``flow/handoff_sdc.tcl``, one session each
   * - Timing model, by mode and corner
     - ``tfp_top_func_slow.lib``, ``_typ``, ``_fast`` and
       ``tfp_top_shift_slow.lib``, ``_typ``, ``_fast``
     - ``flow/handoff_model.tcl``, one OpenSTA session each, on the two
       netlists and the parasitics above

The target fills each level, merges the fill into the GDS, writes the
abstract with its pin tables and the two netlists, extracts both levels,
writes the four constraint files on the slow extraction, and then runs the
six model sessions. Each OpenROAD, OpenSTA and KLayout step leaves its log
in ``build/handoff/work/``. Written from the flat block, each model
session takes 128 to 182 s and 1.5 GB with four threads, and the whole
target took 1,150 s in run handoff-2.
``make handoff-compare`` then holds the timing model to flat timing (see
Model against flat timing below).

The parasitics are extracted as sign-off extracts them, with the kit's
OpenRCX rules, its cut resistances, and the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. The six files of run make-signoff-1
equal those that runs top-signoff-18 and partition-signoff-16 extracted,
line for line, apart from the date and, at the typical corner, the
capacitance unit written as ``1.0 PF`` in place of ``1 PF``. The
constraints are the committed SDC of each level and mode, read on the
extracted layout and written out again, so that the port budgets, which the
committed files place against the registers' mean clock arrival, stand as
reference pins and the written files read without the layout. The reasons
for each exception are in the committed files and in Timing budgets,
Exceptions.

Fill
~~~~

The flow places filler cells but no metal fill, so ``make handoff`` adds it.
OpenROAD's ``density_fill`` fills each level's database with the platform's
fill rules. The partition is filled on Metal1 to TopMetal1, since the top's
TopMetal2 straps cross it. The top is filled on Metal1 to TopMetal2 over the
L, 5 um clear of the notch's edges and of the seam between the two arms, and
over the partitions on TopMetal2 only, since their abstracts obstruct the
layers below. Each level's fill goes into its own cell of the flow's merged
GDS, so the four partition instances share one fill.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition fill shapes
     - Share of the partition's core
     - Top fill shapes
     - Share of the top's fill area
   * - Metal1
     - 3,847
     - 2.9%
     - 8,039
     - 1.2%
   * - Metal2
     - 3,944
     - 3.0%
     - 9,684
     - 1.4%
   * - Metal3
     - 3,457
     - 2.6%
     - 9,948
     - 1.4%
   * - Metal4
     - 13,098
     - 9.8%
     - 26,691
     - 3.8%
   * - Metal5
     - 11,869
     - 8.9%
     - 36,859
     - 5.3%
   * - TopMetal1
     - 4,018
     - 15.0%
     - 4,939
     - 3.5%
   * - TopMetal2
     -
     -
     - 21,291
     - 15.3%

The shapes and shares are those of run make-signoff-1, of fill alone
(1,335,036 um2 of partition core and 6,966,611 um2 of fill area at the
top). We have not run the kit's density rules or DRC on the filled GDS,
since sign-off's DRC reads the flow's unfilled ``final.gds``. The
parasitics and the timing model leave the fill out.

Outline
-------

The block's bounding box is 4,004.16 um by 2,188.62 um (8,763,585 um2, as
run top-signoff-18 measured the die). The notch is 1,601.76 um wide (40.0%
of the width) and 1,081.08 um high, and the L without it is 7,031,954 um2.
The abstract of run make-signoff-1 gives these corners of the L, from the
south-west corner counter-clockwise:

.. list-table::
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - south-west
     - 0.00
     - 0.00
   * - south-east
     - 4,004.16
     - 0.00
   * - north-east
     - 4,004.16
     - 2,188.62
   * - north-west of the east arm, the notch's north-east corner
     - 1,601.76
     - 2,188.62
   * - inner corner of the notch
     - 1,601.76
     - 1,107.54
   * - north-west of the south arm, the notch's south-west corner
     - 0.00
     - 1,107.54

``flow/handoff_lef.tcl`` finds the notch as the obstruction that the
floorplan puts on every layer in the die's north-west corner. The abstract
states the L in three ways:

* ``SIZE 4004.16 BY 2188.62``, the bounding box, as LEF requires.
* An obstruction on the tech LEF's ``OVERLAP`` layer, a polygon through the
  six corners above. Placers that take a block's outline from the
  ``OVERLAP`` layer see the L, and the front end can be placed in the notch
  without an overlap. A tool that reads ``SIZE`` alone sees a rectangle and
  would report the front end as an overlap.
* Routing obstructions on every layer that the block uses (Metal1 to
  TopMetal2), each as two rectangles, the south arm below y 1,107.54 um and
  the east arm east of x 1,601.76 um. The notch is free on every layer.

The pins stand under the obstructions, as in the partition's abstract, which
the top routed to with no violation. The supply pins are the top's
TopMetal2 straps and TopMetal1 straps (see Power).

Pins
----

The tables are written by ``make handoff`` (``flow/handoff_lef.tcl``) from
the released top's layout, in run make-signoff-1. The floorplan script
places the ADC pins from the partitions' pins and the notch's edges.
Positions are pin centres, along x on the notch's south edge and on the
south edge, and along y on the notch's east edge.

ADC channels 0 to 7 enter on the notch's south edge on Metal2, in order from
west to east, with pins 1.44 um apart. Channels 0 to 3 stand straight above
P0 and 4 to 7 above P1. Channels 8 to 15 enter on the notch's east edge on
Metal3, in order from south to north, with pins 2.52 um apart, from 20 um
above the notch's inner corner. Within a channel the bits run from bit 0 at
the first position. ``adc_clk`` is on the east edge next to the inner
corner, 5.04 um above the notch's south edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Bits
     - Edge
     - Layer
     - First bit (um)
     - Last bit (um)
   * - 0
     - ``adc_data[11:0]``
     - notch south
     - Metal2
     - 10.080
     - 25.920
   * - 1
     - ``adc_data[23:12]``
     - notch south
     - Metal2
     - 27.360
     - 43.200
   * - 2
     - ``adc_data[35:24]``
     - notch south
     - Metal2
     - 44.640
     - 60.480
   * - 3
     - ``adc_data[47:36]``
     - notch south
     - Metal2
     - 61.920
     - 77.760
   * - 4
     - ``adc_data[59:48]``
     - notch south
     - Metal2
     - 1297.440
     - 1313.280
   * - 5
     - ``adc_data[71:60]``
     - notch south
     - Metal2
     - 1314.720
     - 1330.560
   * - 6
     - ``adc_data[83:72]``
     - notch south
     - Metal2
     - 1332.000
     - 1347.840
   * - 7
     - ``adc_data[95:84]``
     - notch south
     - Metal2
     - 1349.280
     - 1365.120
   * - 8
     - ``adc_data[107:96]``
     - notch east
     - Metal3
     - 1127.540
     - 1155.260
   * - 9
     - ``adc_data[119:108]``
     - notch east
     - Metal3
     - 1157.780
     - 1185.500
   * - 10
     - ``adc_data[131:120]``
     - notch east
     - Metal3
     - 1188.020
     - 1215.740
   * - 11
     - ``adc_data[143:132]``
     - notch east
     - Metal3
     - 1218.260
     - 1245.980
   * - 12
     - ``adc_data[155:144]``
     - notch east
     - Metal3
     - 1248.500
     - 1276.220
   * - 13
     - ``adc_data[167:156]``
     - notch east
     - Metal3
     - 1278.740
     - 1306.460
   * - 14
     - ``adc_data[179:168]``
     - notch east
     - Metal3
     - 1308.980
     - 1336.700
   * - 15
     - ``adc_data[191:180]``
     - notch east
     - Metal3
     - 1339.220
     - 1366.940

Every other signal port is on the south edge within the spine, on Metal2,
0.48 um apart at the closest.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
   * - ``adc_clk``
     - 1
     - notch east
     - Metal3
     - 1112.580
     - 1112.580
   * - ``apb_paddr``
     - 12
     - south
     - Metal2
     - 2556.480
     - 2629.920
   * - ``apb_penable``
     - 1
     - south
     - Metal2
     - 2593.440
     - 2593.440
   * - ``apb_pprot``
     - 3
     - south
     - Metal2
     - 2630.400
     - 2631.360
   * - ``apb_prdata``
     - 32
     - south
     - Metal2
     - 2557.920
     - 2624.640
   * - ``apb_pready``
     - 1
     - south
     - Metal2
     - 2598.720
     - 2598.720
   * - ``apb_psel``
     - 1
     - south
     - Metal2
     - 2618.880
     - 2618.880
   * - ``apb_pslverr``
     - 1
     - south
     - Metal2
     - 2565.600
     - 2565.600
   * - ``apb_pstrb``
     - 4
     - south
     - Metal2
     - 2599.200
     - 2625.120
   * - ``apb_pwdata``
     - 32
     - south
     - Metal2
     - 2555.520
     - 2627.520
   * - ``apb_pwrite``
     - 1
     - south
     - Metal2
     - 2604.960
     - 2604.960
   * - ``clk_apb``
     - 1
     - south
     - Metal2
     - 2574.720
     - 2574.720
   * - ``clk_core``
     - 1
     - south
     - Metal2
     - 2631.840
     - 2631.840
   * - ``clk_ro``
     - 1
     - south
     - Metal2
     - 2590.560
     - 2590.560
   * - ``ro_data``
     - 64
     - south
     - Metal2
     - 2555.040
     - 2628.480
   * - ``ro_ready``
     - 1
     - south
     - Metal2
     - 2613.600
     - 2613.600
   * - ``ro_valid``
     - 1
     - south
     - Metal2
     - 2560.800
     - 2560.800
   * - ``rst_apb_n``
     - 1
     - south
     - Metal2
     - 2601.600
     - 2601.600
   * - ``rst_core_n``
     - 1
     - south
     - Metal2
     - 2584.320
     - 2584.320
   * - ``rst_ro_n``
     - 1
     - south
     - Metal2
     - 2614.080
     - 2614.080
   * - ``scan_en``
     - 1
     - south
     - Metal2
     - 2632.320
     - 2632.320
   * - ``scan_in``
     - 8
     - south
     - Metal2
     - 2632.800
     - 2636.160
   * - ``scan_out``
     - 8
     - south
     - Metal2
     - 2636.640
     - 2640.000
   * - ``sync_in``
     - 1
     - south
     - Metal2
     - 2600.160
     - 2600.160
   * - ``test_mode``
     - 1
     - south
     - Metal2
     - 2640.480
     - 2640.480

Clocks
------

The block takes three clocks. ``clk_core`` comes from the chip's reference
pad, ``clk_apb`` from the chip controller and ``clk_ro`` from the readout
serializer. The block makes the sample clock from ``clk_core`` and forwards
it to the ADC array on ``adc_clk``. In shift the test clock enters on
``clk_core`` and reaches every domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period (ns)
     - Register arrivals from the port, slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``
     - ``clk_core``
     - 8.333
     - 4.463 to 4.983
     - 2.859 to 3.190
     - 1.951 to 2.246
   * - ``clk_core`` (divided)
     - ``clk_smp``, made inside the block
     - 16.666
     - 4.412 to 4.806
     - 2.793 to 3.079
     - 1.895 to 2.116
   * - ``clk_apb``
     - ``clk_apb``
     - 40.0
     - 3.108 to 3.336
     - 1.918 to 2.107
     - 1.267 to 1.408
   * - ``clk_ro``
     - ``clk_ro``
     - 10.0
     - 2.451 to 2.953
     - 1.483 to 1.868
     - 0.938 to 1.253
   * - ``clk_core`` in shift
     - ``clk_scan``
     - 40.0
     - 4.406 to 5.004
     - 2.694 to 3.190
     - 1.760 to 2.246

The arrivals are flat across both levels at every register clock pin (run
make-signoff-1, ``make flat-clocks``), counted from the edge at the driver
that the block's constraints put on each port (``sg13g2_buf_4``). The
latest arrival is the block's insertion delay. The specification allows
5.1 ns from the block's clock port and 0.6 ns of skew in a domain, and
every figure of the table meets both. ``clk_scan`` in shift spreads over
0.598 ns at the slow corner, 2 ps inside its limit. The SRAM clock pins,
which the table leaves out, see ``clk_core`` up to 4.951 ns after the port
at the slow corner. Inside each partition the insertion delay is at most
2.392 ns on ``clk_core`` and 2.288 ns on ``clk_smp`` at the slow corner,
against 3.0 ns. The chip's tree should balance the ``clk_core`` port to the middle
of its window.

``clk_apb`` and ``clk_ro`` are asynchronous to ``clk_core`` and to each
other, and the chip's constraints must time them as separate clocks with
bounded crossings, as the block's do.

The block divides ``clk_core`` by two in the hub. ``clk_smp`` rises with every
second rising edge of ``clk_core``, and the two are timed as one clock. The
divider's output passes the sample mux (``u_smp_mux``) and leaves on
``adc_clk`` to the ADC array, through a branch that the top's clock tree
balances to the middle of the partitions' ``clk_smp`` window. In flat timing
with no driver on ``clk_core`` and no derate (run make-signoff-1, ``make
handoff-compare``), ``adc_clk`` rises 4.320 to 4.330 ns after the
rising ``clk_core`` edge at the slow corner, 2.722 to 2.729 ns at typical
and 1.849 to 1.855 ns at fast. These
figures leave out the port driver that the register arrivals above count,
so the two sets are not compared directly. The ADC array must launch
``adc_data`` on the rising edge of ``adc_clk``, with the data at the block
pins between 1.2 and 7.5 ns after that edge (the specification's).

In the scan shift mode every domain carries the test clock from
``clk_core``, and so does ``adc_clk``, which then rises 4.339 to 4.349 ns
after the ``clk_core`` edge at the slow corner (run make-signoff-1). The
partitions' ``clk_core`` and ``clk_smp`` pins see the test clock 2.184 to
2.538 ns after the port at the slow corner, with the driver and sign-off's
early and late derates. The two pins of one partition are at most 0.234 ns
apart, inside the 0.25 ns that the partition's shift constraints allow (run
make-signoff-1, and Timing budgets, Skew between the clock pins in shift).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Least time low
     - Release complete
   * - ``rst_core_n``
     - ``clk_core`` and ``clk_smp``, and the partitions through their own
       ``rst_core_n`` and ``rst_smp_n``
     - 320 ns with the clocks running
     - 3 ``clk_core`` cycles after the pin rises
   * - ``rst_apb_n``
     - ``clk_apb``
     - 320 ns with the clocks running
     - 3 ``clk_apb`` cycles after the pin rises
   * - ``rst_ro_n``
     - ``clk_ro``
     - 320 ns with the clocks running
     - 3 ``clk_ro`` cycles after the pin rises

The least time is 8 periods of the slowest clock, so that every other
domain's synchronizers see a reset and the far side's FIFO flush completes
(the specification's Resets section). No order is needed between the three,
and at power-up we hold all three low together.

Each of ``rst_core_n``, ``rst_apb_n`` and ``rst_ro_n`` may be asserted at any
time, alone or together, and is released through a synchronizer in its own
domain. After ``rst_core_n`` rises, the channels are disabled until
software writes ``ENABLE`` and ``APPLY``. During scan shift the tester holds
the three resets high.

Power
-----

The block has one supply, VDD at 1.2 V, with VSS. The chip grid connects to
the block's TopMetal2 straps at the east edge and at the south arm's west
edge, and to its TopMetal1 straps at the south edge and at the east arm's
north edge. The notch's edges carry no supply connection. Every strap is
4 um wide and ends on the block's edge. The feed points are the strap ends
in the top's sign-off configuration, 90 on VDD and 92 on VSS, which run
top-signoff-18 used:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - VDD straps, centres (um)
     - VSS straps, centres (um)
   * - East, x = 4,004.16
     - TopMetal2
     - 43, y = 31.78 to 2,148.58
     - 44, y = 15.78 to 2,182.98
   * - South arm's west, x = 0
     - TopMetal2
     - 22, y = 31.78 to 1,090.18
     - 22, y = 15.78 to 1,074.18
   * - South, y = 0
     - TopMetal1
     - 3, x = 2,603.2 to 2,704.0
     - 4, x = 1,276.8 and 2,587.2 to 2,688.0
   * - East arm's north, y = 2,188.62
     - TopMetal1
     - 22, x = 1,645.6 to 2,704.0
     - 22, x = 1,629.6 to 2,688.0

Straps of one net are 50.4 um apart. On the workload the block draws
131.0 mW at the typical corner in functional mode, 109 mA (run
top-signoff-18). That figure counts each partition with the 26.85 mW of
its own run (partition-signoff-16).

The specification allows a static drop of 3% of the supply on each rail,
36 mV, inside the block. A cell in a partition sees the top's drop at the
partition's pins plus the partition's own, so the block's limits give each
level 1.5% (18 mV). Sign-off holds each level's feed points at the supply.
For the top these are the strap ends above, and for the partition the 525
VDD and 575 VSS points where the top's TopMetal2 straps land on its
TopMetal1 pins. The chip's own drop up to the block's edges is outside
these figures, so the chip's IR budget must leave the block 3% of each rail
below the voltage at the feed points.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Drop (mV)
     - Drop (%)
     - Run
   * - Top
     - VDD
     - 2.51
     - 0.209
     - top-signoff-18
   * - Top
     - VSS
     - 5.79
     - 0.482
     - top-signoff-18
   * - Partition
     - VDD
     - 0.546
     - 0.046
     - partition-signoff-16
   * - Partition
     - VSS
     - 0.855
     - 0.071
     - partition-signoff-16

The worst drops of the two levels added together come to 3.06 mV (0.25%) on
VDD and 6.65 mV (0.55%) on VSS, so the block uses under a fifth of its 3%.

Software
--------

A typical start-up loads the template and the matrices with the channels
disabled (``LOAD_ADDR``, ``LOAD_DATA0``, ``LOAD_DATA1``, ``LOAD_WRITE``),
writes the per-channel registers, ``CONTROL`` and ``ENABLE``, and then writes
``APPLY``. Events are read from the readout port. The 32-bit timestamp field
wraps every 71.6 s at 60 MS/s, so software extends it from the counter less the
origin (``TIME_LOW`` to ``ORIGIN_HIGH``) or by counting wraps, since events leave in order of trigger count. A ``sync_in``
strobe restarts the field from about 0 between two events, and that drop is
not a wrap.

Scan test
---------

``test_mode`` and ``scan_en`` are low in functional mode and both high in
scan shift, which runs the test clock on ``clk_core`` at up to 25 MHz. In
test mode the three clock muxes pass ``clk_core``, the divider is bypassed
and the reset synchronizers pass the raw reset pins. Every flop is a scan
flop and every clock gate opens with ``scan_en``. In scan capture
(``test_mode`` high, ``scan_en`` low) the muxes still pass ``clk_core`` to
every domain.

Chain 2k and 2k+1 begin at ``scan_in[2k]`` and ``scan_in[2k+1]``, run through
the top's ``clk_apb``, ``clk_ro`` and ``clk_core`` flops (the top has no
``clk_smp`` flop), and continue through ``u_partition_k``'s chains 0 and 1 to
``scan_out[2k]`` and ``scan_out[2k+1]``. A lockup latch (``sg13g2_dllrq_1``,
open while its clock is low) closes each clock domain's segment, so a chain
crosses domains and partitions with half a test period of hold margin, and
``scan_out`` changes after the falling edge. The clock divider
(``u_clock_reset.u_smp_divider``) is on no chain. Its scan input comes from
its own output and its scan enable from ``scan_en``, so it holds its value
in shift.

The lengths are as the scan shift check traced them on the released
netlists in run make-signoff-1, where all eight chains shifted and compared.
Each partition has two chains, of 1,611 and 1,610 flops with 2 lockup
latches each.

.. list-table::
   :header-rows: 1

   * - Chain
     - Partition segment
     - Flops in all
     - Lockup latches in all
   * - 0
     - ``u_partition_0`` chain 0 (1,611 flops, 2 latches)
     - 2,342
     - 5
   * - 1
     - ``u_partition_0`` chain 1 (1,610 flops, 2 latches)
     - 2,341
     - 5
   * - 2
     - ``u_partition_1`` chain 0
     - 2,342
     - 5
   * - 3
     - ``u_partition_1`` chain 1
     - 2,341
     - 5
   * - 4
     - ``u_partition_2`` chain 0
     - 2,342
     - 5
   * - 5
     - ``u_partition_2`` chain 1
     - 2,341
     - 5
   * - 6
     - ``u_partition_3`` chain 0
     - 2,342
     - 5
   * - 7
     - ``u_partition_3`` chain 1
     - 2,334
     - 5

The tester shifts 2,342 cycles to load the longest chain.

Timing model and constraints
----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Block constraints
     - Timing model
     - Clocks at the block's ports
   * - func
     - 0, 0
     - ``tfp_top.func.sdc``
     - ``tfp_top_func_*.lib``
     - ``clk_core`` 8.333 ns, ``clk_apb`` 40 ns, ``clk_ro`` 10 ns, and
       ``clk_adc`` on ``adc_clk``
   * - shift
     - 1, 1
     - ``tfp_top.shift.sdc``
     - ``tfp_top_shift_*.lib``
     - ``clk_scan`` 40 ns on ``clk_core``

The block's constraints time the block itself, with the netlists and
parasitics, and state its port budgets (Timing budgets, Block port budgets).
The partition's constraints time the partition alone from
``tfp_partition.v``. A chip timer reads one mode's three models as the
block's corners. The two modes have different arcs and are read apart.

Each model is written by ``write_timing_model`` in an OpenSTA session with
one corner loaded. The session links the block flat from the two hand-off
netlists and reads each level's parasitics of that corner, as flat timing
does (``scripts/flat_timing/load.tcl``), and it stops if a loaded net has
no parasitics. The clocks are propagated. OpenROAD is not used for this,
since it links a hierarchy only with its ``-hier`` option, which it marks as
in development. The partitions' own timing views are not read either. Their
pin checks are scalar, so they miss the slow slew that the top's long ADC
wires bring to P2 and P3 (see Model against flat timing). The model holds
setup and hold checks on every input that reaches a register, and the
latest arrival after the clock edge at every output. What it leaves out or
changes:

* The clock ports have no driver, since the tool adds a port's driver to
  every arc. The data inputs keep the ``sg13g2_buf_4`` of the block's
  constraints, so each input check already holds that buffer's delay into the
  pin.
* No derate, uncertainty or clock reconvergence credit is in the model. The
  chip's constraints add them.
* Each output has one value per arc, the latest. The chip's hold checks on the
  block's outputs must use the earliest arrivals in the table below.
* A Liberty arc can only name a port, and ``clk_smp`` is made inside the
  block, so the models hold the sample mux on its test input, which the tree
  balances to the divider's output. The ADC inputs are then checked against
  ``clk_core``, and ``adc_clk`` has an arc from ``clk_core``.
* On ``adc_clk`` the tool also writes, for each clock edge, the transition
  that the edge does not make, as the other edge's arrival less this edge's
  time. A chip timer would take that negative delay as the earliest latency
  of the forwarded clock. ``flow/handoff_model.tcl`` keeps only the rising
  output on the rising edge and the falling output on the falling edge, and
  each of the six sessions of runs handoff-2 and make-signoff-1 dropped
  four tables there.
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
  ``clk_core`` are 0.807 and 4.690 ns for the rising edge at the slow
  corner (run make-signoff-1). We have not held them to the register arrivals.
  The chip's tree should take the Clocks table.
* The model has no ``VDD`` and ``VSS`` pins, since the netlists have no
  supply ports. The models written from the top's database listed both as
  inputs with no arcs.

In functional mode the chip's constraints therefore make ``clk_adc`` a clock
divided by two from ``clk_core`` at the block's ``adc_clk`` pin, give the
ADC inputs their budgets against it, and time them as the sample edge
captures them, one ``clk_smp`` period later, against the model's
``clk_core`` checks. The models of run make-signoff-1 put the rising edge of
``adc_clk`` 4.358 ns after ``clk_core`` at the slow corner, 2.745 ns at
typical and 1.871 ns at fast, with the 30 fF load. We tried the lines below on the slow model of
an earlier layout in a top of its own (run handoff-1), where setup was
captured on the second ``clk_core`` edge and hold on the launching edge. They
have not been run again on the current models.

.. code-block:: tcl

   create_generated_clock -name clk_adc -source [get_pins u_tfp/clk_core] \
     -divide_by 2 [get_pins u_tfp/adc_clk]
   set_input_delay -clock clk_adc -max 7.5 [get_pins u_tfp/adc_data*]
   set_input_delay -clock clk_adc -min 1.2 [get_pins u_tfp/adc_data*]
   set_multicycle_path -setup 2 -end -from [get_clocks clk_adc] -to [get_clocks clk_core]
   set_multicycle_path -hold 1 -end -from [get_clocks clk_adc] -to [get_clocks clk_core]

In that example the input delays stand on the block's pins, where the
specification gives them. At the chip they belong on the ADC array's outputs
or the chip ports that the timer starts from.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-compare`` (``scripts/handoff_compare/``) times each model in a
top that holds only the model, and both levels flat from the hand-off
netlists and parasitics with the block's constraints, in the same terms: no
derate, no driver on the clock ports, the inputs from an arrival of 0 against
their group's clock, and the outputs loaded with the constraints' 30 fF.
For each port it takes the input setup and hold as ``write_timing_model``
counts them (data delay against the capture clock's latency, with the
register's check time), and the earliest and latest arrival after the
launching edge at each output. The flat side counts ``clk_smp`` as
``clk_core`` and launches the ADC inputs on ``clk_smp``'s edges. The
comparison fails where a port's model figure is more than 0.05 ns (the hold
uncertainty) optimistic or more than 0.25 ns (the setup uncertainty of
``clk_core``) pessimistic, where a port has a figure on one side only, and
where a session cannot run or leaves a line it cannot read. The earliest
arrival is reported only. Unread inputs (``apb_paddr[1:0]``, ``apb_pprot``)
have no figure on either side.

The model is now written from the same netlists, parasitics and
constraints that the flat side reads, so the comparison no longer tests how
the block is read. It tests what the model keeps of it: input checks at the
constraints' input driver, one latest value for each output arc, the sample
mux's test input in place of the divider, and the forwarded clock.

Run make-signoff-1, functional mode, on the released layouts. Each cell gives the
group's worst figure from the model, then from flat timing, then the
largest difference at one port, model less flat, in ns. A larger setup,
hold or arrival is the pessimistic one. The ADC group's only output is
``adc_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Setup
     - Hold
     - Latest arrival
     - Earliest arrival
   * - slow
     - ADC
     - -1.320 / -1.301 / -0.019
     - 3.277 / 3.259 / +0.019
     - 4.358 / 4.330 / +0.028
     - 3.911 / 3.918 / -0.007
   * - slow
     - readout
     - 0.870 / 0.870 / +0.000
     - 1.044 / 1.044 / +0.000
     - 3.897 / 3.766 / +0.140
     - 3.338 / 3.221 / +0.122
   * - slow
     - APB
     - 9.828 / 9.828 / +0.000
     - 2.147 / 2.147 / +0.000
     - 4.899 / 4.756 / +0.145
     - 4.224 / 4.102 / +0.126
   * - slow
     - sync
     - -2.903 / -2.903 / +0.000
     - 3.042 / 3.042 / +0.000
     -
     -
   * - slow
     - scan
     - -1.593 / -1.593 / +0.000
     - 2.091 / 2.091 / +0.000
     - 6.619 / 6.601 / +0.135
     - 5.616 / 5.498 / +0.119
   * - typical
     - ADC
     - -0.762 / -0.752 / -0.010
     - 2.123 / 2.113 / +0.010
     - 2.745 / 2.729 / +0.016
     - 2.526 / 2.516 / +0.010
   * - typical
     - readout
     - 0.502 / 0.502 / +0.000
     - 0.653 / 0.653 / +0.000
     - 2.349 / 2.266 / +0.089
     - 2.051 / 1.979 / +0.075
   * - typical
     - APB
     - 5.586 / 5.586 / -0.001
     - 1.317 / 1.317 / -0.001
     - 2.976 / 2.888 / +0.092
     - 2.574 / 2.500 / +0.077
   * - typical
     - sync
     - -1.858 / -1.858 / +0.000
     - 1.953 / 1.953 / +0.000
     -
     -
   * - typical
     - scan
     - -1.017 / -1.017 / +0.000
     - 1.327 / 1.327 / +0.000
     - 4.328 / 4.316 / +0.087
     - 3.558 / 3.486 / +0.073
   * - fast
     - ADC
     - -0.477 / -0.465 / -0.013
     - 1.481 / 1.468 / +0.013
     - 1.871 / 1.855 / +0.016
     - 1.706 / 1.699 / +0.007
   * - fast
     - readout
     - 0.289 / 0.289 / +0.000
     - 0.438 / 0.438 / +0.000
     - 1.473 / 1.419 / +0.058
     - 1.320 / 1.270 / +0.050
   * - fast
     - APB
     - 3.328 / 3.328 / -0.001
     - 0.870 / 0.870 / +0.000
     - 1.908 / 1.852 / +0.059
     - 1.685 / 1.635 / +0.052
   * - fast
     - sync
     - -1.320 / -1.320 / +0.000
     - 1.378 / 1.378 / +0.000
     -
     -
   * - fast
     - scan
     - -0.685 / -0.685 / +0.000
     - 0.891 / 0.891 / +0.000
     - 2.977 / 2.970 / +0.056
     - 2.394 / 2.346 / +0.049

Every group is within the limits at every corner in both modes. The inputs
agree within 0.019 ns. On the ADC inputs that difference is the sample
mux's test input, through which the model reaches the ``clk_smp``
branches. It takes 0.018 to 0.019 ns off the setup and adds as much to the
hold at every ADC input at the slow corner (0.009 to 0.010 ns at typical,
0.012 to 0.013 ns at fast), so the model is optimistic on setup by that
much, inside the 0.05 ns allowed. The model's ``adc_clk`` is at most
0.028 ns later than flat timing. The outputs are up to 0.145 ns
pessimistic (``apb_prdata[0]`` at the slow corner), as they were when the
model was written from the partitions' views. We have not traced that
difference. Run handoff-2 compared the same model on main's earlier top
(run top-signoff-13), with the inputs within 0.013 ns.

Until handoff-2 the model was written from the top's database with the
partitions by their timing views. On main's layouts it then missed flat
timing on the ADC inputs of P2 and P3 (run own-checks-8), and on release
1.0's layouts by more (run own-checks-7). By partition, model less flat in
functional mode at the slow corner on main's layouts:

.. list-table::
   :header-rows: 1

   * - Partition (channels)
     - Setup, views (ns)
     - Setup, flat (ns)
     - Hold, views (ns)
     - Hold, flat (ns)
   * - P0 (0 to 3)
     - -0.004 to +0.009
     - -0.013 to -0.012
     - -0.009 to +0.008
     - +0.012 to +0.013
   * - P1 (4 to 7)
     - -0.015 to -0.005
     - -0.013 to -0.012
     - +0.005 to +0.019
     - +0.012 to +0.013
   * - P2 (8 to 11)
     - -0.276 to -0.123
     - -0.013 to -0.012
     - +0.128 to +0.259
     - +0.013
   * - P3 (12 to 15)
     - -0.272 to -0.151
     - -0.013 to -0.012
     - +0.156 to +0.258
     - +0.012 to +0.013

The ADC bits of P2 and P3 run from a repeater near the port over about
0.6 pF of the top's wire to the partition's pin. The flat path from ``adc_data[100]`` into P2 at the slow corner, from the
hand-off netlists and parasitics of run handoff-2:

.. code-block:: text

     1    0.082    0.151    0.109   11.938 ^ adc_data[100] (in)
                   0.152    0.000   11.938 ^ wire3507/A (sg13g2_buf_8)
     1    0.614    0.183    0.239   12.176 ^ wire3507/X (sg13g2_buf_8)
                   1.406    0.690   12.867 ^ u_partition_2/input7802/A (sg13g2_buf_1)
     2    0.012    0.118    0.404   13.270 ^ u_partition_2/input7802/X (sg13g2_buf_1)

The partition's input buffer sees 1.406 ns of slew and takes 0.404 ns. On
``adc_data[12]``, which reaches P0 over a short wire, P0's input buffer
sees 0.075 ns and takes 0.137 ns. The partition's timing view gives its pin a
scalar check that no input slew changes, so the model written from the
views missed that delay. On release 1.0's layouts a hold delay cell ahead
of the input buffer made it worse (run own-checks-7). The chip no longer
needs to derate the model's setup on these inputs.

Run make-signoff-1, shift mode, in the same terms. Every input and output is
timed against ``clk_scan``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Setup
     - Hold
     - Latest arrival
     - Earliest arrival
   * - slow
     - ADC
     - -1.320 / -1.320 / -0.001
     - 3.277 / 3.277 / -0.001
     - 4.358 / 4.349 / +0.009
     - 3.911 / 3.891 / +0.020
   * - slow
     - readout
     - -0.962 / -0.962 / +0.000
     - 2.876 / 2.876 / +0.000
     - 5.729 / 5.599 / +0.140
     - 5.171 / 5.053 / +0.123
   * - slow
     - APB
     - 8.268 / 8.268 / +0.000
     - 3.707 / 3.707 / +0.000
     - 6.459 / 6.316 / +0.145
     - 5.785 / 5.663 / +0.126
   * - slow
     - sync
     - -2.903 / -2.903 / +0.000
     - 3.042 / 3.042 / +0.000
     -
     -
   * - slow
     - scan
     - -3.153 / -3.153 / +0.000
     - 3.651 / 3.651 / +0.000
     - 6.619 / 6.601 / +0.135
     - 5.616 / 5.498 / +0.119
   * - typical
     - ADC
     - -0.762 / -0.762 / +0.000
     - 2.123 / 2.123 / +0.000
     - 2.745 / 2.739 / +0.006
     - 2.526 / 2.511 / +0.015
   * - typical
     - readout
     - -0.633 / -0.633 / +0.000
     - 1.789 / 1.789 / +0.000
     - 3.485 / 3.401 / +0.089
     - 3.186 / 3.115 / +0.075
   * - typical
     - APB
     - 4.619 / 4.619 / -0.001
     - 2.284 / 2.284 / +0.000
     - 3.942 / 3.855 / +0.093
     - 3.541 / 3.467 / +0.077
   * - typical
     - sync
     - -1.858 / -1.858 / +0.000
     - 1.953 / 1.953 / +0.000
     -
     -
   * - typical
     - scan
     - -1.984 / -1.984 / +0.000
     - 2.294 / 2.294 / +0.000
     - 4.328 / 4.316 / +0.087
     - 3.558 / 3.486 / +0.073
   * - fast
     - ADC
     - -0.477 / -0.477 / +0.001
     - 1.481 / 1.481 / -0.001
     - 1.871 / 1.867 / +0.004
     - 1.706 / 1.696 / +0.010
   * - fast
     - readout
     - -0.483 / -0.483 / +0.000
     - 1.210 / 1.210 / +0.000
     - 2.244 / 2.190 / +0.058
     - 2.091 / 2.041 / +0.050
   * - fast
     - APB
     - 2.672 / 2.672 / +0.000
     - 1.526 / 1.526 / -0.001
     - 2.564 / 2.508 / +0.059
     - 2.341 / 2.291 / +0.052
   * - fast
     - sync
     - -1.320 / -1.320 / +0.000
     - 1.378 / 1.378 / +0.000
     -
     -
   * - fast
     - scan
     - -1.341 / -1.341 / +0.000
     - 1.547 / 1.547 / +0.000
     - 2.977 / 2.970 / +0.056
     - 2.394 / 2.346 / +0.049

In shift the ADC inputs agree within 0.001 ns, since flat timing also takes
the test clock through the sample mux's test input there.

Hold buffers and hold slack
---------------------------

The specification's limits are hold buffers under 10% of the standard-cell
area in each partition and in the top, and hold met in both modes at the
slow, typical and fast corners. The shares and the flat figures are those
of run make-signoff-1 (``make hold-buffers``). At the top the share counts
the 1,041 ``shift_hold`` delay cells of the patch stage with the resizer's
hold buffers. The flat figures time both levels flat from the sign-off
netlists and parasitics, with the partition's endpoints counted for the
partition. The sign-off figures are each level's own whole run, the
partition alone against its port budgets (run partition-signoff-16) and the
top with the partitions by their timing views (run top-signoff-18). Those
views are an abstract model of the partition, so the top's sign-off figures
are estimates, and the flat ones are the figures to take.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Corner
     - Flat, func (ns)
     - Flat, shift (ns)
     - Sign-off, func (ns)
     - Sign-off, shift (ns)
   * - partition
     - 778 cells, 2.24%
     - slow
     - +0.108
     - +0.108
     - +0.108
     - +0.108
   * -
     -
     - typical
     - +0.099
     - +0.099
     - +0.097
     - +0.097
   * -
     -
     - fast
     - +0.048
     - +0.048
     - +0.046
     - +0.041
   * - top
     - 1,583 cells, 3.29%
     - slow
     - +0.129
     - +0.129
     - +0.129
     - +0.129
   * -
     -
     - typical
     - +0.121
     - +0.121
     - +0.121
     - +0.121
   * -
     -
     - fast
     - +0.061
     - +0.025
     - +0.061
     - +0.025

Every figure meets its limit. The worst flat hold is +0.025 ns at the top
in shift at the fast corner. Of the top's hold cells, 1,264 serve shift
alone (223 from the shift stage and 1,041 from the patch stage): the
configuration image and command registers, clocked on ``clk_core``, capture
straight from APB registers, and in shift the two clock paths share only
the port's root buffer, so sign-off's derates on their 1.8 ns at the fast
corner leave less than the registers' hold margin.

What is not signed off or not passing
-------------------------------------

Both levels read SIGNOFF PASS in their whole runs (runs
partition-signoff-16 and top-signoff-18) and in their release runs (runs
partition-signoff-17 and top-signoff-19), and every check of our own passes
on the same layouts (run make-signoff-1). What the chip team should know:

* ``clk_scan`` in shift passes its 0.6 ns skew limit by 2 ps at the slow
  corner (0.598 ns). The readout domain's tree spreads over 0.50 ns there.
  Shift timing passes flat at every corner, so the figure costs no check,
  but it has no margin.
* The timing model gives one clock-to-output value per arc, and its clock
  tree path arcs on ``clk_core`` are not the register arrivals.
* The filled GDS has had no DRC and no density check, and the parasitics
  leave the fill out.
* The kit's TopMetal2 spacing rule for wide lines (TM2.bR) does not flag two
  wide lines 4 um apart in our test, so our own check measures that rule on
  the final layout. No TopMetal2 line of the block is wider than 5 um (run
  make-signoff-1).
