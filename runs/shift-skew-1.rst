shift-skew-1
============

Skew between each partition's ``clk_core`` and ``clk_smp`` pins in shift
mode. The partition's shift constraints put ``clk_scan`` on both pins with
no allowance, while at the top the two pins are fed by separate branches.
We added an allowance of 0.25 ns either way (see the timing notes, section
Skew between the clock pins in shift), timed the signed-off partition with
it, and measured the pins on the top of run top-final-3.

What was run
------------

* ``signoff run signoff/tfp_partition.toml --only timing -j 4`` on the
  layout of run partition-route-11 (eco.odb of that run's build folder),
  three times: with the allowance as a source latency on the ``clk_smp``
  port, then on ``clk_scan`` itself with the values of commit 7a25482, and
  again at commit a9c0a1d.
* An OpenSTA session of our own on that run's netlist and SPEF with the
  shift constraints, with the allowance set to 0, 0.25, 0.30 and 0.40 ns,
  reading the worst hold slack of register-to-register paths and the ports
  of each failing endpoint. It is a diagnosis and is not kept as a script.
* ``scripts/flat_timing/run.sh clocks`` at commit a9c0a1d on the top of run
  top-final-3 and the partition that it holds (runs partition-route-7 and
  -8), with both levels' sign-off netlists and SPEF (runs top-signoff-6 and
  partition-signoff-5), in both modes at all three corners (317 s).
* ``make flat-clocks-bad-input`` on the same folder.
* An OpenSTA session of our own on the same flat design in shift at slow,
  sorting every endpoint that misses hold by level and by the start of its
  worst path.
* ``signoff run ... --early`` at both levels and the flow's ``checks.tcl``
  on the partition's placed database, after the shift constraints' variables
  were renamed (commit 09a971c).

Not run: a whole sign-off run at either level, the flat slack check, the
flow itself. The partition was not rebuilt.

Latency on the port
-------------------

OpenSTA takes ``set_clock_latency -source -clock clk_scan [get_ports
clk_smp]``, but sign-off's constraint check refuses it::

  FAIL  sdc          20 of 21 items passed, 167 s
          fail read/shift: clk_smp: set a source latency on the clock, not on a pin or port

The shift constraints therefore give ``clk_scan`` -0.125 ns early and
+0.125 ns late. The pins start separate trees, so a path from one tree to
the other sees the whole 0.25 ns, and clock reconvergence removes it inside
one tree. The ``sdc`` check then passes (21 of 21).

Partition hold with the allowance
---------------------------------

.. list-table:: Shift-mode hold on the layout of run partition-route-11
   :header-rows: 1

   * - Corner
     - Without allowance (partition-signoff-7)
     - Latency on the port
     - Latency on ``clk_scan``
   * - slow
     - +0.110 ns
     - -0.071 ns, 35 endpoints
     - -0.071 ns, 35 endpoints
   * - typical
     - +0.134 ns
     - -0.115 ns, 48 endpoints
     - -0.115 ns, 52 endpoints
   * - fast
     - +0.050 ns
     - -0.165 ns, 48 endpoints
     - -0.192 ns, 78 endpoints

::

  fail hold/shift/slow_1p08V_125C: -0.070649 ns (at least 0), adc_data[8] to u_capture_0.adc_word[8]$_DFF_P_/D; 35 of 6694 endpoints miss, by 1.206 ns in all
  fail hold/shift/typ_1p20V_25C: -0.11463 ns (at least 0), adc_data[8] to u_capture_0.adc_word[8]$_DFF_P_/D; 52 of 6694 endpoints miss, by 4.068 ns in all
  fail hold/shift/fast_1p32V_m40C: -0.19212 ns (at least 0), cfg_addr[5] to u_config_port.loader_address[3]$_DFFE_PN0P_/D; 78 of 6694 endpoints miss, by 8.774 ns in all

Every failing endpoint is an input port's path: at fast, 48 from
``adc_data``, 11 from ``cfg_wdata``, 12 from ``res_ready``, 6 from
``cfg_addr`` and 1 from ``cfg_write``. The input delays count from a
reference register (``u_config_port.shadow_baseline[3]`` at fast, on the
``clk_core`` tree), and the timer gives no reconvergence credit between the
reference pin's clock path and the capturing register's, even where both
pass the ``clk_core`` port (``clock reconvergence pessimism 0.0000`` in the
worst path). Each input path therefore loses the whole 0.25 ns. With the
latency on the port only the ADC inputs, which are captured on the other
tree, lost it.

