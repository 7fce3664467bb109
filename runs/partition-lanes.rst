partition-lanes
===============

The partition was synthesized at both values of ``LANES`` with the flow's
synthesis (``flow/synth.tcl`` as of this record, after partition-synth-2),
from the same RTL. ``LANES = 1`` was set with ``read_slang -G LANES=1`` in a
scratch copy of the script. Counts are Yosys's, SRAMs included, with ABC's
buffers; the flow removes those at the floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - ``LANES``
     - Cells at synthesis
     - Cells after ABC buffers are removed
     - Area (um2)
     - Planned cells
   * - ``tfp_partition``
     - 1
     - 21,846
     - not run
     - 709,000
     - 14,500
   * - ``tfp_partition``
     - 2
     - 34,304
     - 28,132
     - 851,000
     - 14,500
   * - ``tfp_top``, partitions excluded
     -
     - 26,808
     - 24,624
     - 661,000
     - 10,000

The areas include the SRAM macros. ``LANES`` stays at 2, because one lane
needs 178 cycles a fit against the goal of 128, and two lanes measure 115 in
the bench's workload. Neither count is near the planned size, so the planned
sizes are corrected in the specification. No logic was added or removed to
move a count.

The locked limits give ``cells = 29000`` for the partition and ``20000`` for
the top, and sign-off's size check allows 1.5 times that in the synthesized
netlist, buffers and ties aside (43,500 and 30,000). Both counts are inside.
The earlier first synthesis of the trial RTL gave 31,146 cells at
``LANES = 2`` and 20,256 at ``LANES = 1`` with the flow of that time.
