Timing budgets
==============

The block is timed in two modes, each with its own constraint file per level
in ``constraints/``. The functional mode (``func``) runs ``clk_core`` at
120 MHz with the sample clock divided from it, and the shift mode (``shift``)
runs one 25 MHz test clock through every domain. Both levels use 5% early and
late derates on cells and nets, and every port delay counts from the mean
clock arrival at the registers (``at_mean_arrival``), so the budgets below
hold before and after the clock tree.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Level
     - Defined on
     - Period (ns)
     - Uncertainty, hold / setup (ns)
   * - func
     - ``clk_core``
     - both
     - port ``clk_core``
     - 8.333
     - 0.05 / 0.25
   * - func
     - ``clk_smp``
     - top
     - ``u_clock_reset.u_smp_mux.u_cell/X``, divided by 2 from ``clk_core``
     - 16.666
     - 0.05 / 0.5
   * - func
     - ``clk_smp``
     - partition
     - port ``clk_smp``, rising edges on ``clk_core`` rising edges
     - 16.666
     - 0.05 / 0.5
   * - func
     - ``clk_adc``
     - top
     - port ``adc_clk``, from ``clk_smp``
     - 16.666
     - 0.05 / 0.5
   * - func
     - ``clk_apb``
     - top
     - port ``clk_apb``
     - 40.0
     - 0.05 / 1.2
   * - func
     - ``clk_ro``
     - top
     - port ``clk_ro``
     - 10.0
     - 0.05 / 0.3
   * - shift
     - ``clk_scan``
     - top
     - port ``clk_core``
     - 40.0
     - 0.05 / 1.2
   * - shift
     - ``clk_scan``
     - partition
     - ports ``clk_core`` and ``clk_smp``
     - 40.0
     - 0.05 / 1.2

The divided clock is created on the output of the clock mux that follows the
divider register, not on the register itself, because the tree builder stops
on a generated clock at a register output. In shift the clock muxes select
``clk_core``, so ``clk_apb``, ``clk_ro`` and ``clk_smp`` carry ``clk_scan``
and the test clock also reaches ``adc_clk``, where it is declared as a
generated clock so that the forwarded clock is not timed as data.

``clk_core`` and ``clk_smp`` are timed as one clock in both directions. A path
between them has one ``clk_core`` period. ``clk_apb`` and ``clk_ro`` are
asynchronous to ``clk_core`` and to each other.

The constraints set no slew limit on clock paths (no ``set_max_transition
-clock_path``). Clock pins are held to Liberty's limits, and sign-off's
clocks check holds every register clock pin to sharp edges (0.15 ns at the
typical corner), so no own check of clock slew is needed.

Block port budgets
------------------

Input delays are given at the block pin after the launching clock, output
delays as the time that the outside needs before the capturing edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input min / max (ns)
     - Output min / max (ns)
   * - ``adc_data``
     - func
     - ``clk_adc`` at ``adc_clk``
     - 1.2 / 7.5
     -
   * - ``ro_ready``
     - func
     - ``clk_ro``
     - 0.0 / 4.5
     -
   * - ``ro_data``, ``ro_valid``
     - func
     - ``clk_ro``
     -
     - 0.0 / 4.5
   * - ``apb_*``
     - func
     - ``clk_apb``
     - 0.0 / 16.0
     - 0.0 / 16.0
   * - ``sync_in``
     - func
     - ``clk_core``
     - 0.0 / 4.2
     -
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk_core``
     - 0.0 / 1.0
     - 0.0 / 1.0
   * - every data port
     - shift
     - ``clk_scan``
     - 0.0 / 16.0
     - 0.0 / 16.0

The ADC, readout, APB and sync figures are the specification's. In shift the
tester gets 40% of the test period on each side of the block. In functional
mode the scan ports carry nothing, and we give them 1.0 ns each way, as the
partition's ``scan_out`` has, so that every path through them is still
constrained. The budget of ``sync_in`` (4.2 ns in, 4.0 ns out) did not hold
there (run top-signoff-5). A chain's first flop may be in any domain: from
``scan_in[3]`` to a ``clk_apb`` flop the crossing's ``set_max_delay``
counts without the capture clock's latency, while the input delay counts
from ``clk_core``'s mean arrival of 4.8 ns, and the path failed by 1.695 ns.
Each chain ends on a lockup latch that opens on the falling edge, and
``scan_out`` was 2.267 ns short of a 4.0 ns budget.

