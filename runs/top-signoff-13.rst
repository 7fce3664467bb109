top-signoff-13
==============

Whole sign-off run of the top of run top-final-9 (patch stage included),
holding the partition of run partition-signoff-14, in the clone of the
merge (build folder ``wk-v``, checkout at commit 9d8232c with the partition's
record written): ``signoff run signoff/tfp_top.toml --record -j 10``,
09:31 to 09:53.

.. code-block:: text

   SIGNOFF PASS tfp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures (written to ``runs/signoff.csv``): setup +0.289 ns, hold
+0.058 ns, cell area 725,340 um2, die 8,763,600 um2 as sign-off measures
the bounding box, wire 2,752,000 um, power 131 mW on the workload (each
partition counted with its own 26.85 mW), 27,065 timed endpoints, 21
exceptions.

Worst slack in ns, from the run's report:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - +0.289 / +1.548 / +2.273
     - +0.131 / +0.121 / +0.061
   * - shift
     - +8.891 / +14.637 / +17.417
     - +0.131 / +0.103 / +0.058

The worst functional setup path runs from lockup latch ``scan_lockup_1_5``
to P0's ``scan_in[1]``; the worst hold at fast is
``u_apb_regs.load_data[7]`` to ``u_config_bridge.command_data[7]`` in
shift. Routing: no open, no short, no rule violation over 38,075 signal
nets, although the patch stage's detailed router still counted 14
violations after its mend passes (run top-final-9). DRC (590 KLayout
rules, the extra decks left out at the top as the configuration says) and
LVS pass. Static IR drop on the feed points of ``signoff/tfp_top.feed.toml``
(92 VSS and 90 VDD points): 0.486% on VSS and 0.209% on VDD, against 1.5%.

The release run on the same layout, ``signoff run signoff/tfp_top.toml
--release -j 6`` (output in the build folder, ``signoff-release-top``),
started at 09:59 beside the own checks and read::

   SIGNOFF PASS tfp_top: 31 passed; not applicable: frozen, rebuilt, faults

with the same figures (the record check passing against the figures that
the first run wrote). The project's own checks on this layout are in run
own-checks-8.
