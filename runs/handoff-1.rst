handoff-1
=========

The first build of the hand-off views by ``make handoff`` (commits 2953400
and c1ce16a), and the timing model held to flat timing by ``make
handoff-compare`` and ``make handoff-compare-bad-input`` (commit 0765fb7).
The inputs are the layout of run top-final-3 with its partition (runs
partition-route-7 and -8) and sign-off's outputs on them (runs
top-signoff-6 and partition-signoff-5), copied into the build folder. Make
ran with ``-o`` on both levels' databases, the top's ``final.gds`` and the
partition's abstract, so that it did not rebuild the layouts. One job at a
time, four threads.

Views
-----

``make handoff`` took 6 min 30 s from an empty ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Tool's line
   * - Fill, partition
     - 12.5
     - ``Total fills: 42401``
   * - Fill, top
     - 31.6
     - ``handoff fill: notch 0.0 1107.54 1374.72 2188.62``, 149,820 shapes
   * - GDS with both fills
     - 13.9
     - ``wrote build/handoff/tfp_top.gds`` (101.7 MB)
   * - Abstract and pin tables
     - 5.1
     - ``handoff lef: 7 layers obstructed over the L``
   * - Extraction, top and partition
     - 26.2 and 14.7
     - ``Extract 37973 nets`` and ``Extract 36933 nets``
   * - Constraints, four files
     - 16.0 to 22.1 each
     -
   * - Timing models, six files
     - 32.5 to 38.2 each
     - ``handoff model: 4 tables dropped on adc_clk``
   * - Netlists
     - under 0.1
     -

The extracted SPEF of the top at the slow corner and of the partition at the
fast corner differ from sign-off's own only in the ``*DATE`` line. The
abstract and all six models read back in OpenROAD without a warning, the
three models of one mode together. The written constraints read on the
block's netlist in OpenSTA without sign-off's helper.

Forwarded clock
---------------

The first models gave ``adc_clk`` both output transitions under each
``clk_core`` edge. In a top that held only the slow model, with ``clk_adc``
divided by two from ``clk_core`` at the model's ``adc_clk`` pin, the hold
check started the clock at ``-4.17 clock network delay (propagated)``, the
falling edge's arrival less the rising edge's time. The model script now
keeps the pairs of edge and transition that the tree makes, and the same
check reads ``4.50 clock network delay (propagated)`` for setup and hold.
With ``set_multicycle_path -hold 1`` and no ``-end``, the hold check fell on
the ``clk_core`` edge one period before the launch. With ``-end`` it falls
on the launching edge, as the integration notes now give it (Timing model
and constraints).

Model against flat timing
-------------------------

``handoff compare: 564 s for 2 modes at 3 corners``, then ``HANDOFF
COMPARE FAIL: 10 failures``. Every failure is on the ADC inputs, worst on
``adc_data[108]`` (P2):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, model less flat (ns)
     - Hold, model less flat (ns)
   * - func, slow
     - -0.545
     - +0.558
   * - func, typical
     - -0.371
     - +0.367
   * - func, fast
     - -0.243
     - +0.249 (passes)
   * - shift, slow
     - -0.353
     - +0.365
   * - shift, typical
     - -0.255
     - +0.251
   * - shift, fast
     - -0.163
     - +0.170 (passes)

Readout, APB, sync and scan inputs agree within 1 ps. The outputs are 0.03 to
0.14 ns pessimistic, inside the 0.25 ns allowed. ``adc_clk`` is 0.202 ns later
in the model than flat at the slow corner in functional mode and 0.009 ns in
shift.

Diagnosis: on P0 and P1 the ADC difference is the sample mux's test input,
through which the model reaches ``clk_smp`` (0.12 to 0.17 ns at slow), and
which the model's ``adc_clk`` arc shares. On P2 and P3 the flat path from
``adc_data[108]`` runs through the top's ``wire3353`` (``sg13g2_buf_8``),
whose net carries 0.64 pF into the partition, and the capture flop's D pin
sees ``1.87`` ns of slew and ``0.94`` ns of wire delay at the typical corner.
The partition's timing view times its pin from an ``sg13g2_buf_4`` with
scalar checks, so none of that shows in the model. No fix here: the
partition that signs off (run partition-route-11) has a buffer at every
port, and the comparison is to be run again on the top built on it.

A first comparison launched the ADC inputs on ``clk_core`` in flat timing,
which took the ``clk_core`` edge 8.333 ns after the sample edge and gave
setup 8.7 ns apart. They launch on a virtual clock with ``clk_smp``'s edges
since.

Bad input
---------

``make handoff-compare-bad-input`` copies the slow functional model with
``sync_in``'s setup 0.3 ns smaller and without ``ro_valid``'s arc
(``tests/cases/handoff_model_faults.tcl``), and runs the functional mode at
the slow corner. It fails as it should, in 3 min 18 s::

  FAIL func slow sync setup: model -3.39 ns, flat -3.09 ns, largest difference -0.300 ns at sync_in (from -0.05 to +0.25)
  FAIL func slow readout arrival max at ro_valid: model no arc for max rise rise, flat 4.581

A run with no models fails before any session with ``FAIL handoff
compare: missing input``.

Not run
-------

* DRC and the kit's density rules on the filled GDS.
* Sign-off on any hand-off view. The views are of a block that is not
  signed off.
* The comparison on the signed-off partition, which the block does not yet
  hold.