Every input is driven by ``sg13g2_buf_4``, which stands for the mid-size
buffer that the neighbouring block or the clock distribution places at the
pin. Every output drives 30 fF, about 150 um of route to the neighbouring
block and one buffer input. ``test_mode`` and ``scan_en`` are held by case
analysis in both modes and need no delay.

Partition port budgets
----------------------

The partition's budgets follow from the top floorplan. P0 is the far
partition, and its core-side nets run about 0.6 mm from the top region,
north in the channel between P0 and P1 and east along the notch. The
configuration bridge sits in the north part of the top region, which adds up
to 0.6 mm for the configuration bus. At the slow corner we count about
0.85 ns per mm for a repeated Metal3 or Metal4 route, 0.45 ns of
clock-to-output for a top register, and 0.3 ns for the spread between a top
register's clock and the mean arrival in the partition (half the 0.6 ns skew
target).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input min / max (ns)
     - Output min / max (ns)
     - Left inside the partition (ns)
   * - ``adc_data``
     - ``clk_smp``
     - 1.0 / 10.5
     -
     - 5.67
   * - ``rst_core_n``
     - ``clk_core``
     - 0.0 / 3.0
     -
     - 5.08, less the recovery time
   * - ``rst_smp_n``
     - ``clk_smp``, falling edge
     - 0.0 / 3.0
     -
     - 4.83, less the recovery time
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``res_ready``
     - ``clk_core``
     - 0.0 / 3.5
     -
     - 4.58
   * - ``scan_in``
     - ``clk_core``, falling edge (``clk_scan`` in shift)
     - 0.0 / 1.5
     -
     - 2.17 to a ``clk_smp`` flop, 2.42 to a ``clk_core`` flop, 17.3 in
       shift
   * - ``cfg_ready``, ``cfg_rdata``, ``res_valid``, ``res_last``,
       ``res_data``, ``res_horizon``, ``sts_drop``, ``sts_trigger``
     - ``clk_core``
     -
     - 0.0 / 4.5
     - 3.58
   * - ``scan_out``, in func
     - ``clk_core``
     -
     - 0.0 / 1.0
     - 7.08
   * - every other data port, in shift
     - ``clk_scan``
     - 0.0 / 16.0
     - 0.0 / 16.0
     - 22.8

The partition's ``scan_out`` leaves through a lockup latch that opens on
the falling edge, half a period into the cycle, and the top captures it only
in shift mode. Its functional budget is therefore 1.0 ns, which keeps the
port constrained. With the 4.5 ns of the other outputs no placement could
meet it (-1.02 ns, run partition-place-3).

The figures are derived as follows.

* ADC. The ADC array launches on an ``adc_clk`` edge and the partition's input
  register takes the sample on the next one, so the path from the block pin
  has 16.666 - 0.5 - 7.5 = 8.67 ns, or about 8.5 ns once ``adc_clk`` may trail
  the capture registers by 0.3 ns. We give the top 3.0 ns of it. The longest
  route runs from the notch's east edge to the ADC pins of P3, about 1.8 mm,
  which is about 1.5 ns with its repeaters, plus the block's input buffers and
  the 0.3 ns of ``adc_clk`` placement. The partition then has 5.67 ns from its
  pin to the capture register in its pin band. For hold, the shortest route
  (channels 0 to 7, which enter just above P0 and P1) adds about 0.1 ns at the
  fast corner to the 1.2 ns minimum, and ``adc_clk`` may lead the capture
  registers by 0.3 ns, which leaves 1.0 ns.
* Core-side inputs. A top register, 1.2 mm of route and the 0.3 ns clock
  spread take about 1.8 ns. The 3.5 ns budget keeps 1.7 ns for the top's
  output logic and its repeaters in the crowded channel along the notch.
* Core-side outputs. Every partition output is registered. The top needs
  about 1.0 ns of route from P0 and about 3 ns for the merge's age compare on
  ``res_horizon`` before its register, so it gets 4.5 ns.
* Resets. The top's synchronizers sit in the hub and drive all four
  partitions, which takes about 1.5 ns with the fan-out buffers, so both
  resets get 3.0 ns. ``rst_core_n`` counts from a ``clk_core`` edge and
  leaves 8.333 - 0.25 - 3.0 = 5.08 ns. ``rst_smp_n`` is launched by the
  ``clk_core`` register ``smp_release`` on the ``clk_core`` edge midway
  between two sample edges, so it counts from the falling edge of
  ``clk_smp``, 8.333 ns before the next sample edge, and leaves
  8.333 - 0.5 - 3.0 = 4.83 ns. Each less the flops' recovery time is what
  the partition's own reset tree has.
