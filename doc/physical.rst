Physical design
===============

The partition is hardened once and placed four times in the top. Both levels
are built by the flow in ``flow/``, one OpenROAD script per stage, from the
synthesized netlist to a placed and repaired database. This note derives the
floorplan sizes, the power grid and the pin placement, and gives the figures
of the runs that fixed them. The run records are in ``runs/``.

Partition floorplan
-------------------

Sizing
~~~~~~

Utilization is standard-cell area over the core less the macros and their
halos. We size the core so that it is 52% when placement starts, which is the
area after synthesis with ABC's buffers removed and every flop replaced by its
scan flop.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Cells after synthesis (LANES = 2), ABC buffers removed
     - 28,132
     - place-both-1
   * - Standard-cell area, scan flops in
     - 439,918 um2
     - place-both-1
   * - Free area for 52%
     - 845,996 um2
     - derived
   * - Macros with 15 um halos, clipped at the core edges
     - 480,268 um2
     - partition-size
   * - Core area needed
     - 1,326,264 um2
     - derived

The planned size of 14,500 cells is well below the measured count, so the
partition is larger than the first estimate of 1.1 mm2.

The width is set by the routing past the SRAM column. The 512x64 and 64x64
SRAMs are 784.48 um wide and the ring SRAMs 702.83 um, and their obstructions
cover Metal1 to Metal3 and most of Metal4, so almost no vertical track
crosses them. With a core of 915.36 um and the column flush with the west
edge, the corridor east of it was 116 um wide beside the matrix SRAM, and
global routing overflowed by 3,176 gcells, most of them on nets left
straight over the macros (run partition-floorplan-2). A 1,200 um core left
881 (variant h). Its guides showed 46 nets over the SRAMs, nearly all
between a register in the ring channel and a gate straight north or south of
it, because the ring channel had only its east mouth as a way out (run
partition-floorplan-3).

The matrix and ring SRAMs therefore stand 60.48 um east of the core's west
edge (126 sites; at 40.32 um the strip of rows west of their halos held no
TopMetal1 VDD strap, and the grid stage stopped with PDN-0179), which opens
a second corridor from the fit engine band to the pin band. The template
SRAM stays on the south edge, where nothing crosses it. The core is
1,248 um wide (2,600 sites), so that the east corridor keeps its width, and
global routing then has no overflow (run partition-floorplan-3, wA). The
height follows from the area:

* 1,326,264 um2 / 1,248 um = 1,062.7 um.
* 283 rows of 3.78 um give 1,069.74 um of core (1,335,036 um2).
* Earlier sizings gave 368 rows at 915.36 um (partition-size), 384 rows once
  the pipelined engine and the synthesis that keeps fast adders were in
  (partition-synth-2), and 293 rows at 1,200 um (partition-floorplan-2).

The die adds 4.8 um on the east and west and 3.78 um on the north and south,
which leaves room for the pins, so the partition outline is 1,257.6 um by
1,077.30 um (1,354,812 um2, as signoff measures it in run
partition-signoff-1).

Bands
~~~~~

Every SRAM in the kit has its signal pins on its south edge (Metal2) and its
supply pins on Metal4 near its east end. R0 therefore turns the pins down and
MX turns them up. The template SRAM is placed against the core's west edge and
the other three 60.48 um east of it, and the bands are, from north to south:

.. list-table::
   :header-rows: 1

   * - Band or macro
     - Orientation
     - Height (um)
     - Logic it faces
   * - Pin band: capture, trigger queue, ports
     -
     - 160.0
     -
   * - Ring SRAM 0 (``u_ring_sram_0``)
     - R0, pins down
     - 136.97
     - ring channel
   * - Ring channel: ring writer and window loader, with two halos
     -
     - 110.0
     -
   * - Ring SRAM 1 (``u_ring_sram_1``)
     - MX, pins up
     - 136.97
     - ring channel
   * - Two halos, no pins on either side
     -
     - 30.0
     -
   * - Matrix SRAM (``u_matrix_sram``)
     - R0, pins down
     - 64.36
     - fit engine band
   * - Fit engine band, with two halos
     -
     - 225.1
     -
   * - Template SRAM (``u_template_sram``)
     - MX, pins up
     - 191.34
     - fit engine band

The fit engine band takes what is left after the other bands. The east
corridor, 402.6 um wide beside the matrix SRAM, and the west corridor,
60.48 um wide with the SRAMs' halo, join the pin band, the ring
channel and the fit engine band. Rows within 15 um of a macro are removed, so the halos hold no
cells. The macros are found by master name and instance path
(``*u_ring_sram_0*`` and so on), and the flow stops if a pattern matches no
macro or more than one.

Pins
~~~~

* The 48 ADC inputs are on the west part of the north edge, on Metal2, in bit
  order from 5.28 um at a 1.44 um pitch (three tracks), so that they end at
  72.96 um. At the top, P1's ADC pins then lie under the notch, whose south
  edge ends 82.56 um east of P1's west edge, and each ADC port stands straight
  above its pin. Left to the pin placer, the pins fell between 458 and 493 um
  out of order: the top's channel between P2 and P3 overflowed where the 96
  nets met them, and 39 of P1's ports stood east of the notch, off the block's
  outline (run top-final-1).
* Each signal input but the clocks has an antenna diode
  (``sg13g2_antennanp``) fixed in the row at its pin before placement (85
  diodes). The partition's abstract gives its pins no gate area, so the top's
  antenna check cannot see a long top wire into one of them (see Diodes at
  macro pins).
* The core-side pins (clocks, resets, configuration, results, status, test)
  are on the north part of the east edge, in the 220 um below a point 20 um
  from the north-east corner, on Metal3.

With these edges the partition stands unrotated or mirrored in the top (see
below) and its core-side pins face the spine or the top region.

Partition power grid
--------------------

The partition has one supply, VDD with VSS. The SRAM pins ``VDD!`` and
``VDDARRAY!`` join VDD and ``VSS!`` joins VSS.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - east-west
     - 0.44
     - 3.78
     - rails
   * - Metal5
     - east-west
     - 1.2
     - 52.92
     - straps in the middle of a row, VDD and VSS 11.34 um apart
   * - Metal5 over SRAMs
     - east-west
     - 2.0
     - 12.0
     - macro grid, crosses the SRAMs' Metal4 supply pins
   * - TopMetal1
     - north-south
     - 4.0
     - 50.4
     - straps, the partition's supply pins

