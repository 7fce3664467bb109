partition-synth-2
=================

After the fit engine was pipelined (commit 515b7df) and the lockup latches
were taken out of functional timing (commit 5b3e6ef), the placed partition
still missed by 0.57 ns after repair. Its worst paths were the wide sums of
the fit lanes and the update, whose adders had come out of synthesis as
ripple chains.

Two causes were found in ``flow/synth.tcl``:

* ``synth -run fine:check`` ran Yosys's generic ABC pass, which rebuilt the
  parallel-prefix adders of ``techmap`` as ripple chains of about 0.2 ns a bit
  before the liberty mapping saw them.
* ``flow/abc.script`` had no ``{D}``, so the delay target given with ``-D`` never
  reached ``map``, ``upsize`` or ``dnsize``, and ``dnsize`` slowed paths down to
  the worst one in the netlist.

Two variants were placed side by side from the same RTL (runs a and b), each
through repair, and judged on the placed slack at the slow corner:

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells (synthesis)
     - Area after repair (um2)
     - WNS after place (ns)
     - WNS after repair (ns)
   * - flow as it was
     - 26,381
     - 457,708
     - -1.666
     - -0.574
   * - a: delay target passed to ``map``, ``upsize``, ``dnsize``
     - 26,381
     - 457,708
     - -1.666
     - -0.574
   * - b: a, and no generic ABC pass
     - 28,132
     - 455,636
     - -1.018
     - 0.000

A first try of variant a stopped ABC with its usage message, because Yosys
does not fill in ``{D}`` in a script file, so ``flow/synth.tcl`` now writes the
script with the period filled in. With that, variant a gave the same cell
count and slack as the flow, since the adders were already ripple chains when
the liberty ABC saw them. Variant b meets setup at the slow corner after repair, for 7% more
cells at synthesis and the same area after repair, so we keep it.

Not checked here: hold (repaired after the clock tree), and the top level,
which is rebuilt on the new partition views in the next run.
