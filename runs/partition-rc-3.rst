partition-rc-3
==============

The partition from its floorplan to final.gds by ``make final-partition``,
in a copy of the repository at commit e9da7a4 with one change: every stage
after the floorplan (``load_stage`` in ``flow/setup.tcl``) took the
platform's capacitance times 1.5 on Metal2 to Metal5 and in the signal and
clock wire models, resistance unchanged. Synthesis of the committed flow.
Then ``signoff run signoff/tfp_partition.toml --only
slack,electrical,antenna,routing,clocks`` on the result.

Why
---

Sign-off reads the long nets at 1.6 to 2 times the flow's capacitance (run
partition-rc-2: 1.76 times at the median), so repair left them on weak
drivers: the configuration read path runs through a chain of ``buf_1`` and
``buf_2`` cells, each on 175 to 300 fF and about 1 ns a stage, and
registering the bus at the port did not help (run partition-cfg-1). The
factor of 1.5 was tried in run partition-rc-1 on an older floorplan, where
it left 55 overflowed gcells; the floorplan of run partition-route-6 has
more room.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's own estimate, slow)
     - Run partition-route-6
     - This run
   * - After repair: cells, utilization
     - 30,329, 54.0%
     - 31,034, 55.1%
   * - After the tree: cells, setup
     - 35,871, -0.043 ns
     - 36,595, -0.050 ns
   * - Global route: overflow, cells, setup
     - none, 36,189, -0.754 ns
     - none, 36,975, -0.695 ns
   * - Detailed routing
     - clean
     - clean after 4 iterations

A second trial in the same hour, ``repair_design -max_wire_length 250`` with
the platform's values, added 1,500 cells before the tree, read -1.264 ns
after it and overflowed at global route (-5.293 ns); it was stopped.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Run partition-signoff-3
     - This run
   * - setup, func, slow
     - -3.222 ns, 214 endpoints
     - -0.59071 ns, 5 endpoints (``cfg_addr[0]`` to
       ``u_config_port.cfg_rdata[8]``)
   * - hold
     - -0.025 ns slow, -0.019 ns fast
     - -0.136 ns slow (11 endpoints, ring SRAM data), -0.022 ns typical,
       -0.066 ns fast (65 endpoints)
   * - slew, capacitance (slow)
     - 20 and 4 pins
     - 3 and 0 pins (worst ``_44774_/A`` 2.834 ns)
   * - fanout
     - pass
     - two clock buffers of ``u_trigger_queue.entry_clk`` at 16 (limit 8)
   * - port buffers
     - 110 ports
     - 111 ports
   * - antenna
     - 5 nets
     - 4 nets (worst 261.74)
   * - clocks
     - four pins over 150 ps at typical (284 ps)
     - one pin (150.97 ps)
   * - routing
     - pass
     - pass

Setup, slew, capacitance and clock slew improve by far; hold gets worse,
since the heavier estimates make the hold repair see more delay than the
layout has. A run with 1.6 times and a larger hold margin followed (run
partition-rc-4).