* Scan inputs. Every top scan segment ends on a lockup latch that opens on
  the falling edge of ``clk_core`` (of ``clk_scan`` in shift), and the
  partition's ``scan_in`` is taken from it, in both modes. So ``scan_in``
  counts from the falling edge. The latch's gate-to-output delay and its
  route took 1.04 ns at the slow corner in the flat timing of run
  rebuild-5, and with the 0.3 ns clock spread that is 1.34 ns, so the top
  gets 1.5 ns. The partition keeps 4.167 - 0.5 - 1.5 = 2.17 ns to a first
  flop on ``clk_smp``, 4.167 - 0.25 - 1.5 = 2.42 ns to one on ``clk_core``,
  and 20.0 - 1.2 - 1.5 = 17.3 ns in shift. The minimum of 0.0 ns, also from
  the falling edge, leaves half a period of hold margin against the rising
  edge before it, so the partition needs no hold delay at the pin.
* Minimum delays. We take 0.0 ns on every other core-side port. The partition
  registers its outputs, so the top's hold at its capture registers is met by
  the clock-to-output. On inputs the partition adds its own hold delay from
  the mean clock arrival, and the top must keep its launching registers' clocks
  no earlier than that mean less their clock-to-output and route.

Inputs are driven by ``sg13g2_buf_4`` and outputs drive 20 fF, because the top
buffers every partition net next to the pin. ``scan_en`` is held by case
analysis in both modes. ``test_mode`` is not read inside the partition, since
the top does the test-mode reset bypass, and needs no delay. Timing views are written with
``TIMING_VIEW`` set in the environment, which leaves out the drivers on the
clock pins and the skew allowance below, since ``write_timing_model`` would
add both to every arc.

Skew between the partition's clock pins
---------------------------------------

Inside the hardened partition, ``clk_core`` and ``clk_smp`` arrive on separate
pins, and every path between them is timed in both directions. At the top the
two pins are fed by separate branches, and their skew is invisible to the
partition's own sign-off. We close hold inside the partition with that skew
included.

* The top's share of the insertion delay to a partition pin is about 2.1 ns
  (5.1 ns from the block's clock port less 3.0 ns inside the partition).
* The two branches share the path from the port up the spine to the hub,
  about 0.6 ns, and separate at the divider. About 1.5 ns of each is its own.
* With 5% early and late derates on each separate part, the two can differ by
  1.5 x 0.05 x 2 = 0.15 ns, even when their nominal delays match.
* The top balances the ``clk_smp`` branch, which holds the divider's
  clock-to-output and the mux, against the ``clk_core`` branch. We allow
  0.10 ns of nominal mismatch at the partition pins at every corner. The
  top's tree must hold this, and the flat skew script measures it.

The allowance is 0.15 + 0.10 = 0.25 ns either way. It is set as a source
latency on ``clk_smp`` of -0.25 ns early and +0.25 ns late. With propagated
clocks, clock reconvergence removes the spread from paths that start and end
on ``clk_smp`` registers, so of the register paths only those between the two
clocks see it, in setup and in hold. Port paths whose budgets count from
``clk_smp`` (the ADC inputs and ``rst_smp_n``) see the whole 0.5 ns spread,
since the timer takes no reconvergence credit against an input delay's
reference. Together with at most 0.35 ns between the partition's own trees
at the crossing registers, the skew stays within the 0.6 ns target.

Skew between the clock pins in shift
------------------------------------

In shift both pins carry ``clk_scan``. At the top the ``clk_core`` pin is fed
from the hub over the partition's own branch, and the ``clk_smp`` pin through
the sample mux's test input, the sample hub and a branch of its own. We close
hold inside the partition with an allowance of 0.25 ns either way, as in
functional mode, derived from the top's shift tree at the slow corner (run
shift-skew-1):

* The two branches share the path from the ``clk_core`` port to the hub's last
  buffer, about 1.0 ns, whose early and late spread clock reconvergence
  removes.
* From the hub each branch runs 1.5 to 1.7 ns to its pin.
* With 5% early and late derates on both, the pins differ by 0.15 to 0.17 ns
  even where their nominal delays match.