The rails and the Metal5 straps both run east-west, so the rails are joined to
TopMetal1 by via stacks. A Metal5 strap over a rail, or one 2 um wide beside
the stacks, cuts that rail off from every TopMetal1 strap, and pdngen then
stops with PDN-0179 (run partition-grid). The core straps are therefore
1.2 um wide and centred between rails. Over the SRAMs there are no rails, so
the macro grid uses 2 um straps at a 12 um pitch. The pitch must be below the
height of the shortest supply pin region, which is ``VDDARRAY!`` of the
64x64 SRAM at 18.9 um, so that each region gets a strap of its own net.

In the top, every TopMetal2 strap that crosses one of these pins joins it, so
each TopMetal1 pin is fed every 50.4 um along its length. These landings are
the partition's feed points at sign-off (see IR drop below).

Top floorplan
-------------

Outline
~~~~~~~

The block is an L around the analog front end in the north-west notch. The
partition outline fixes the south arm and the east arm:

* Width: three partitions, the 29.76 um channel between P0 and P1 and the
  192 um spine, 3,994.56 um of core and 4,004.16 um of die.
* Height: two partitions and the 26.46 um channel between P2 and P3,
  2,181.06 um of core and 2,188.62 um of die.
* Notch: 40% of the die's width from its west edge, 1,601.76 um on the site
  grid (40.0%), and 1,081.08 um high (49.4% of the height), from the strip
  above P0 and P1 to the north edge. The requirements give about 40% of the
  width and half the height.
* Top region: what the notch leaves between its east edge and P3, 1,140.0 um.
  The two event FIFO SRAMs and the ADC pins of channels 8 to 15 move with the
  notch's east edge.

At a notch of 1,527 um the buffers at P0's core-side pins lay about 560
sites from the nearest row, beyond the legalizer's reach (DPL-0036, run
top-final-1). The strip between the notch and P0 and P1 is therefore no
longer blocked along its whole length (see Entry rows below).

Channels and spine follow the routing (run top-route-1). With 19.2 and
18.9 um channels and the partition's layer adjustments, a channel held 48
upright tracks for bundles of 94 and 96 nets, and global routing overflowed
in every channel and then over the partitions. The channels are now 29.76 and
26.46 um, under the 30 um limit (26.46 um is 7 rows; 28.35 um put P3 outside
the core, which is a whole number of rows), the top's adjustments are 0.2,
0.2, 0.05 and 0.05 on Metal2 to Metal5, and the spine is 192 um instead of
the plan's 140, since its north part, where the core-side nets of P1 and P2
join the south-edge I/O, overflowed at 140 um. With the partition's ADC pins
at the east end of the channel between P2 and P3, as the plan has them, all
96 ADC nets of P2 and P3 run that channel's full length, and with 20% and 5%
reserves on Metal3 and Metal5 global routing left one of them over P3. So at
the top Metal3 and Metal5, the horizontal layers, keep no reserve
(``flow/channels.tcl``); global routing then left no overflow (run
top-final-2).

The bounding box is 4,004.16 um by 2,188.62 um, 8,763,303 um2, and the L
without the notch is 7,277,107 um2. This is the outline for the limits'
die_area_um2 goal at the partitions' 52% starting utilization.

The bounding box is wider than the planned 2.95 mm by 2.46 mm because the
partition is 1.26 mm wide and 1.08 mm tall, not 0.92 mm by 1.20 mm, and the
channels and spine are wider than planned.

OpenROAD's die is a rectangle. The die is the L's bounding box, and the notch
is covered by a placement blockage, by routing obstructions on Metal1 to
TopMetal2 and by the removal of its rows. signoff reads the die from
``getDieArea``, which is the bounding box, so ``die_area_um2`` is the
bounding box with the notch included. The notch covers 1,731,631 um2 of it,
so the L itself is 7,031,954 um2. That is the figure to compare with the
chip's allocation.

Partitions and channels
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Core-side pins face
   * - ``u_partition_0`` (P0)
     - R0
     - the channel between P0 and P1, the far partition
   * - ``u_partition_1`` (P1)
     - R0
     - the spine
   * - ``u_partition_2`` (P2)
     - MY
     - the spine
   * - ``u_partition_3`` (P3)
     - R180
     - the top region, at its east side near its south end

The ADC pins of P0 and P1 lie under the notch, and those of P2 and P3 face
each other across the channel between them. The channels between P0 and P1
and between P2 and P3 carry placement blockages and stay plain. A 15 um halo
without rows surrounds every partition and SRAM, so the spine holds 110 um of
rows.

Entry rows
~~~~~~~~~~

Every top port has a buffer, and the ADC ports of channels 0 to 7 stand on
the notch's south edge straight above their pins on P0 and P1, so their
buffers must stand in the 26.46 um strip between the notch and the two
partitions. The nets from P0's core-side pins leave the channel between P0
and P1 at its north end and run east along the strip to the top region, and
their repair buffers and P0's clock repeaters must stand there too. The
floorplan script lays five rows in the strip, from two rows above the
partitions' edge to the notch, in two segments that it finds from the placed
partitions:

* over P0's ADC pins, 10 um beyond them on each side;
* from 40 um west of the channel's mouth to the notch's east edge, which
  takes in P1's ADC pins and joins the top region's rows.

The rest of the strip keeps its placement blockage. The entry rows are
blocked too through global placement, which otherwise filled them with the
top's logic so that the strip's east end overflowed in global routing, and
they open before legalization (``open_level_rows``), which then brings the
timing-driven placer's buffers at P0's core-side pins into them. The ADC
ports of channels 8 to 15 get their buffers in the top region's rows beside
the notch's east edge.

