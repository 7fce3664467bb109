partition-eco-3
===============

``flow/eco.tcl`` (as at commit 6ddcec5) on a copy of final.odb of run
partition-route-7, eight threads in detailed routing, about 15 minutes;
then ``signoff run signoff/tfp_partition.toml --only
slack,electrical,antenna,routing,clocks`` on its database. It decided that
the ECO script becomes the partition's last stage (commit after 6ddcec5;
the build repeats it as run partition-route-8).

* Sign-off's extraction, read at slow, typical and fast. ``repair_design``:
  ``Found 21 capacitance violations`` and 3 fanout; 3 cells resized, 9
  buffers in 30 nets. Hold repair: 130 endpoints, 100 buffers. 1,172 cells
  new, moved or changed; 1,696 nets lost their wires.
* Detailed routing: 3,215, 818, 674, 23, 2, 0. Antennas on the routed
  wires: 7 nets, 20 diodes; detailed routing again to 0; ``check_antennas``
  then found no net.

.. list-table::
   :header-rows: 1

   * - Item
     - Run partition-signoff-4 (final.odb)
     - After the ECO
   * - setup, func, slow
     - -0.591 ns, 5 endpoints
     - -0.36311 ns, 5 endpoints (``cfg_addr[0]`` to
       ``u_config_port.cfg_rdata[8]``)
   * - hold, both modes, three corners
     - -0.136 ns slow, -0.022 ns typical, -0.066 ns fast
     - pass (35 of 36 slack items pass; setup is the one left)
   * - antenna
     - 4 nets
     - none (``nothing fails under the pending row``)
   * - slew, slow
     - 3 pins (2.834 ns against 2.507)
     - 1 pin, ``u_matrix_sram.u_macro/A_ADDR[2] 0.6188 ns (at most
       0.5952)``
   * - capacitance, slow
     - none
     - 2 pins, ``wire13124/X 363.1 fF (at most 300)``,
       ``fanout13118/X 341.8 fF``: buffers that the repair placed by
       estimate, before their nets had wires
   * - fanout
     - two clock buffers at 16
     - the same
   * - clocks
     - one pin at 150.97 ps
     - one pin at 151.96 ps
   * - routing
     - pass
     - pass
