handoff-2
=========

The block's timing model written from the flat block (commits a886dac and
113864f), built by ``make handoff`` and held to flat timing by ``make
handoff-compare`` and ``make handoff-compare-bad-input``. The layouts are
main's: the partition of run partition-signoff-14 and the top of run
top-final-9 with its patch stage, signed off in run top-signoff-13. They
ran in the build folder ``wk-h``, a copy of a finished build of those
layouts, whose comparison table before this change held the figures of run
own-checks-8. Make ran with ``-o`` on ``eco.odb``, ``patch.odb``, the top's
``final.gds`` and the partition's abstract, so that it did not rebuild the
layouts. One job at a time, on four cores, from 11:42 to 12:24.

Cause and fix
-------------

Until now each model was written by OpenROAD on the top's routed database,
with each partition read by its Liberty view. That view holds its pin
setup and hold as scalars, whatever the slew at the pin. The ADC bits of
channels 8 to 15 (P2 and P3, ``adc_data[191:96]``) run from a repeater near
the port over about 0.6 pF of the top's wire, and flat timing sees the slow
slew in the partition's first cells. One flat path at the slow corner, from
the hand-off netlists and parasitics, with the clock ports undriven as in
the model:

.. code-block:: text

     1    0.082    0.151    0.109   11.938 ^ adc_data[100] (in)
                   0.152    0.000   11.938 ^ wire3507/A (sg13g2_buf_8)
     1    0.614    0.183    0.239   12.176 ^ wire3507/X (sg13g2_buf_8)
                   1.406    0.690   12.867 ^ u_partition_2/input7802/A (sg13g2_buf_1)
     2    0.012    0.118    0.404   13.270 ^ u_partition_2/input7802/X (sg13g2_buf_1)

P2's input buffer sees 1.406 ns of slew and takes 0.404 ns. On
``adc_data[12]`` P0's input buffer sees 0.075 ns and takes 0.137 ns.

The model is now written by ``write_timing_model`` in one OpenSTA session
per mode and corner, on the block linked flat from the hand-off's own
netlists (``tfp_top.v`` and ``tfp_partition.v``) with the parasitics that
the hand-off extracts for each level and corner. The session loads them
with flat timing's script, and it stops where a loaded net has no
parasitics or a cell has no Liberty view. The clock-port drivers, the
removal of ``clk_smp`` and ``clk_adc``, the sample mux held on its test
input in functional mode and the pruning of ``adc_clk``'s arcs are as
before. The wrapper of ``set_driving_cell`` that keeps the drivers off the
clock ports now stands in one file, which the model and the comparison's
flat side both source. The partition's timing views no longer feed the
model, and ``make handoff`` needs no sign-off output.

The hand-off's netlists equal sign-off's ``layout/final.v`` of each level,
and its six SPEF files equal sign-off's apart from the ``*DATE`` line and,
at the typical corner, ``*C_UNIT 1.0 PF`` for ``1 PF``.

Views
-----

``make handoff`` took 1,150 s. The checkout's scripts are newer than the
copied views, so every view was written again.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Tool's line
   * - Fill, partition and top
     - 18 and 32
     -
   * - GDS with both fills
     - 16
     -
   * - Abstract and pin tables
     - 6
     -
   * - Extraction, top and partition
     - 29 and 22
     - ``Extract 38075 nets`` and ``Extract 37523 nets``
   * - Constraints, four files
     - 21 to 34 each
     -
   * - Model, func slow / typ / fast
     - 182 / 162 / 175
     - ``handoff model: 189454 cells, 0 loaded nets without parasitics``,
       ``handoff model: 4 tables dropped on adc_clk``
   * - Model, shift slow / typ / fast
     - 143 / 128 / 130
     - the same two lines

Each model session took 1.5 GB with four threads. The functional sessions
also print ``Warning 1521: propagated logic value 0 differs from constraint
value of 1 on pin u_clock_reset.u_smp_mux.u_cell/S``, the sample mux held
on its test input against the constraints' ``test_mode`` of 0, as before.
The three models of each mode read back in OpenROAD without a warning. The
models have no ``VDD`` and ``VSS`` pins, since the netlists have none, where
the models from the top's database listed both as inputs with no arcs.