The two event FIFO SRAMs stand against the notch at the top region's north
edge. The lower one is MX (pins up) and the upper one R0 (pins down), and they
face each other across a 40 um pin channel. The region below them is open for
the traffic between the spine, the ADC ports of channels 8 to 15 and P3's
core-side pins. With the notch at 40% and the pair 260 um above the strip, as
before, it left a corridor of 407 um beside it on Metal2 to Metal4, and global
routing ended with overflow (run top-final-5).

Pins
~~~~

* ADC channels 0 to 7 (``adc_data[95:0]``) are on the notch's south edge,
  Metal2, each straight above its pin on P0 (channels 0 to 3) or P1 (4 to 7),
  which the floorplan script reads from the placed partitions. The script
  stops if a port would lie east of the notch's south edge.
* ADC channels 8 to 15 (``adc_data[191:96]``) are on the notch's east edge,
  Metal3 at a 2.52 um pitch, from 20 um above its south end. ``adc_clk`` is
  at the inner corner.
* Every other pin (readout, APB, clocks, resets, sync and test) is on the
  south edge within the spine, on Metal2 and Metal4.

The notch's edges lie inside the rectangular die, so the ADC pins are placed
one by one with ``place_pin`` and the rest by the pin placer.

Top power grid
--------------

* Metal1 rails in the top region and the spine, joined to TopMetal1 by via
  stacks.
* TopMetal1 straps north-south outside the partitions, 4.0 um wide at a
  50.4 um pitch.
* TopMetal2 straps east-west over the whole block, 4.0 um wide at a 50.4 um
  pitch, with VDD and VSS 12 um apart. They are joined to each partition's
  TopMetal1 pins and to the top's TopMetal1 straps.
* Metal5 straps over the FIFO SRAMs as in the partition.

The TopMetal2 straps are narrower than 5 um, so the kit's wider spacing for
wide lines that run side by side for over 50 um does not apply to them. No
strap crosses the notch.

The top's one routing fault lies where this grid meets the busiest corner:
at P1's north-east corner the spine's nets from the south-edge I/O and from
P1's core-side pins turn west into the top region, through the 15 um halos
around the partition, and a VDD strap (TopMetal1 at x 2550.8 to 2554.8 um)
stands in the east halo with its first via stack on the rail at y 1096 um,
beside the VSS strap at x 2585.2 um with a stack on every VSS rail. Global
routing, with no reserve on Metal3 and Metal5 at the top, sees no overflow
there, and detailed routing leaves 144 violations after ten iterations (run
top-final-2); rerouting the nets there by ECO left more (run top-eco-1).
Detailed routing with 30 iterations in place of ten gets through: 144
violations after iteration 10, 7 after 14 and 4 after 20 (run top-dr-1),
iterations 10 to 13 taking about 25 minutes each. The top's floorplan now
keeps cells out of a square 40 um beyond P1's north-east corner and its
halos (``corner_keepout``), so that the turning nets meet no pins there, and
its final stage allows 30 iterations.

The antenna rounds after that routing meet the same corner. Each round puts
diodes beside the gates of the nets over the ratio, and detailed routing
reroutes those nets, many of which cross the corner. In the session that
had routed the block, the first round's reroute came to 85 violations in six
iterations, all within 200 um of P1's north-east corner, and then took over
an hour an iteration (run rebuild-1). From the database saved after routing,
in a session of its own, the same round came to one violation in six
iterations (run rebuild-2), a Metal2 short at the corner between two nets
that turn there, which further passes did not remove. The top's final stage therefore runs in two
sessions (``SPLIT_FINAL`` in the Makefile): detailed routing, which saves
``final_routed.odb``, and the antenna rounds. Each round's reroute stops
after five iterations, and detailed routing then runs again while
violations are left, up to three times. A pass that follows one without
progress first takes the wires off the nets that the routing report names,
where they are at most ten; taking them off all 61 named nets at once gave
160 violations for 85 (run rebuild-2). The partition's ECO stage ends with
the same passes where its last round leaves violations.

IR drop
-------

The specification allows a static drop of 3% of the 1.2 V supply on each
rail, 36 mV. A cell in a partition sees the top's drop at the partition's
pins plus the partition's own, so the limits give each level 1.5% (18 mV).
Sign-off judges each level on its own layout at the workload's power, at the
typical corner, with ideal supplies at the feed points that its
configuration gives.

Feed points
~~~~~~~~~~~

TopMetal2 is the kit's top layer, so the chip grid reaches the block only at
its edges. The integration notes (Power) name the edges:

* At the top, the TopMetal2 straps at the east edge and at the south arm's
  west edge, and the TopMetal1 straps at the south edge and at the east arm's
  north edge. These are the strap ends that lie on the die's edge, 90 on VDD
  and 92 on VSS (run top-signoff-11). TopMetal1 reaches the south edge only
  in the spine (three straps of each net) and in the channel between P0 and
  P1 (one VSS strap).
  The notch's edges lie inside the die and carry no feed.
* In a partition, each crossing of a top TopMetal2 strap with a TopMetal1 pin
  of the same net. P0, P1 and P2 see the same points, 525 on VDD and 550 on
  VSS. In P3 (R180) they lie 8.26 um further north in the partition's
  coordinates, and one more VSS strap crosses (575 points). The two sets give
  the same drop within 3 uV (runs ir-feed-2 and ir-feed-3). We give sign-off
  those of P3, whose drop is the larger.

``flow/feed_points.tcl`` writes both lists from the top's routed database
into ``signoff/tfp_top.feed.toml`` and ``signoff/tfp_partition.feed.toml``,
which the two configurations include::

   ODB=build/tfp_top/final.odb OUT=signoff/tfp_top.feed.toml \
     openroad -no_splash -exit flow/feed_points.tcl
   ODB=build/tfp_top/final.odb INSTANCE=u_partition_3 \
     OUT=signoff/tfp_partition.feed.toml openroad -no_splash -exit flow/feed_points.tcl

A point that lies on no wire of its net stops sign-off's IR check, so the
lists must be written again when the grid or the partitions' places change.

Strap width
~~~~~~~~~~~

The block draws 129.4 mW on the workload (run top-signoff-6), 108 mA. Each
partition counts with the 26.32 mW of its own run, 21.9 mA, and the top's
own cells draw 19.75 mW in the east arm and 4.39 mW in the spine (run
ir-feed-1). We size the TopMetal2 straps on the two longest paths, with the
load spread evenly along each strap and no help from TopMetal1
(0.0145 ohm per square, 4 um wide):