.. list-table:: Worst register-to-register hold in shift (own session)
   :header-rows: 1

   * - Allowance
     - slow
     - typical
     - fast
   * - 0
     - +0.11 ns
     - +0.13 ns
     - +0.05 ns
   * - 0.25 ns
     - +0.11 ns
     - +0.13 ns
     - +0.03 ns
   * - 0.30 ns
     - +0.11 ns
     - +0.13 ns
     - -0.02 ns
   * - 0.40 ns
     - +0.11 ns
     - +0.09 ns
     - -0.12 ns

The paths that lose the allowance run from the capture units into
``u_trigger_queue.entry_dist`` at fast. Those within one tree (the ring
SRAMs' data pins, worst at slow) keep their slack, as they should. The
outputs keep +0.01 ns at fast with 0.25 ns.

So the partition closes every register path with 0.25 ns, and must be
built again with up to 0.2 ns more hold at its inputs in shift. The flow
repairs hold only on the functional constraints, where the core-side inputs
see no allowance, so that repair needs the shift constraints or a margin at
the inputs.

Flat measurement on run top-final-3
-----------------------------------

The two branches share the path to ``clk_hub_3/X`` at every instance, whose
reconvergence pessimism is 0.099, 0.060 and 0.038 ns at slow, typical and
fast. ``clk_smp after`` is the late ``clk_smp`` pin against the early
``clk_core`` pin, ``before`` the reverse.

.. list-table:: Pin skew in shift (ns), allowance 0.25 ns
   :header-rows: 1

   * - Instance
     - slow after / before
     - typical after / before
     - fast after / before
   * - P0
     - 0.175 / 0.137
     - 0.101 / 0.097
     - 0.054 / 0.083
   * - P1
     - **0.266** / 0.071
     - 0.170 / 0.042
     - 0.106 / 0.038
   * - P2
     - 0.245 / 0.070
     - 0.157 / 0.043
     - 0.093 / 0.044
   * - P3
     - 0.082 / **0.257**
     - 0.044 / 0.167
     - 0.011 / 0.131

::

  FAIL shift slow clk_scan u_partition_1 clk_smp after clk_core 0.266 ns (at most 0.250)
  FAIL shift slow clk_scan u_partition_3 clk_smp before clk_core 0.257 ns (at most 0.250)
  FLAT CLOCKS FAIL: 9 failures, table in build/flat-clocks-full/table.txt

The other seven failures are those of run own-checks-4, with the same
figures. Half the sum of after and before is the derates' share, 0.156 to
0.170 ns at slow, and half their difference the nominal mismatch: 0.019,
0.098, 0.088 and -0.088 ns for P0 to P3 (positive where ``clk_smp`` is
later). Each pin is timed at the nearest cell on its net
(``delaybuf_41_clk_core`` and ``clk_smp_balance_712393``), so the figures
include a few picoseconds of wire inside the partition.

Bad inputs
----------

One ``sg13g2_dlygate4sd3_1`` between the top's ``clk_smp`` net and P2's pin
(``tests/cases/flat_smp_delay.tcl`` with one stage) fails the check::

  FAIL shift slow clk_scan u_partition_2 clk_smp after clk_core 0.864 ns (at most 0.250)

Read against the functional constraints, which set no latency on
``clk_scan``, the verdict fails too::

  FAIL constraints/tfp_partition.func.sdc sets no early and late source latency on clk_scan

``make flat-clocks-bad-input`` ends with status 0, its functional case
failing as before.

Shift hold misses of P0 and P1
------------------------------

In run own-checks-4, P0 and P1 miss hold in shift flat (-0.422 and
-0.570 ns at slow). Sorted by start, every one of those misses is a path
from a top ``adc_data`` port into a capture register, 48 in each partition::

  CLASS u_partition_0 port:adc_data 48 worst -0.422109 adc_data[38] -> u_partition_0/u_capture_3.adc_word[2]$_DFF_P_/D
  CLASS u_partition_1 port:adc_data 48 worst -0.570273 adc_data[86] -> u_partition_1/u_capture_3.adc_word[2]$_DFF_P_/D

The top's shift budget counts from its mean clock arrival (4.349 ns at
slow), and those registers' clocks arrive at 4.963 and 5.111 ns. No
register-to-register path of a partition misses, so these misses are not
the pins' skew, and the allowance does not mend them. They belong to the
top's ADC inputs in shift.

Renamed variables
-----------------

Both early runs pass (``sdc`` 21 of 21 at the partition, 24 of 24 at the
top, on run top-final-3's synthesized netlist), and ``checks.tcl`` on the
partition's placed database prints ``CHECKS PASSED`` with the renamed shift
constraints.
