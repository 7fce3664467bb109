partition-cts-1
===============

The first clock trees of the partition, built on the placed and repaired
database (repair.odb unchanged since place-both-1) by ``flow/cts.tcl``:
clusters of at most 8 sinks within 60 um, a buffer every 100 um on the
trunks, no non-default rule, then the func constraints read again so that
the port budgets count from the built tree, setup repair, and hold repair
with a 0.04 ns margin at the slow and fast corners. Figures are at the slow
corner with placement parasitics. Insertion delay and skew are the rising
arrivals at the registers' clock pins, counted from the clock port, without
the SDC's source latency on clk_smp.

The tree builder gave each clock its own tree, so clk_smp, with 205 sinks
against clk_core's 3,009, came out shallower by the difference of the two
trees' depths::

   METRIC cts_tree clk_core_mean_ns 2.005
   METRIC cts_tree clk_smp_mean_ns 1.151
   METRIC cts_tree domain_offset_ns 0.854
   METRIC cts_tree both_skew_ns 1.347

Each domain was within 0.6 ns, but the registers of the two domains together
spread over 1.35 ns, which the specification's 0.6 ns between clk_core and
clk_smp at their crossing registers does not allow. The tree builder has no
balance between clocks, so the stage now adds buffers (sg13g2_buf_4) at the
clk_smp port one at a time until the two means agree within half a buffer.
Seven buffers of about 0.127 ns each were needed. The setup repair also got
a 0.1 ns margin, because the hold buffers that follow it took the first run
to -0.047 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-cts-1 (no balance)
     - partition-cts-2 (balanced)
   * - clk_core insertion, max (ns)
     - 2.348
     - 2.348
   * - clk_core skew (ns)
     - 0.525
     - 0.525
   * - clk_smp insertion, max (ns)
     - 1.224
     - 2.133
   * - clk_smp skew (ns)
     - 0.222
     - 0.222
   * - both domains together (ns)
     - 1.346
     - 0.525
   * - SRAM clock pins before their domain's mean (ns)
     - -0.137 to 0.050
     - -0.137 to 0.049
   * - setup WNS, slow (ns)
     - -0.047
     - 0.000 (slack +0.109)
   * - hold, slow and fast (ns)
     - 0.029, 0.025
     - 0.023, 0.025
   * - hold buffers (sg13g2_dlygate4sd3_1)
     - 408, 1.30% of cell area
     - 280, 0.90% of cell area
   * - cells, cell area (um2), utilization
     - 31,787, 510,911, 60.2%
     - 31,666, 508,934, 60.0%

The SRAM clock pins of clk_core arrive 0.06 to 0.14 ns after the mean of the
flops, because the tree builder puts them on its macro tree with the clock
gates. The plan allows them up to 0.4 ns early, and we have not used that.

Not done in these runs: the shift mode as a second scene. OpenROAD stops
with ``[ERROR STA-1572] mode shift not found`` when the scene is defined
before the database is read, and asserts in
``est::EstimateParasitics::setLayerRC`` when it is defined after. The hold
repair therefore runs in func mode with scan_en left free, which times the
scan paths with the same trees. The shift mode's own timing has not been
run on these databases.

The skew figures above are the spread of the late arrivals. OpenROAD's
report_clock_latency, which sets early arrivals with their 5% derate against
late ones and counts from the clock source, reads more on partition-cts-2:
0.698 ns for clk_core and 0.904 ns of network latency for clk_smp, against
0.525 and 0.222 here. We have not yet found which part of the clk_smp
difference is derate and which is the port's driving cell, so the 0.6 ns
target is met by one reading and missed by the other.