.. list-table::
   :header-rows: 1

   * - Path
     - Length (um)
     - Fed at
     - Current per strap (mA)
     - Resistance (ohm)
     - Drop (mV)
   * - South arm, P0 to P2 and the spine, 22 VDD straps
     - 4,004
     - both ends
     - 3.15
     - 14.5
     - 5.7 (I R / 8)
   * - East arm, P3 and the top region, 21 VDD straps
     - 2,627
     - east end
     - 1.83
     - 9.5
     - 8.7 (I R / 2)

The east arm's estimate reaches the 18 mV budget at a width of 1.9 um, so the
4 um straps keep a margin of two and need no widening. They also stay below
the 5 um at which the kit's TM2.bR spacing (5 um beside a wider line over a
parallel run of 50 um) applies. ``scripts/tm2_spacing`` finds no TopMetal2
part wider than 5 um and no violation on the layout of run top-final-3
(runs own-checks-4 and ir-feed-1). The measured drop is well below the
estimate, because the top region's TopMetal1 straps carry its current from
the north edge and P3's current enters near the east edge.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Drop (mV)
     - Drop (%)
     - Worst instance
     - Run
   * - Top
     - VDD
     - 2.47
     - 0.206
     - ``clkbuf_6_3_0_clk_core_regs`` (1629.36, 1178.85)
     - ir-feed-1
   * - Top
     - VSS
     - 2.47
     - 0.206
     - ``hold21735`` (1392.2, 1122.45)
     - ir-feed-1
   * - Partition
     - VDD
     - 0.569
     - 0.047
     - ``clkbuf_0_clk_core`` (727.92, 672.332)
     - ir-feed-3
   * - Partition
     - VSS
     - 0.558
     - 0.047
     - ``clkbuf_leaf_165_clk_core_regs`` (1238.16, 374.609)
     - ir-feed-3

The top's worst drop lies in the south-west part of the top region, by the
notch, which is farthest from the east and north edges. At the partitions'
pins the top's drop is 1.87 mV on VDD and 1.58 mV on VSS at P1, and at most
1.11 mV elsewhere. Added to the partition's own, the worst cell in a
partition sees 2.44 mV on VDD (0.20%) against the rail's 36 mV. With ideal
supplies on every pin shape, the drops were 0.073% at the top (run
top-signoff-6) and 0.047% in the partition (run partition-signoff-7).

The top's figures are from the layout of run top-final-3, which holds the
partition of runs partition-route-7 and -8. The partition's are from the
signed-off layout of run partition-route-11.

Partition views
---------------

The top reads the partition as a hardened block. ``make views-partition``
writes its abstract (``write_abstract_lef -bloat_occupied_layers``) and one
timing model per corner (``write_timing_model``) from the routed partition
database, extracted as sign-off extracts it: the kit's OpenRCX rules, its cut
resistances (20 ohm on Via1 to Via4), and the capacitance times 1.12 at the
slow corner and 0.88 at the fast one. With the platform's cut resistances and
nominal capacitance, the slow view gave a clk_core tree of 1.23 to 1.98 ns and
flat timing on sign-off's parasitics 2.1 to 2.6 ns, and the top's registers
were balanced 0.6 ns early (run own-checks-1); the extracted view gives 1.91 to
2.48 ns on the same database. Each corner runs in its own OpenROAD session. With several corners
loaded, every view gets the slow clock-to-output. The abstract blocks Metal1
to TopMetal1 over the whole partition apart from its pins, so the top routes
signals only in the channels and the spine and its TopMetal2 straps pass
over the partitions.

The top's clock tree needs the partition's own insertion delay, so its views
must come from a database with the partition's tree, timed with propagated
clocks. Such a view has it in every clock-to-output, setup and hold arc and as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pins
(run top-cts-1).

Top clock tree
--------------

The tree builder would put the partitions' clock pins, the SRAMs, the clock
gates and the clock muxes' test inputs on one macro tree and delay every
register, the divider among them, to the latest of them. The top's stage
(``flow/tfp_top/cts.tcl``) therefore builds only the register trees with the
tree builder and gives the other clock pins branches of their own:

* A ``sg13g2_buf_16`` beside the ``clk_core`` port drives everything on the
  port's net. Without it the port drove 265 fF of tree roots and test inputs,
  and its 0.43 ns ramp cost the first stage 0.16 ns more (run
  top-signoff-6). It goes in after the tree builder, which builds nothing
  below a net that already holds a buffer (CTS-0105).
* A trunk runs from the root buffer up the spine to the divider in the hub,
  with a repeater every 700 um along a path over the rows. The sample mux's
  test input and a repeater for ``clk_core`` hang on its end. The ``clk_core``
  repeater is delayed to the arrival at the ``clk_smp`` repeater beside the
  sample mux, so both clocks set out for the partitions together and each
  partition branch only makes up for its own length. Before, every
  ``clk_core`` branch carried seven to ten balance buffers for the divider's
  and the mux's delay, and their extracted delay ran up to 0.2 ns over the
  estimate.
* The eight partition pins are balanced to the latest of them. The top's
  ``clk_core`` registers are delayed at the root of their tree until their
  mean lies in the middle of the partitions' ``clk_core`` window from the
  views, that is the pins' arrival plus half the sum of the two clock tree
  path arcs.
* ``adc_clk`` is balanced to the middle of the partitions' ``clk_smp``
  window, which holds the capture registers.
