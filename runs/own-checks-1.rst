own-checks-1
============

The project's own checks on the final layouts: the partition's final
netlist, database and GDS of run partition-route-5, and the top's of run
top-final-1 (final.odb of commit 90b83d1, final.gds of commit 534c8f7).
Flat timing and clocks read the final netlists and SPEF that sign-off wrote
in its runs partition-signoff-2 (build/signoff/tfp_partition) and
top-signoff-1 (the ``--only`` run in build/signoff-top-pre), through
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_PARASITICS``. Each check was also run on
its bad input in this session or the one before, and failed there.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Verdict
   * - Scan shift, partition
     - ``scripts/scan_shift/run.sh tfp_partition build/tfp_partition/final.v``
     - PASS, chains of 1,606 and 1,604 flops with two lockup latches each
   * - Scan shift, top
     - ``scripts/scan_shift/run.sh tfp_top`` on both final netlists
     - PASS, 8 chains of 2,329 to 2,337 flops, 421 s
   * - Four-state reset, final netlists
     - ``scripts/reset_x/run.sh`` on both final netlists
     - FAIL, 201 samples with ``scan_out=xxxxxxxx``; ro_valid, apb_pready,
       apb_pslverr and adc_clk known
   * - TopMetal2 spacing TM2.bR
     - ``make tm2-spacing``
     - PASS: the top has 6,005 TopMetal2 shapes, none wider than 5 um, so no
       pair falls under the rule; the partition has no TopMetal2
   * - Plain channels
     - ``make channel-width``
     - PASS: 29.76 um between P0 and P1, 26.46 um along the notch and
       between P2 and P3
   * - Hold buffers
     - ``scripts/hold_buffers/run.sh``
     - FAIL on the flat hold slack; shares pass: 1.54% (511 buffers,
       8,344 um2) and 0.68% (286 buffers, 4,670 um2)
   * - Flat slack
     - ``scripts/flat_timing/run.sh slack``
     - FAIL, 8 failures
   * - Flat clocks
     - ``scripts/flat_timing/run.sh clocks``
     - FAIL, 11 failures

Flat slack (ns)::

   mode   corner check    worst_ns       tns_ns  violations  target
   func   slow   setup      -4.332     -652.265         605  yes
   func   slow   hold       -0.092       -0.200           4  yes
   func   typ    setup      -1.798       -9.078           8  reported
   func   typ    hold       -0.024       -0.024           1  yes
   func   fast   setup      -1.093       -5.664           8  reported
   func   fast   hold       -0.088       -0.978          40  yes
   shift  slow   setup      -0.049       -0.049           1  yes
   shift  slow   hold       -0.610      -55.294         122  yes
   shift  typ    setup       1.054        0.000           0  reported
   shift  typ    hold       -0.372      -32.189         117  yes
   shift  fast   setup       1.757        0.000           0  reported
   shift  fast   hold       -0.249      -27.971         783  yes
   
   mode   corner check             top  u_partition_0  u_partition_1  u_partition_2  u_partition_3
   func   slow   setup          -2.901         -4.332         -2.162         -2.162         -2.162
   func   slow   hold           -0.092          0.038          0.038          0.038          0.038
   func   typ    setup          -1.798          0.917          1.356          1.522          1.742
   func   typ    hold            0.012          0.002          0.011          0.011         -0.024
   func   fast   setup          -1.093          2.199          2.243          2.402          2.529
   func   fast   hold           -0.037         -0.051         -0.043         -0.044         -0.088
   shift  slow   setup          -0.049         14.612         15.087         15.264         15.638
   shift  slow   hold           -0.591         -0.513         -0.610          0.027         -0.036
   shift  typ    setup           1.054         16.321         16.513         16.680         16.899
   shift  typ    hold           -0.272         -0.307         -0.372          0.011         -0.024
   shift  fast   setup           1.757         17.354         17.397         17.557         17.684
   shift  fast   hold           -0.083         -0.215         -0.249         -0.044         -0.088

Flat clocks, slow corner, functional mode::

   FAIL func slow clk_core skew 4.155 ns (at most 0.6)
   FAIL func slow clk_core insertion from port 5.172 ns (at most 5.1)
   PASS func slow clk_core insertion in u_partition_0 2.557 ns (at most 3.0)
   PASS func slow clk_core insertion in u_partition_1 2.526 ns (at most 3.0)
   PASS func slow clk_core insertion in u_partition_2 2.529 ns (at most 3.0)
   PASS func slow clk_core insertion in u_partition_3 2.529 ns (at most 3.0)
   PASS func slow clk_smp skew 0.343 ns (at most 0.6)
   FAIL func slow clk_smp insertion from port 5.193 ns (at most 5.1)
   PASS func slow clk_smp insertion in u_partition_0 2.670 ns (at most 3.0)
   PASS func slow clk_smp insertion in u_partition_1 2.648 ns (at most 3.0)
   PASS func slow clk_smp insertion in u_partition_2 2.645 ns (at most 3.0)
   PASS func slow clk_smp insertion in u_partition_3 2.645 ns (at most 3.0)
   PASS func slow clk_apb skew 0.495 ns (at most 0.6)
   PASS func slow clk_apb insertion from port 3.505 ns (at most 5.1)
   PASS func slow clk_ro skew 0.230 ns (at most 0.6)
   PASS func slow clk_ro insertion from port 3.117 ns (at most 5.1)
   FAIL func slow smp/core crossing skew 1.201 ns (at most 0.6)
   NOTE func slow clk_core SRAM insertion from port 5.105 ns (reported)
   NOTE func slow clk_smp SRAM insertion from port 5.120 ns (reported)
   NOTE func slow clk_ro SRAM insertion from port 3.105 ns (reported)
   NOTE func slow worst crossing pair 1.141 ns, u_partition_1/u_ring_writer.sample_count[10]$_DFF_PN0_/CLK to u_clock_reset.smp_release$_DFFE_PN0N_/CLK (reported)
   NOTE func slow ring SRAM A_CLK to B_CLK 0.091 ns (reported)

Which branch gives the clk_core skew of 4.155 ns at slow was not traced in
this run.