* That leaves 0.08 to 0.10 ns for the nominal mismatch between the two
  branches of one instance, less where the branches are longer. The top's
  tree must hold this at every instance.

The signed-off partition takes no more than this (run shift-skew-1). With
0.25 ns its register-to-register paths keep 0.03 ns of hold at the fast corner, on
the capture units' paths into the trigger queue, and with 0.30 ns they miss by
0.02 ns.

Sign-off refuses a source latency on a port, so the shift constraints set it
on ``clk_scan``, -0.125 ns early and +0.125 ns late. The two pins start
separate trees, so a path from one tree to the other sees the whole 0.25 ns
either way, while clock reconvergence removes it inside one tree. Port paths
see the whole spread too, because the timer takes no reconvergence credit
between an input or output delay's reference pin and the register. Scan chain
steps between the trees pass a lockup latch, which gives them half a test
period of hold margin, and functional paths between them capture nothing while
``scan_en`` is high. Both are timed all the same.

The flat clock check (``make flat-clocks``) measures the allowance on the
assembled block. For each partition instance and corner in shift it times each
pin at the input of the nearest cell on its net. It takes the late arrival at
``clk_smp`` against the early one at ``clk_core``, and the reverse, less the
reconvergence pessimism of the path that they share, and fails where either
exceeds the spread that the partition's shift constraints set. It reads that
spread from the constraint file, so the two cannot drift apart.

On the top of run top-final-3 the check passes at the typical and fast corners
(0.170 ns at most) and fails at slow on two instances: P1's ``clk_smp`` pin
trails by 0.266 ns and P3's leads by 0.257 ns (run shift-skew-1). Their
nominal mismatches of 0.098 and 0.088 ns must come down by 16 and 7 ps in the
top's next build. With the allowance, the partition of run partition-route-11
meets hold on every register path in shift but misses at its inputs, by 0.071
ns at slow, 0.115 ns at typical and 0.192 ns at fast, on 35 to 78 endpoints.
It must be built again with that much more hold repair at its inputs.

The flat shift hold misses of P0 and P1 in run own-checks-4 (-0.422 and -0.570
ns at slow) do not come from this skew. They are the paths from the top's
``adc_data`` ports, whose shift budget counts from the top's mean clock
arrival, into the capture registers, which the test clock reaches 0.61 and
0.76 ns later. No register-to-register path of any partition misses hold in
shift flat (run shift-skew-1).

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - top, func (``scan_en`` alone in the partition)
     - The tester holds both low in functional mode, which selects the
       divider, the functional clocks and the synchronized resets.
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - top, shift (``scan_en`` alone in the partition)
     - Shift mode holds both high, which selects ``clk_core`` at the clock
       muxes and the scan input of every flop.
   * - ``set_case_analysis 1`` on the reset pins
     - both levels, shift
     - The tester holds every reset high during shift, and in test mode the
       reset synchronizers pass the pins straight through.
   * - ``create_generated_clock`` on ``u_clock_reset.u_smp_mux.u_cell/X``
     - top, func
     - ``clk_smp`` starts after the divider register, where the tree builder
       can handle it.
   * - ``set_max_delay 8.333 -ignore_clock_latency`` and
       ``set_false_path -hold`` from the three reset pins
     - top, func
     - Each reset asserts asynchronously and is released through a
       synchronizer, so the pin is bounded but has no clock to hold against.
   * - ``set_max_delay 8.333 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk_apb`` and ``clk_core``, and
       between ``clk_ro`` and ``clk_core``, both ways
     - top, func
     - The clocks are unrelated. Every crossing is a two-flop synchronizer or
       held data qualified by one, so a bound of one core period replaces the
       timed check.
   * - the same between ``clk_ro`` and ``clk_apb``, both ways
     - top, func
     - The readout domain's count of events lost to a core reset is held and
       read in the APB domain under a toggle and acknowledge handshake.

There are no multicycle paths, no clock groups and no false paths inside one
clock. A bound and hold cut from ``clk_smp`` to ``clk_apb`` for the scan links
were taken out: the top has no ``clk_smp`` register, so no chain passes from
``clk_smp`` to ``clk_apb`` at the top, and sign-off's exceptions check found
that they matched no path (run top-signoff-1). The source latency on ``clk_smp`` in the partition is a margin, not an
exception, and makes no path easier.