* Each SRAM clock joins an ungated net of its register tree and is balanced
  to 0.2 ns before its domain's mean, or 0.2 ns before the earliest register
  that launches into that SRAM port where that is earlier. The SRAM's hold
  time is 0.95 ns at the slow corner, and the FIFO's write clock, balanced to
  the mean alone, came 0.4 ns after the register that drives ``A_DIN[29]``
  (hold -0.164 ns, run top-signoff-6).
  The pin hangs from that net on a branch of repeaters of its own, a
  ``sg13g2_buf_16`` every 700 um with the first beside the net's driver, and
  the net is chosen early enough for the branch's delay: a branch that
  arrives after the target is taken out and the search asks for a net
  earlier by the branch's delay. Wired straight to the net, both FIFO SRAMs'
  ``B_CLK`` pins put 0.29 pF of wire on a ``clk_ro`` net 1,250 um away, the
  about 75 readout registers under it came 0.3 ns behind the rest of their domain,
  and ``clk_scan`` in shift spread over 0.598 ns at slow against 0.6 (run
  make-signoff-1); with the branches it spreads over 0.562 ns (run
  sram-branch-1).
* In shift the APB and readout trees get the ``clk_core`` mean through their
  muxes' test inputs, and the sample mux's test input matches the divider's
  output. The divider itself stays out of the scan chains (``flow/scan.tcl``)
  and holds its value while ``scan_en`` is high: it is clocked at the hub,
  4.3 ns ahead of the registers, and a chain through it turned that into
  skew in shift (run own-checks-4).

Clock wire estimate
~~~~~~~~~~~~~~~~~~~

The balance is only as good as the flow's estimate of the branches. Sign-off's
extraction of run top-signoff-6 read a 700 um repeater span at 0.17 to 0.19 ns
where the flow's clock wire model (Metal2's resistance and 1.5 times the
platform's capacitance, as for signals) gave 0.36 ns. The long branches were
therefore over-estimated and padded too little, the balance chains
under-estimated, and the partitions' ``clk_core`` pins came out 0.22 ns apart.
Metal4's resistance and capacitance per um, without the scale, come within
15% of the extraction on the trunk, the branches and the balance chains, so
the top's stages estimate clock wires with them (``clock_wire_rc``).

Leaf trim
~~~~~~~~~

The tree builder balances gated branches against free ones only coarsely. In
the partition the window gate's branch arrived 0.4 ns ahead of the latest
leaves, and ``clk_core`` spread over 0.66 ns at the tree stage, which alone
filled the 0.6 ns that the whole block may spread. After the tree, each leaf
net whose earliest register lies more than 0.35 ns ahead of the clock's latest
register gets a ``sg13g2_buf_2`` in front of its early registers, in up to
three passes (``trim_early_leaves`` in ``flow/clocks.tcl``). In the partition
this took 132 buffers and brought ``clk_core`` from 0.66 to 0.37 ns at the
tree stage with the insertion delay unchanged (2.725 ns). The top trims its
``clk_core``, ``clk_apb`` and ``clk_ro`` leaves the same way.

A trim buffer first stood at the driver of its leaf net. On a level-6 net of
the partition it then drove three registers spread over the net, 0.12 pF
with 0.39 ns of slew once routed; the ECO put a clock-slew buffer behind it,
and the three registers arrived 0.57 ns after the mean of the port registers,
over sign-off's 0.5 ns (run partition-signoff-8). The buffer now stands at
the centre of the registers that it drives, and one whose output slew passes
0.12 ns at the slow corner on placement estimates is sized up to
``sg13g2_buf_4`` and then ``sg13g2_buf_8`` (``size_trim_buffers``).

Every branch and balance buffer is found and placed by query, from the clock
definitions, the instances and the rows, so the stage follows a change of the
partition's outline. The branch grid counts a grid cell as blocked only where
a blockage covers its centre, so that the entry rows join the top region.

Flow
----

Each stage is one script in ``flow/`` and leaves one database in
``build/LEVEL/``. The level's settings and floorplan are in
``flow/tfp_partition/`` and ``flow/tfp_top/``. A stage is run again when the
content of its inputs changes: ``flow/stage_key.sh`` rewrites a stage's key
file only when the hashes of its scripts, settings, constraints, RTL and tool
versions differ, and each stage depends on its own key and on the key of the
stage before it. The top's stages follow the content of the partition's views
(its LEF and three Liberty files), so that a partition rebuilt to the same
views leaves the top as it is.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Synthesis (Yosys, ``read_slang``, flat)
     - ``synth.tcl``
     - ``synth.v``
   * - Floorplan, macros, pins, tracks, scan flops
     - ``floorplan.tcl``
     - ``floorplan.odb``
   * - Power grid
     - ``pdn.tcl``
     - ``pdn.odb``
   * - Timing-driven global placement, scan chains, legalization
     - ``place.tcl``, ``scan.tcl``
     - ``place.odb``
   * - Port buffers, electrical and setup repair, detailed placement
     - ``repair.tcl``
     - ``repair.odb``
   * - Clock trees and leaf trim, then setup and hold repair
     - ``cts.tcl``, with the level's own ``cts.tcl`` for the trees
     - ``cts.odb``
   * - Hold repair under the shift constraints
     - ``shift.tcl``
     - ``shift.odb``
   * - Diodes at macro pins, global routing, repair (setup by sizing only at
       the top) and antenna repair on its estimates
     - ``route.tcl``, ``channels.tcl``, ``diodes.tcl``
     - ``route.odb``
   * - Fill, detailed routing (up to 10 iterations, 30 at the top),
       antenna repair on the routed wires (two rounds at the top, in a
       session of their own), netlist
     - ``final.tcl``, ``antennas.tcl``
     - ``final_routed.odb``, ``final.odb``, ``final.def``, ``final.v``
   * - ECO on sign-off's extraction (the partition only), in three rounds:
       clock nets over the fanout limit split, buffers at slow macro inputs
       and clock pins, slew, capacitance, setup (by sizing) and hold repair,
       antenna repair on the routed wires
     - ``eco.tcl``, ``eco_repair.tcl``, ``eco_extract.tcl``, ``antennas.tcl``
     - ``eco.odb``, ``eco.def``, ``eco.v``
   * - GDS merge with the cells', SRAMs' and partition's layouts
     - ``gds.py``
     - ``final.gds``

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make synth-partition``, ``make synth-top``
     - the netlist of one level
   * - ``make floorplan-partition``, ``make floorplan-top``
     - one level through the power grid
   * - ``make place-partition``, ``make place-top``
     - one level through repair; the top first builds the partition and its views
   * - ``make cts-partition``, ``make cts-top``
     - one level through its clock trees and their repair
   * - ``make views-partition``
     - the partition's abstract and timing models
   * - ``make ci-flow``
     - the partition through global placement, then the checks below
   * - ``make pictures``
     - ``runs/tfp_partition_place.png`` and ``runs/tfp_top_place.png``

