partition-signoff-8
===================

``signoff run signoff/tfp_partition.toml --record -j 6`` at commit e49a5f3
on the layout of run partition-route-13 (the fit's time range), 25 minutes,
the kit's extra DRC rules included::

    SIGNOFF FAIL tfp_partition (not signed off): 28 passed; failed: slack, clocks;
    not applicable: frozen, rebuilt, levels, record

The run started before the two items had rows in ``signoff/pending``, so it
reads FAIL rather than OPEN. Every other check passes: DRC, LVS, routing,
antennas, electrical with a buffer at each port, the grid and the IR drop
with the top's landings as sources, power (27.28 mW), equivalence, the RTL
match, gate simulation (24 items), bench (16 items), coverage, mutants,
crossings, constraints and exceptions.

Misses
------

* ``fail setup/func/slow_1p08V_125C: -0.055772 ns (at least 0), res_ready
  to u_result_port.res_data[1]$_DFFE_PN0P_/D; 2 of 6716 endpoints miss``.
  The path starts with ``hold13591`` (``sg13g2_dlygate4sd3_1``, 0.680 ns),
  which the shift stage put on ``res_ready`` for hold in shift, where every
  input loses the 0.25 ns pin allowance. The ECO repairs setup by sizing
  only and keeps hold cells.
* ``fail port_skew/func/slow_1p08V_125C/clk_core: 0.57272 ns (at most 0.5),
  u_fit_engine.u_fit_control.stage_iterate[1]$_DFF_PN0_/CLK at 2.97, mean
  2.398; 3 of 744 port registers over``. The tree builder left a tail of
  about 35 registers 0.3 to 0.45 ns after the rest (2.970 ns at the tree
  stage against 2.725 ns in run partition-route-11). The leaf trim brings
  early leaves up to the window and leaves the tail as it is.

Figures
-------

``setup_slack_ns=-0.055772 hold_slack_ns=0.011413 power_mw=27.28
synth_cells=34368 cell_area_um2=5.7196e+05 die_area_um2=1.3548e+06
bench_fit_cycles=115 timed_endpoints=14297``.

What would close them
---------------------

Hang the tail's registers on earlier nets of their tree after the trim, and
repair the inputs' shift-mode hold at the partition's pins with cells that
the functional path can afford, or size the hold cells in the ECO against
both modes. Neither was tried in this session.
