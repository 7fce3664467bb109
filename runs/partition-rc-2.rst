partition-rc-2
==============

The per-layer fit that run partition-rc-1 called for, and a trial of it in the
route stage only. Nothing was taken.

Fit
---

Each routed net of the partition of run partition-route-5 with over 20 um of
wire was measured in its final DEF (wire length per layer) and in sign-off's
slow-corner SPEF of run partition-signoff-2 (total capacitance, coupling
included, with sign-off's factor of 1.12). A least-squares fit of the total
against the lengths, over the 5,317 nets whose names matched in both files,
gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Sign-off, slow (fF/um)
     - Platform estimate (fF/um)
   * - Metal2
     - 0.333
     - 0.169
   * - Metal3
     - 0.318
     - 0.183
   * - Metal4
     - 0.374
     - 0.166
   * - Metal5
     - 0.333
     - 0.086

The spread is wide (the residual is 71% of the mean net capacitance), since
coupling depends on the neighbours. Per net, sign-off's capacitance is 1.76
times the platform's estimate at the median and 3.6 times at the 90th
percentile; over all nets, 176 pF against 76 pF.

Trial
-----

In a copy of the flow, with the partition's ADC pins in order and the input
diodes (the floorplan of run partition-route-6), the route stage took these
capacitances per corner (0.88/1.12 of them at the fast corner) and 20 ohm a
cut on Via1 to Via4 after global routing, so that its repair would see
sign-off's loads. Placement, repair and the tree kept the platform's values.

.. list-table::
   :header-rows: 1

   * - Global route, before repair (slow)
     - Platform values (run partition-route-6)
     - Fitted values
   * - Overflowed gcells
     - none
     - none
   * - Setup WNS, TNS (ns)
     - -2.344, -45.19
     - -11.840, -2503.70

Before repair, the fitted values read the partition 9.5 ns worse than the
platform's values did, while sign-off read the committed flow's repaired
layout only 1.9 ns worse than the flow's own estimate (-2.162 against -0.293
ns, runs partition-signoff-1 and partition-route-5). Global routing's wires
and vias, counted at these values, seem to overstate sign-off's loads, but
that was not measured net by net. With 2,504 ns of negative slack to repair,
the trial was stopped during its setup repair to free the cores for the run
that was taken, so whether repair on these values meets sign-off is not
known. The flow keeps the platform's values and holds slew and capacitance
40% under their limits in each repair_design instead (run
partition-route-6).
