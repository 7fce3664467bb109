Integration notes
=================

Wakarusa-TFP is delivered as one hardened block, ``tfp_top``, with four
instances of the hardened partition ``tfp_partition`` inside it. The chip
team places the block as an L around the analog front end and ADC array,
which fill the notch in the block's north-west corner.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the signed-off
databases:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``tfp_top.gds``
   * - Abstract
     - ``tfp_top.lef``
   * - Timing model, one file per corner
     - ``tfp_top_slow.lib``, ``tfp_top_typ.lib``, ``tfp_top_fast.lib``
   * - Netlist
     - ``tfp_top.v``
   * - Parasitics
     - ``tfp_top_slow.spef``, ``tfp_top_fast.spef``
   * - Constraints
     - ``tfp_top.func.sdc``, ``tfp_top.shift.sdc``

Each timing model is written in an OpenROAD session with only its own corner
loaded, because with several corners loaded the fast view takes the slow
delays and hides hold misses at the chip level. The README's status table
says which views come from a signed-off run.

Clocks
------

``clk_core`` comes from the chip's reference pad, ``clk_apb`` from the chip
controller and ``clk_ro`` from the readout serializer. The block makes
``clk_smp`` by dividing ``clk_core`` by two and forwards it on ``adc_clk`` to
the ADC array. The ADC array must launch ``adc_data`` on the rising edge of
``adc_clk`` with an output delay between 1.2 and 7.5 ns at the block pins.
``clk_apb`` and ``clk_ro`` are asynchronous to ``clk_core``. The block's
constraints time them as separate clocks with bounded crossings, and the
chip's constraints must do the same.

In the scan shift mode (``test_mode`` and ``scan_en`` high) every register of
the block is clocked from ``clk_core`` at up to 25 MHz. The eight chains run
from ``scan_in[i]`` to ``scan_out[i]``.

Resets
------

Each of ``rst_core_n``, ``rst_apb_n`` and ``rst_ro_n`` may be asserted at any
time, alone or together, and must be held low for at least 320 ns with the
clocks running. After ``rst_core_n`` rises, the channels are disabled until
software writes ``ENABLE`` and ``APPLY``. During scan shift the tester holds
the three resets high.

Power
-----

The block has one supply, VDD at 1.2 V, with VSS. The chip grid connects to
the block's TopMetal2 straps at the east edge and at the south arm's west
edge, and to its TopMetal1 straps at the south edge and at the east arm's
north edge. The notch's edges carry no supply connection. Every strap is
4 um wide and ends on the block's edge:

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
     - 27, x = 1,393.6 to 2,704.0
     - 26, x = 1,428.0 to 2,688.0

Straps of one net are 50.4 um apart. On the workload the block draws
129.4 mW at the typical corner, 108 mA (run top-signoff-6). Sign-off holds
every strap end at the supply, and from there the static drop inside the
block is at most 2.47 mV, 0.21% (runs ir-feed-1 and ir-feed-3). The chip
grid's own drop up to the block's edges is not part of that figure.

Software
--------

A typical start-up loads the template and the matrices with the channels
disabled (``LOAD_ADDR``, ``LOAD_DATA0``, ``LOAD_DATA1``, ``LOAD_WRITE``),
writes the per-channel registers, ``CONTROL`` and ``ENABLE``, and then writes
``APPLY``. Events are read from the readout port. The 32-bit timestamp field
wraps every 71.6 s at 60 MS/s, so software extends it from ``TIME_HIGH`` or by
counting wraps, since events leave in order of trigger count.
