partition-signoff-3
===================

The whole run of ``signoff run signoff/tfp_partition.toml --record`` on the
partition of run partition-route-6, both modes at the slow, typical and fast
corners, 6 jobs, in its own folder, about 45 minutes. The configuration and
the pending rows were those of this commit; the rows of the partition had
been written from a run with ``--only antenna,clocks,electrical,slack`` on
the same layout a few minutes before.

Result: ``SIGNOFF OPEN tfp_partition (not signed off): 26 passed; open:
antenna, slack, clocks, electrical``. DRC (39 minutes), LVS, routing,
equivalence, the RTL match, gate simulation, crossings, power (26.76 mW) and
IR drop pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Run partition-signoff-2 (layout of partition-route-5)
     - This run
   * - Setup, func, slow (ns)
     - -2.162, 110 endpoints
     - -3.222, 214 endpoints
   * - Hold, worst (ns)
     - -0.062
     - -0.025
   * - Antenna nets
     - 8
     - 5
   * - Slew, capacitance misses at slow
     - 125, 32
     - 20, 4
   * - Ports with no buffer
     - 128
     - 110
   * - Clock pins over 150 ps at typical
     - 2
     - 4
   * - Cell area (um2), power (mW)
     - 543,052, 26.30
     - 545,889, 26.76

The electrical margins cut the slew and capacitance misses by a factor of
six and eight, and the input diodes and antenna repair left 5 antenna nets.
Setup is worse. Its worst path, in the tool's report::

   Startpoint: cfg_addr[0] (input port clocked by clk_core)
   Endpoint: u_config_port.cfg_rdata[2]$_DFFE_PN0P_
     3.5000    5.8581 ^ input external delay
     5  225.0683    0.3673    0.3100    6.1681 ^ cfg_addr[0] (in)
     4  295.2773    1.4467    1.2315    7.3996 v _45919_/Y (sg13g2_nand2_2)
     ...
     1  262.1383    1.3200    1.4805   11.1959 v _46659_/Y (sg13g2_nand2_2)
     1   96.6533    0.8636    1.2788   12.4747 ^ _46662_/Y (sg13g2_nand4_1)
                                      -3.2217   slack (VIOLATED)

The configuration address comes from the port after its 3.5 ns budget,
drives the decoder without a port buffer (the flow inserts none: the
``port_buffers`` item), and the read multiplexer gathers registers from the
whole partition in the same cycle. Each net of 250 to 300 fF on this path
was estimated at about half by the flow. The worst setup path of the earlier
run (``issue_count`` to ``cfg_ready``) no longer leads. Registering the
address at the port, or port buffers with the read multiplexer placed near
the port, would shorten the path; neither is in this run.
