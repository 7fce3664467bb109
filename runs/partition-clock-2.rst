partition-clock-2
=================

The second ECO of the clock trial, on the tree and routing of run
partition-clock-1. That run took the ``clk_core`` register spread to 0.280 ns
at the slow corner but missed sign-off setup by 0.199 ns on ``cfg_addr[0]`` to
``u_config_port.cfg_rdata[4]``, and its second ECO stopped in the last round
with ``DRT-0352`` and wrote no database. The flow still does not take the
trial up. Its changes to the flow, both runs' together, stand in
``runs/partition-clock-2.patch`` (``patch -p1`` on commit 370aaf8), and the
commits named below are those of the trial's branch.

Cause
-----

The late-capture step (``delay_failing_captures``) acted in every round but
the last, on registers still under the 0.15 ns sizing margin. The
configuration read path moves by up to 0.3 ns from round to round as its long
nets are rerouted, so the last round began at -0.251 ns and sizing alone left
-0.072 ns.

The ``DRT-0352`` came from the antenna repair, not from the round's own
detailed routing. In the last round of that ECO the incremental global route
rerouted 64 nets of 31 cells (ten sized cells, seven pin swaps and four hold
buffers) and ended with congestion::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   eco: repair: 31 cells new, moved or changed, 64 nets to route again

Detailed routing then read those guides and finished with no violation.
``repair_antennas`` inserted four diodes and saved the guides of every net
again, and the next detailed routing refused them::

   [INFO GRT-0015] Inserted 4 diodes.
   [INFO DRT-0156] guideIn read 100000 guides.
   [ERROR DRT-0352] Input route guides are congested.

Detailed routing stops on any guide that global routing has marked
congested. We did not find which gcells overflowed.

Fix
---

* The late-capture step acts in the last round too, and takes every capture
  register under 0.30 ns after sizing (``eco_capture_margin``, commit
  58a831d).
* Each round reports the guides marked congested after its incremental
  global route. On ``DRT-0352`` in the antenna repair the marks are cleared
  and that detailed routing runs again (``clear_guide_congestion``, commit
  ff58efa).

``make final-partition`` ran the ECO and the GDS at commit ff58efa (20:09 to
21:10). Then ``signoff run signoff/tfp_partition.toml --only timing`` read
the result. The stages before the ECO are those of run partition-clock-1,
since the branch changed only comments in their settings after that build.

Result
------

No round marked a guide congested, and no global route reported congestion,
so the guard did not act. The ECO ended with no routing violation and no
antenna violation. The late-capture step added 35 clock buffers, four in the
first round and seven in the last::

   eco: sg13g2_buf_2 in front of 1 capture registers on capture_delay_net12928
   eco: capture registers of clk_core delayed: 6
   eco: capture registers of clk_smp delayed: 1

The delays of the first two rounds raised the latest ``clk_core`` register
to 2.598 ns, and the third round's balance then delayed 12 early branches. The last
round began at -0.138 ns on ``cfg_rdata[7]`` and sized it to +0.013 ns. At
sign-off the path misses by 0.052 ns::

   FAIL  slack        34 of 36 items passed, 64 s
         fail setup/func/slow_1p08V_125C: -0.051884 ns (at least 0), cfg_addr[0] to u_config_port.cfg_rdata[4]$_DFFE_PN0P_/D; 1 of 6716 endpoints miss, by 0.05188 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.007758 ns (at least 0), cfg_wdata[9] to u_config_port.sram_write_data[57]$_DFFE_PP_/D; 1 of 6716 endpoints miss, by 0.007758 ns in all

Two capture buffers bring the clock of ``cfg_rdata[4]`` to 2.364 ns, but the
input is timed from a register near the mean at 2.449 ns, and the mean rose
with the delays. Two wires take most of the path. ``rebuffer12194`` drives
629 fF to ``place6728`` (0.924 ns), and ``place5889`` drives 365 fF to an
``sg13g2_nand4_1`` (0.761 ns). The clock tree cannot make that up.

