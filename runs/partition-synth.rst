partition-synth
===============

Two changes to synthesis were tried against the partition's worst paths,
each judged at the floorplan stage, where the clock is ideal and there are no
wires. The figure is the worst slack at the slow corner into three groups of
endpoints in the fit engine.

* Delay mapping: an ABC script built on ``&if``, ``&synch2`` and ``&nf`` in
  place of the flow's script (``strash``, ``dch``, ``map -B 0.9`` and sizing).
* Booth multipliers: ``synth -booth`` with the flow's ABC script.

::

   flow's script   CMP u_fit_engine.u_fit_update.part_low* -0.320702
   delay mapping   CMP u_fit_engine.u_fit_update.part_low* -1.233957
   booth           CMP u_fit_engine.u_fit_update.part_low* -1.822307

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - ``product_sum`` (ns)
     - ``part_low`` (ns)
     - Fit engine (ns)
   * - flow's script
     - 25,931
     - 413,006
     - 0.114
     - -0.321
     - -4.847
   * - delay mapping
     - 26,908
     - 440,999
     - -0.111
     - -1.234
     - -2.544
   * - booth
     - 20,920
     - 370,437
     - 0.017
     - -1.822
     - -4.069

Cells and area are at the floorplan, with ABC's buffers removed and scan flops
in. The fit engine figure is dominated by unbuffered fanout before repair, so
the first two columns of slack decide.

Both changes made the multiplier into ``part_low`` slower, and delay mapping
added 7% of area. We keep the flow's script and the default multipliers. The
remaining misses lie in the RTL's logic depth (see partition-place-1).
