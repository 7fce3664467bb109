top-route-1
===========

Global routing of the top on trial views of the 1,209.6 x 1,115.10 um
partition, in copies of the flow whose scripts equal commit b63ff5a apart
from the settings named below. Each run went from the synthesized netlist
through the clock tree to global route, with 4 threads. None was taken to
detailed routing. These runs are where the committed channel, spine and
layer-adjustment settings of the top come from.

Run a: committed outline
------------------------

With the 19.2 um channel between P0 and P1, the 18.9 um channels along the
notch and between P2 and P3, and the partition's layer adjustments (0.65,
0.5, 0.15, 0.15 on Metal2 to Metal5), the route stage of an earlier commit
ran for over an hour without finishing. A global route limited to three
congestion iterations left 10,968 overflowed gcells, most of them with no
capacity at all: nets routed straight over the partitions. The rest lie in
the spine's north part and in the channels.

A channel holds fewer tracks than the nets that must pass it. The core-side
bundle of each partition is 94 nets; P0's runs up the channel beside it and
east along the notch, and the 96 ADC nets of channels 8 to 15 run between P2
and P3. A 19.2 um channel has 40 tracks on each upright layer, 48 in all
after the adjustments.

Run b: wider channels, smaller adjustments
------------------------------------------

Channel between P0 and P1 28.8 um, channels along the notch and between P2
and P3 26.46 um (7 rows; 28.35 um put P3 outside the core, since the core is
a whole number of rows), adjustments 0.3, 0.2, 0.1 and 0.1. Global routing
with 50 congestion iterations still left 17,118 overflowed gcells, all but
448 without capacity. Of the 448, most are upright in the spine between
y = 900 and 1,200 um, where the core-side nets of P1 and P2 enter it beside
the south-edge I/O, and the rest in the two horizontal channels::

   violation type: Vertical congestion
     comment: capacity:17 usage:18 overflow:1
     bbox = (2462.4000, 950.4000) - (2469.6000, 957.6000)

The nets most often in overflow were ``apb_pwdata`` (1,988 gcells),
``apb_prdata`` (1,497) and ``apb_pstrb`` (281), which run from the south
edge up the whole spine. A 7.2 um gcell in the spine held 17 upright tracks
there.

Run c: committed settings
-------------------------

Channel between P0 and P1 29.76 um (62 sites), the two horizontal channels
26.46 um, spine 192 um instead of the plan's 140, adjustments 0.2, 0.2, 0.05
and 0.05. Global routing left 320 overflowed gcells (setup -2.627 ns and
hold -1.533 ns with global-route parasitics), in two places: the channel
along the notch above the P0-P1 channel (mostly ``adc_data`` of P0 and P1,
whose block pins stand 7.2 um apart from 20 to 358 um along each partition,
while the pin placer put the partition's own ADC pins between 458 and 493 um
of its north edge, about 1 um apart and out of order, as read from the
partition's final.odb), and the spine's north end (``apb_prdata``,
``apb_pwdata``, ``apb_paddr`` and the hub's clock). These settings were
committed; the committed flow on the routed partition's views is run
top-final-1.
