partition-route-14
==================

The partition with two fixes for the misses of run partition-signoff-8:
``make final-partition views-partition`` in a clone of its own, four
threads and eight in detailed routing: the stages to the final one at commit
5dee9a0, from the floorplan since the settings changed, and the ECO stage
and the views at commit 102fe71.
Started 08:44, views at 09:56.

* Leaf trim. A trim buffer now stands at the centre of the registers that it
  drives, and is sized up to ``sg13g2_buf_4`` or ``sg13g2_buf_8`` while its
  output slew passes 0.12 ns on placement estimates.
* ECO. The driver of a slow clock pin is sized up before a buffer goes
  beside the flop, and setup repair keeps 0.1 ns of margin.

The first attempt stopped in the tree stage (``invalid command name
"NULL"``: ``insert_buffer`` numbers the net name that it is given), and the
second was stopped after seven minutes in the sizing loop, which estimated
parasitics once a buffer; the third sizes in batches. The first ECO stopped
on a setting that its procedure did not see as a global, and the second was
stopped when it put a clock buffer beside ``stage_iterate[1]`` again, before
the driver sizing was added.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS (ns, flow)
     - Hold slow / fast (ns, flow)
   * - cts
     - 37,223
     - 65.6%
     - -0.628
     - +0.012 / +0.033
   * - shift
     - 37,372
     - 65.9%
     - (shift mode)
     - +0.044 / +0.037
   * - route
     - 37,978
     - 67.2%
     - -1.225
     - +0.080 / -0.104
   * - final
     - 37,978
     - 67.2%
     - -1.226
     - +0.078 / -0.097
   * - eco
     - 38,120
     - 67.4%
     - sign-off's: -0.073
     - sign-off's: -0.100 (shift, fast)

* Leaf trim: 298, 104 and 4 leaf nets in three passes, 80, 78 and 1 of
  their buffers sized up for slew; ``clk_core`` skew 0.431 ns and mean
  2.633 ns after the tree (0.432 and 2.620 ns in run partition-route-13).
* ECO: one trim buffer in front of ``stage_iterate[1]`` sized to
  ``sg13g2_buf_8`` and then ``sg13g2_buf_16``, and no clock buffer beside a
  flop (two in run partition-route-13). Setup repair reached +0.041,
  +0.012 and +0.080 ns in its three rounds, short of the 0.1 ns margin.
* Global routing without overflow, no rebuffer string, detailed routing 0
  violations, 0 antenna nets after the ECO.

Sign-off
--------

Whole run partition-signoff-9 (commit 95353cd, ``--record``): SIGNOFF FAIL,
28 passed. The port skew is closed: 0.479 ns against 0.5 at the slow corner
(0.573 ns in run partition-signoff-8), the latest port register being a
lockup latch. Three things fail:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.072656 ns, cfg_addr[0] to u_config_port.cfg_rdata[7]$_DFFE_PN0P_/D; 1 of 6716 endpoints
   fail hold/shift/fast_1p32V_m40C: -0.10009 ns, cfg_write to u_config_port.loader_write$_DFFE_PN0P_/D; 7 of 6716 endpoints
   fail capacitance/func/slow_1p08V_125C: _61935_/Y 386.3 fF (at most 300); slew at wire13108/A 2.547 ns (at most 2.507)

* Setup: the ECO's third round sized the configuration read path to
  +0.080 ns on its extraction, and the reroute of the sized cells' nets cost
  0.153 ns.
* Shift hold: the ECO repairs functional hold only, and its sizing and
  reroute took back the shift stage's margin on seven configuration input
  paths.
* Capacitance: an ``sg13g2_nor2_2`` whose net the third round rerouted, with
  a repair buffer at its far end; the last round repairs no capacitance.

The next run (partition-route-15) answers all three in the ECO: four rounds,
0.15 ns of setup margin, and hold repaired with the shift mode's 0.25 ns
pin spread on ``clk_core``.
