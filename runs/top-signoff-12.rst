top-signoff-12
==============

Release run of the top of run top-final-8, holding the partition of run
partition-route-17, in a clone at commit 370aaf8 with a copy of that build
(the partition's report of run partition-signoff-12 included): ``signoff
run signoff/tfp_top.toml --release -j 4 --out
build/signoff-release/tfp_top``, 17:59 to 18:31, beside other runs.

.. code-block:: text

   SIGNOFF PASS tfp_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those of run top-signoff-11, and the record check passes
on all 16: setup +0.408 ns, hold +0.045 ns in both modes at every corner,
power 133.57 mW, die 8,763,585 um2, cell area 726,720 um2. The release bars
fail no item. The run's notes that bear on the release:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tfp_partition
   note: timed by the project's Liberty views as given, not flat: tfp_partition
   note: not a full proof: 1 of 18615 compare points rest on 20000 random cycles (u_config_bridge.command_address[5])

The partitions' timing at the top rests on their views, so flat timing
(run own-checks-6) is the check of timing across the boundary. Each of the
partition's signal inputs but the clocks has an antenna diode at its pin
(``doc/physical.rst``), for the top wires that the check cannot see. The
kit's density rules were not run.
