partition-signoff-1
===================

The first whole ``signoff run signoff/tfp_partition.toml`` on the routed
partition of run partition-route-5 (final.odb, final.gds and final.v of
commit fe79855), both modes, slow, typical and fast corners. It ran for
about 29 minutes, most of it in the kit's DRC deck (1,718 s).

Verdict: ``SIGNOFF FAIL``, since the pending list still held rows for checks
that now pass. Passed apart from those stale rows: placement, macros, grid,
routing (no router violation), drc, lvs, power, ir, parasitics, corners,
sdc, constrained, exceptions, equiv, rtl, structure, crossings, gatesim,
together with lock, design, size, bench, coverage, mutants, goals and
faults. Those rows were removed.

What is open, in the tool's own lines::

   OPEN  antenna      0 of 1 items passed
     fail nets: 8 nets break an antenna rule: net4510 on Metal3 at _46233_/B2
     (ratio 214.73, at most 200.00), net1887 on Metal4 at
     u_fit_engine.u_fit_control.update_step[7]$_DFF_PN0_/RESET_B (ratio 256.42,
     at most 200.00), ...
   OPEN  slack        30 of 36 items passed
     fail setup/func/slow_1p08V_125C: -2.162 ns (at least 0),
     u_fit_engine.u_fit_control.issue_count[0]$_DFFE_PN0P_/Q to
     u_config_port.cfg_ready$_DFF_PN0_/D; 110 of 6694 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.054697 ns; 5 of 6694 endpoints miss
     fail hold/shift/slow_1p08V_125C: -0.062489 ns, adc_data[23] to
     u_capture_1.adc_word[11]$_DFF_P_/D; 23 of 6694 endpoints miss
   OPEN  electrical   6 of 19 items passed
     fail slew/func/slow_1p08V_125C: 125 pins over; worst _46194_/B 4.69 ns
     (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 32 pins over; worst _45955_/Y
     479.7 fF (at most 300)
   OPEN  clocks       11 of 13 items passed
     fail slew/func/typ_1p20V_25C: 229.17 ps (at most 150),
     u_fit_engine.u_window_loader.window[0][17]$_DFF_P_/CLK; 2 of 3214 pins over
   OPEN  record       runs/signoff.csv has no row for tfp_partition

Figures: die 1,257.6 x 1,077.30 um (1,354,812 um2), cell area 543,050 um2,
wire length 1,662,256 um, power 26.297 mW on the workload, setup slack
-2.162 ns, hold slack -0.062 ns.

Diagnosis of the setup and slew misses
--------------------------------------

The flow's own report after detailed routing read setup -0.293 ns, with
global-route parasitics from the platform's layer values. On the worst path
sign-off's extraction gives an ``sg13g2_nand2_1`` 279.5 fF and an
``sg13g2_nand3_1`` 199.7 fF, 2.1 and 2.45 ns of delay. The net of
``fanout1951/X`` reads 0.068 pF of load at global route and 0.109 pF in
sign-off's slow corner, ``fanout1950/X`` 0.045 and 0.0758 pF. Sign-off
extracts with the kit's rule file, 20 ohm a cut on Via1 to Via4, and takes
the slow corner at 1.12 times the extracted capacitance, so repair at global
route works on loads that are too light.

An extraction in the flow made as sign-off makes it (same rule file, cut
resistances and factor) read the same worst slack, -2.16 ns setup and
-0.05 ns hold, which is what an ECO stage on the routed database needs
(run partition-eco-1).

Second run (partition-signoff-2)
--------------------------------

The same database and GDS, with the stale rows removed from the pending list
and ``--record``: ``SIGNOFF OPEN tfp_partition (not signed off): 26 passed;
open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt,
levels, record``. DRC took 1,688 s. Its 13 figures are the partition's row in
runs/signoff.csv.