Diodes at macro pins
~~~~~~~~~~~~~~~~~~~~

OpenROAD's antenna check sees a macro only as its LEF states it. The SRAMs'
LEFs give each input pin its own gate and wire, and the partition's abstract
gives its pins nothing, so a long wire into either can break the kit's ratio
in the GDS, where the metal and gates inside the macro count, while
``check_antennas`` passes. A diode protects only the metal that joins it, so
such a pin needs a diode of its own close by. ``flow/diodes.tcl`` gives one to

* every signal input of an SRAM or a partition, apart from clock pins and
  pins tied to a constant cell,
* every gate that a partition's output drives (the top),
* every gate behind a signal input of the level, mostly the port buffers.

A pin whose net has a diode within 30 um, or the diode placed for it, is
left as it is. The new diodes go to the nearest free sites while every other
cell is locked, so no cell moves. The route stage places them before global
routing and again after its repairs, and the partition's ECO rounds and the
top's patch stage place them after their new buffers, since a buffer
inserted in front of a pin parts the pin from its diode. At the top, 133
partition pins face the plain channels or the strip, where no row lies
within reach, and their diodes stand 170 to 1,290 um away at the channels'
mouths (run rebuild-7); the partition's own diode at each of those pins
joins the wire into it.

The same hazard had taken the partition's own input diodes. The floorplan
fixes a diode at each signal input, but ``buffer_ports`` moves every load of
the port's net behind the new buffer, the diode included, and in run
antenna-gds-1 84 of the 85 diodes stood behind their port buffers. The
repair stage now returns each one to the port's net.

``make antenna-gds`` runs the kit's antenna deck on each level's GDS with a
diode or driver counted only from the layer that joins it
(``scripts/antenna_gds``). Sign-off's own antenna check reads the views and
cannot see these faults.

ECO stage
~~~~~~~~~

``flow/eco.tcl`` repairs a routed database without routing it anew. It is
the partition's last stage, and a trial at the top (``make
eco-trial-top``). It works in four rounds. Each round reads sign-off's
extraction, made in a session of its own (``eco_extract.tcl``) because
extraction in the session rewrote the wires into an order that detailed
routing then refused (``DRT-1010``); repairs slew, capacitance, setup and
functional hold at the three corners (``eco_repair.tcl``); takes the wires off
every net of a new, moved or changed cell; lets detailed routing route those
nets with every other wire in place, up to 20 iterations; and runs one round
of antenna repair on the routed wires (``antennas.tcl``). The partition's
views are written from its result.

A net that a round creates has no extraction until the next round reads
one: the repair times it without wire load (``EST-0027``). Each later round
therefore reads the earlier rounds' new nets as routed, and the last round
adds no buffer but hold buffers: it leaves out ``repair_design``, whose
fanout buffers in a last round drove 295 fF from an ``sg13g2_buf_1`` and
missed setup by 0.511 ns once routed (run partition-route-10). Setup is
repaired by sizing only, since a sized cell keeps its nets, and to a margin
of 0.15 ns (``eco_setup_margin``), since the reroute after the last round
moves the figure: run partition-route-13's last round repaired
``res_data[1]`` to +0.041 ns, and sign-off read -0.056 ns on the rerouted
database (run partition-signoff-8); with 0.1 ns, run partition-route-14's
reached +0.080 ns on the configuration read path and sign-off read -0.073
ns. The fourth round was added when the third round's reroute left a gate
driving 386 fF (run partition-signoff-9).

``repair_design`` times the nets by wire load in the ECO, because the
extraction is read as SPEF, so it does not see a long net: an
``sg13g2_nor2_2`` drove 386 fF against its 300 fF limit through every round
of runs partition-route-14 and -15. In every round but the last, a driver
whose output or one of whose loads is over its capacitance or slew limit on
the extraction therefore gets an ``sg13g2_buf_8`` beside it that takes over
its loads.

Hold is repaired in the functional mode, with ``clk_core`` given the shift
mode's pin spread as early and late source latency (``eco_shift_allowance``,
0.15 ns each way) while the repair runs. Without it, the rounds' sizing and
reroutes took back the shift stage's margin on seven configuration inputs,
which missed shift-mode hold by up to 0.100 ns at the fast corner (run
partition-signoff-9); at 0.125 ns one configuration input behind a balance
buffer of the ECO missed by 0.008 ns (run partition-clock-2). Port buffers
and their fanout trees are not made here but in the repair stage, where
placement estimates time them: put in by the ECO they missed setup by 1.9
ns once routed (run partition-eco-4). The repair stage also takes out a
port buffer whose only load is the port's antenna diode, as on the unread
``test_mode`` input, which sign-off otherwise counts as a switching input
without a delay (run partition-signoff-6).

The first round also mends what the tree builder and repair leave:

* a clock net that drives more than 8 loads (the H-tree of the small gated
  domain ``u_trigger_queue.entry_clk`` skipped levels, and two of its
  buffers drove 16) is split by position into groups of at most 8, each
  behind a buffer of the driver's master, so every load gains the same
  stage;
* a macro input over its slew limit gets a buffer beside it (the matrix
  SRAM's ``A_ADDR[2]`` kept 0.63 ns against 0.60 through every repair);
* a flop whose clock pin passes 175 ps at the worst corner first gets its
  driving buffer sized up, in up to three steps to ``sg13g2_buf_16``, and
  then, if still over, a clock buffer beside it (sign-off's limit is 150 ps
  at the typical corner, and one pin on a branch net read 152 ps there and
  189 ps at the slow corner). A buffer beside the flop moves it one stage
  later: behind a trim buffer it put two port registers 0.57 ns after the
  mean (run partition-signoff-8);
* on each path that still fails setup after sizing, a cell output slower
  than 0.8 ns gets a buffer beside it that takes over its loads (an
  ``sg13g2_o21ai_1``, which has no larger size, drove 90 fF at 1.36 ns on
  the configuration read path, run partition-route-9).

A single round closed hold and the antennas and took setup from -0.591 to
-0.363 ns (run partition-eco-3). At the top the rerouted nets crowd the
spine's north end, and the routing violations rose from 144 to 348 (run
top-eco-1). Shift-mode hold repair took 1,112 delay cells on D pins that
capture nothing in shift, and is left out.