The shift-mode hold miss is new. The third round's balance put
``clock_delay13189`` in front of ``u_config_port.u_staging_gate``. The ECO
repairs hold on the functional constraints with 0.125 ns of clock allowance
for shift, which did not cover the input path from ``cfg_wdata[9]`` at the
fast corner.

Arrivals, slacks and hold below are at the slow corner unless noted. They come
from our own probe (every register clock pin, latest rising arrival, with the
functional constraints read after the parasitics, as sign-off reads them) on
each database's extraction as the views are made. For partition-route-17 that
is its views' extraction. The probe gives sign-off's setup slack on both
ECOs.

.. list-table::
   :header-rows: 1

   * - Figure
     - partition-route-17
     - partition-clock-1, first ECO
     - partition-clock-2
   * - ``clk_core`` spread, slow / typ / fast (ns)
     - 0.795 / 0.585 / 0.476
     - 0.280 / 0.252 / 0.246
     - 0.329 / 0.227 / 0.207
   * - ``clk_core`` arrivals (ns)
     - 2.038 to 2.833, mean 2.511
     - 2.228 to 2.508, mean 2.355
     - 2.296 to 2.625, mean 2.449
   * - ``clk_smp`` spread, slow / typ / fast (ns)
     - 0.282 / 0.203 / 0.154
     - 0.263 / 0.173 / 0.127
     - 0.277 / 0.203 / 0.157
   * - Latest register, ``clk_core`` / ``clk_smp`` (ns)
     - 2.833 / 2.776
     - 2.508 / 2.377
     - 2.625 / 2.349
   * - Setup (ns)
     - +0.055
     - -0.199 (``cfg_rdata[4]``)
     - -0.052 (``cfg_rdata[4]``)
   * - Functional hold, slow / typ / fast (ns)
     - +0.061 / +0.106 / +0.042
     - +0.053 / +0.086 / +0.035
     - +0.106 / +0.063 / +0.019
   * - Sign-off shift hold, fast (ns)
     - not run here
     - +0.035
     - -0.008 (``sram_write_data[57]``)
   * - Sign-off parasitics
     - not run here
     - 11 nets without parasitics
     - pass
   * - Sign-off clock skew / port skew (ns)
     - not run here
     - 0.388 / 0.147
     - 0.542 / 0.265
   * - Routing and antenna violations after the ECO
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Hold buffers, share of cell area
     - not counted here
     - 697, 2.01%
     - 737, 2.12%
   * - Clock buffers from balance / late capture
     - none
     - 21 / 0
     - 33 / 35
   * - Cells, cell area, utilization
     - not counted here
     - 37,547, 564,754 um2, 66.6%
     - 37,672, 566,156 um2, 66.7%

Sign-off's clock check passed, with ``clk_core`` port registers at 0.168 ns
of skew at the slow corner and ``clk_scan`` at 0.265 ns in shift.

What failed and what is open
----------------------------

* Setup on the configuration read path, now -0.052 ns. Delaying capture
  clocks has reached its limit here, because every stage also moves the mean
  that the input is timed from and widens the spread (0.280 to 0.329 ns).
  The next change is on the path itself: place the read multiplexer's last
  stages near ``u_config_port`` and cut the two long nets.
* Shift-mode hold at the fast corner, -0.008 ns on ``cfg_wdata[9]``, from a
  balance buffer of the third round. The balance step should leave out a gate
  whose registers capture port inputs, or hold should be repaired with the
  shift constraints too.
* The ``DRT-0352`` guard is untested, because no round marked a guide
  congested.
* In our first attempt at this run, ``make`` rebuilt the floorplan and power
  grid before we stopped it, because the settings' comments had changed
  after the build. We set the stage keys of the floorplan to final stages back
  by date, so that only the ECO ran. The later stages' databases are from
  partition-clock-1, but the placement stage's log was overwritten.
* Not run: the views, the top with the new views, flat timing, the whole
  sign-off, and shift-mode figures beyond sign-off's timing check.