A session given the partition's slow SPEF without one net stopped with
``Error: handoff_model.tcl, 12 handoff model: 1 problems in the flat
design, first: 4 loaded nets have no or partial parasitics, first
unannotated u_partition_0/_61730_/Y`` and wrote no model.

Model against flat timing
-------------------------

``handoff compare: 664 s for 2 modes at 3 corners``, then ``HANDOFF
COMPARE PASS``. The flat sessions took 177 to 237 s, two at a time on two
threads each. The flat side's figures are the same as before to the
picosecond, since its inputs did not change.

The ADC group, model less flat at the port of the largest difference, in
ns. Before is the model written from the partitions' views (run
own-checks-8), after is this run's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - -0.276 (``adc_data[100]``), fails
     - -0.013 (``adc_data[12]``)
     - +0.259 (``adc_data[108]``), fails
     - +0.013 (``adc_data[9]``)
   * - func
     - typical
     - -0.179 (``adc_data[100]``), fails
     - -0.007 (``adc_data[25]``)
     - +0.168 (``adc_data[163]``)
     - +0.007 (``adc_data[7]``)
   * - func
     - fast
     - -0.124 (``adc_data[100]``), fails
     - -0.011 (``adc_data[1]``)
     - +0.109 (``adc_data[163]``)
     - +0.011 (``adc_data[0]``)
   * - shift
     - slow
     - -0.263 (``adc_data[100]``), fails
     - +0.000
     - +0.246 (``adc_data[108]``)
     - -0.001 (``adc_data[145]``)
   * - shift
     - typical
     - -0.173 (``adc_data[100]``), fails
     - -0.001 (``adc_data[137]``)
     - +0.162 (``adc_data[163]``)
     - +0.000
   * - shift
     - fast
     - -0.114 (``adc_data[100]``), fails
     - +0.001 (``adc_data[103]``)
     - +0.098 (``adc_data[100]``)
     - +0.000

Before, 7 of 84 items failed, all on the ADC inputs. At the slow corner in
functional mode P2 and P3 were 0.123 to 0.276 ns optimistic on setup, P0
and P1 at most 0.015 ns. After, every ADC input in functional mode is 0.012
to 0.013 ns optimistic on setup and as much pessimistic on hold, at every
partition alike. That is the sample mux's test input, through which the
model reaches the ``clk_smp`` branches. In shift, where flat timing also
takes the test clock through that input, they agree within 0.001 ns.

Readout, APB and sync figures did not change. The scan outputs' latest
arrival did: its group worst went from 0.036 ns under flat timing to
0.018 ns over at the slow corner, and its largest difference at one port
from +0.115 ns (``scan_out[4]``) to +0.136 ns (``scan_out[2]``). The
readout and APB outputs stay up to 0.145 ns pessimistic, within the
0.25 ns allowed. The full tables are in the integration notes (Model
against flat timing).

Bad input
---------

``make handoff-compare-bad-input`` took 291 s and fails its faulty models
as it should::

  FAIL func slow sync setup: model -3.785 ns, flat -3.485 ns, largest difference -0.300 ns at sync_in (from -0.05 to +0.25)
  FAIL func slow readout arrival max at ro_valid: model no arc for max rise rise, flat 3.361

Not done
--------

* The model has not been written on release 1.0's layouts, whose model from
  the partitions' views still misses (run own-checks-7).
* The model and the comparison's flat side now read the same netlists,
  parasitics and constraints with the same script, so the comparison no
  longer tests the loading. It still tests the model's scalar checks, its
  output arcs, the sample mux's test input and ``adc_clk``'s pruning.
* The readout and APB outputs' 0.14 ns pessimism at the slow corner was
  not traced.
* The ``clk_core`` clock tree path arcs (0.798 and 4.686 ns for the rising
  edge at slow) were not held to the register arrivals. In the models from
  the partitions' views the falling edge's latest was 2.202 ns, and it is
  now 4.689 ns.
* A first ``make handoff`` without ``-o`` started the partition's final
  stage, since the copied ``final.key`` is newer than ``final.odb``. It was
  stopped after 8 s. ``final.odb`` is unchanged, but ``final.log`` and
  ``final.out`` of the partition in this build folder were overwritten.