Partition clock balance
~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balances on placement estimates. On sign-off's extraction
the partition's ``clk_core`` registers spread over 0.795 ns at the slow
corner (run partition-route-17), more than the 0.6 ns that the whole block
may spread: the configuration port's active clock gate drove its 414 um
branch on Metal5 faster than estimated, and its registers came about 0.4 ns
ahead of the bulk. Since the merge of trial partition-clock-3 (runs
partition-clock-1 to -3):

* The partition's inner clock nets are routed on Metal4 and Metal5
  (``clock_layers``) and estimated with Metal4's resistance and capacitance
  per um (``clock_wire_rc``), as at the top.
* In every ECO round but the last, each register more than 0.40 ns
  (``eco_clock_window``) ahead of its clock's latest register on the
  extraction gets one clock buffer in front, at the highest pin of the tree
  whose registers all stay within the latest arrival after one more stage
  (``delay_early_branches``, up to three passes). At 0.30 ns the balance
  raised the mean that the port budgets count from, and the configuration
  read path missed setup by 0.052 ns (run partition-clock-2).
* A capture register that still misses 0.30 ns of setup after sizing gets
  one clock buffer in front (``delay_failing_captures``), in every round.
* Hold repair in the shift and route stages and the ECO's rounds holds the
  input ports' nets (``hold_behind_input_buffers``,
  ``repair_hold_behind_ports`` in ``flow/setup.tcl``), so that a delay cell
  goes behind an input buffer and not between the port and it: 55 inputs of
  run partition-route-17 drove a delay cell, which the block's timing model
  did not tie to the top's input slew.
* The route stage repairs antennas with diodes only
  (``route_antenna_jumpers 0``): with jumpers the incremental global route
  stopped with ``GRT-0183``, a heap underflow of this OpenROAD's 3D maze
  router.

On the result (run partition-signoff-14, SIGNOFF PASS) the ``clk_core``
registers spread over 0.387, 0.268 and 0.249 ns at slow, typical and fast,
the latest ``clk_core`` and ``clk_smp`` registers come 0.21 and 0.48 ns
earlier than in run partition-route-17, no input port drives a delay cell,
and sign-off reads setup +0.177 ns and hold +0.041 ns.

Patch stage
~~~~~~~~~~~

The top ends with ``flow/patch.tcl`` on its routed database, which writes
``patch.odb``, ``patch.def`` and ``patch.v``; the top's GDS, views, own
checks and sign-off read those. Only the cells that it adds or resizes are
placed, every other cell is locked, and detailed routing routes the nets
that they touch, followed by up to three rounds of antenna repair. Run
top-signoff-7 on the layout of run top-final-6 found each of these:

* The notch's routing obstruction clips the followpin on the strip's top row
  edge west of the notch's east edge. The cells of the west entry segment
  (the ADC input buffers of P0) then had their VSS pins on no rail, 119 pins
  and shapes. Each entry row edge without a rail gets a Metal1 rail of the
  nearest rail's net, from its row to that rail.
* A lockup latch hung on a level-3 net of ``clk_ro``'s tree, 0.8 mm from its
  driver, at 341.5 ps of clock-pin slew. Clock pins over 175 ps at the slow
  corner get a larger driver, or else a buffer beside them, as in the
  partition's ECO.
* The tree builder can hang a leaf buffer on a net whose driver stands far
  from it while the driver's own input net passes beside it. On the top of
  run rebuild-5 one ``clk_core`` leaf stood 190 um from its driver and 20 um
  from that driver's driver, its seven registers came 0.1 ns after the rest,
  and the flat clock check read 0.639 ns of skew. A leaf over 150 um from
  its driver, and over three times as far from it as from the driver's
  driver, moves to the driver's input net (three on that top, 0.526 ns
  after).
* Case analysis holds ``test_mode`` and ``scan_en`` in both modes, so no
  repair saw their nets, and the clock muxes' select pins read 5.6 ns of
  slew at the slow corner. With the case analysis lifted, each driver over a
  limit on sign-off's extraction gets an ``sg13g2_buf_8`` beside it, and a
  clock mux over its capacitance (the ``clk_ro`` mux, 390 fF) the larger
  size.
