partition-eco-2
===============

``flow/eco.tcl`` (the command of ``make eco-trial-partition``) on a copy of
final.odb of run partition-route-6, eight threads in detailed routing, 16
minutes. Then ``signoff run signoff/tfp_partition.toml --only
slack,electrical,antenna,routing,clocks`` on the ECO's database, from a copy
of the repository at commit 79a43d1. Nothing of this run was taken.

What the script did
-------------------

* Sign-off's extraction in a session of its own, read at slow, typical and
  fast.
* ``repair_design`` with the route stage's 40% margins: ``Found 71
  capacitance violations`` and 5 fanout; 37 cells resized, 44 buffers in 134
  nets. Hold repair: 92 endpoints, 74 buffers. 912 cells new, moved or
  changed; 1,382 nets lost their wires.
* Detailed routing: 3,793, 748, 620, 7, 2 and 2 violations. Antennas on the
  routed wires: 16 nets, 40 diodes; detailed routing again: 1,325, 142, 107,
  4, 4 and 2. ``check_antennas`` then found no net.

Sign-off's reading, against run partition-signoff-3
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - partition-signoff-3
     - After the ECO
   * - antenna
     - 5 nets (worst 446.22)
     - pass
   * - routing
     - pass
     - pass (6 of 6 items)
   * - setup, func, slow
     - -3.222 ns, 214 endpoints
     - -2.6888 ns, 186 endpoints (``cfg_addr[1]`` to
       ``u_config_port.cfg_rdata[2]``)
   * - hold
     - -0.025 ns at slow (ring SRAM data)
     - -0.043472 ns at fast, one endpoint
       (``u_fit_engine.u_window_loader.window[0][13]`` to
       ``u_fit_engine.u_reciprocal.quotient[19]`` SCD), both modes
   * - slew, func, slow
     - 20 pins (worst 3.30 ns against 2.507)
     - 20 pins, worst ``u_template_sram.u_macro/A_ADDR[2] 2.227 ns (at most
       0.5952)``, then ``u_ring_sram_1.u_macro/A_ADDR[0] 1.441 ns``
   * - port buffers
     - 110 ports
     - 109 ports
   * - clocks
     - four pins over 150 ps at typical
     - four pins (279.31 ps worst)

The antennas close, and setup improves by 0.53 ns but stays open. The SRAM
address pins' slew is new: the repair timed the nets of its new buffers and
delay cells by estimate, before they had wires, and two of those nets run
long to the SRAMs. An ECO that extracts again after routing and repairs what
the new wires show would be the next step. The setup miss is not the
port's: registering the bus there left it at -3.0 ns (run
partition-cfg-1).