* The shift stage repairs hold on placement estimates, and on the routed
  layout 19 endpoints missed at the slow corner, by up to 0.586 ns on a FIFO
  synchronizer's first stage, and 94 at the fast one. A session of its own
  (``flow/patch_shift.tcl``) reads the shift constraints and the extraction
  and lists every endpoint within 0.06 ns, and each gets a delay cell at its
  pin, ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` by the size of its miss, in two
  passes, since the stage's own edits move clocks too (the larger ``clk_ro``
  mux brought its domain earlier in shift). With 0.03 ns and two antenna
  rounds, one endpoint missed by 0.010 ns at the fast corner and two
  antenna nets were left (run top-signoff-10); with 0.06 ns and three
  rounds the top signed off (run top-signoff-11).
* In shift the APB and readout domains take ``clk_core`` through their
  muxes' test inputs, behind balance buffers that the tree stage sets on
  placement estimates. On the routed layout of run top-final-9 the readout
  registers reached 5.418 ns at the slow corner in shift, where the top's
  other registers end at 4.980 ns and the partitions' start at 4.424 ns, and
  the flat clock check read 0.994 ns of skew over the block against 0.6 (run
  own-checks-8). A session of its own (``flow/patch_window.tcl``) reads the
  shift constraints and the extraction at the slow corner and lists the
  window of the top's other registers, that of the partitions' registers from
  their pins and views, each test clock's domain and the arrival ahead of
  each balance buffer of its test input's chain. Each domain then loses the
  balance buffers at the end of its chain, nearest the mux, that bring the
  block's spread in shift to its least. The test inputs carry the clock in
  shift alone, so the functional clocks keep their trees. A first version
  also drew the readout domain together with clock buffers in front of its
  early branches, as the partition's ECO does; one of them rerouted the root
  net of ``clk_ro``'s tree and slowed its late branch by 0.16 ns, and the
  block still spread over 0.635 ns (run top-patch-2, trial 1).
* The sample mux's test input passes ``clk_core`` to the partitions'
  ``clk_smp`` pins in shift, and the partitions' shift constraints allow
  those pins 0.25 ns either way of their ``clk_core`` pins. The tree stage
  matches the test input to the divider's output on placement estimates. On
  the routed layout of run rebuild-6 each partition's ``clk_smp`` pin came
  0.12 to 0.24 ns after its ``clk_core`` pin at the slow corner in shift,
  and the flat clock check read 0.270 to 0.390 ns against 0.25. The same
  session lists the top's arrival at each partition pin and ahead of each
  balance buffer of the sample mux's chain, and the chain loses the buffers
  nearest the mux that bring the four differences closest to zero: one
  buffer, 0.156 ns, on that layout, and the check read at most 0.190 ns
  after and 0.234 ns before.
* Detailed routing after the antenna repair, and its mend passes, get the
  20 iterations of the stage's first routing. With 5, the rounds left 14
  shorts at ``u_partition_1``'s north-east corner, where the result nets
  turn into the strip, after diodes on nets there (run rebuild-6).

Most of the shift-mode hold cells have one cause (runs top-patch-2 and
shift-hold-1). Of the endpoints within the patch stage's margin at the fast
corner on run top-final-9's final database, 879 are the configuration
bridge's image registers, each captured straight from an APB channel
register, and 35 its ``command_data`` registers, captured from
``u_apb_regs.load_data`` (run top-patch-2 had named all of them
``command_data``). The two clocks are level in shift, but they share only
the ``clk_core`` port and its root buffer: the APB clock runs through its
test input's chain, its mux and the APB tree with its channel gate or the
tree builder's delay buffers, the bridge's through the ``clk_core`` tree's
balance chain and root and its image or command gate, 1.8 to 2.1 ns each at
fast. Sign-off's 5% early and late derates on those paths part the two clock
pins by about 0.2 ns beyond their nominal difference, up to 0.336 ns on the
worst command path, against 0.23 ns that the register's clock-to-output and
hold time leave. The only path the two could share is the ``clk_core``
register tree's balance chain ahead of the APB test input, about 0.6 ns,
which would move these endpoints by about 0.06 ns (run shift-hold-1); the
tree stage does not build it, and the patch stage's delay cells stand in.
The Liberty times a scan flop's D hold whatever SCE holds, so these checks
stand in shift although the flop then takes SCD.

``make ci-flow`` fails on an unconstrained or unclocked endpoint
(``check_setup``), an SDC name that matches nothing in either mode, a macro
outside the core, off the manufacturing grid or overlapping another, an
illegal cell placement, a scan flop left off its chain, and a supply pin that
is not on a supply net or a grid that ``check_power_grid`` rejects.

Every OpenROAD session runs on 4 threads, and ABC runs as one process, so
runs repeat exactly. Each stage writes its figures to
``build/LEVEL/reports/STAGE.metrics``, with the three worst setup and hold
paths and the cell usage beside them. The clock tree stages also write
``STAGE.clocks`` with the insertion delay, skew and SRAM lead of each domain,
and at the top the same figures flat across both levels.

Scan
~~~~

Flops become scan flops at the floorplan (``scan_replace``), because on this
kit it fails once the power grid exists. After global placement
``flow/scan.tcl`` stitches the chains. Each chain takes its share of every
clock domain in a fixed order, each domain in a serpentine order through
40 um rows, and a lockup latch (``sg13g2_dllrq_1`` on the launching clock,
reset tied high) closes every domain's segment. So every change of domain and
every chain end has a latch. The flop that ends a segment also drives its
latch, which is not a scan multiplexer, so it is chosen from the segment's end:
not a synchronizer's first stage (sign-off's crossings check failed where a
segment of the top ended on ``u_core_reset_sync.stage1`` and on
``u_written_sync.stage1[2]``, run top-signoff-3), and with a working reset, so
that ``scan_out`` is known after reset in functional mode (the four-state check
failed on all eight ``scan_out`` bits, run own-checks-1). That flop moves to the
segment's end.

* Partition: two chains, clk_smp flops first, then clk_core.
* Top: eight chains. Chain 2k and 2k+1 begin at ``scan_in[2k]`` and
  ``scan_in[2k+1]``, run through the top's clk_smp, clk_apb, clk_ro and
  clk_core flops, and continue through ``u_partition_k``'s chains 0 and 1 to
  ``scan_out[2k]`` and ``scan_out[2k+1]``.

The shift constraints are not yet used for repair. Hold repair comes with the
clock tree, where the shift mode will be added as a second scene.

Placement results
-----------------

The figures below are from run place-both-1 (commit ecc0808), with the
915.36 um partition and the 902.4 um top region. The wider partition's
figures are in runs partition-floorplan-2 and top-place-2. Earlier runs on
the trial RTL are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cells
     - Area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Hold, slow (ns)
   * - partition
     - start of placement
     - 28,132
     - 439,918
     - 51.9%
     -
     -
     - -1.241
   * - partition
     - repair
     - 30,133
     - 456,487
     - 53.8%
     - 0.000
     - 0.000
     - -1.117
   * - top
     - global placement
     - 28,035
     - 565,436
     - 50.2%
     - -0.382
     -
     - -0.649
   * - top
     - repair
     - 28,095
     - 566,300
     - 50.2%
     - 0.000
     - 0.000
     - -0.653

Slack is at the slow corner with 5% derates, the SDC's uncertainty and ideal
clocks, with wire parasitics estimated from placement. The top's cells and
area leave out the partitions and SRAMs. Hold is not repaired before the
clock tree. The paths from the scan lockup latches are false paths in the
functional mode, because they carry only shift data.

.. image:: ../runs/tfp_partition_place.png
   :width: 45%

.. image:: ../runs/tfp_top_place.png
   :width: 45%
