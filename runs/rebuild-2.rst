rebuild-2
=========

The second closing rebuild, and the change that it brought to the top's
final stage. All times are elapsed; detailed routing runs on 8 threads.

Partition from an empty build folder
------------------------------------

``make signoff`` in a fresh clone of commit 1155f93 with an empty build
folder, started at 22:06. The partition's databases equal those of run
partition-route-17 byte for byte: ``route.odb``, ``final.odb`` and
``eco.odb``, and its views ``tfp_partition.lef`` and the three Liberty
files, as in run rebuild-1. The commit changed the final stage's script,
which the partition runs without antenna rounds, so the partition that
signs off is still the one that ``make`` builds. The top's stages then ran
to routing, and the run was stopped in the top's final stage, whose inputs
were those of the run below.

Top, final stage at commit 1155f93
----------------------------------

A clone of commit 1155f93 took the top's stages up to ``route.odb`` from
run rebuild-1 (their keys did not change) and ran ``final`` and ``patch``.
Commit 1155f93 saved the database after the first detailed route
(``final_routed.odb``), capped each antenna round's reroute at five
iterations, and then took the wires off every signal net that the routing
report named and routed them again (mend passes).

* First detailed route: 29,086 violations after the first iteration, none
  after the 13th, in 1 h 21 min, as in run rebuild-1 iteration by
  iteration.
* Antenna check: 73 nets, 78 pins; 108 diodes.
* The first round's reroute, in the same session: 5,255, 1,053, 782, 148,
  104 and 85 violations, as in run rebuild-1.
* Mend pass 1, wires taken off the 61 named nets: 1,809, 355, 325, 201, 188
  and 160 violations. Pass 2 took 78 nets; the run was stopped there.

Every violation of the capped reroute and of mend pass 1 lies between x
2,500 and 2,700 um and y 1,050 and 1,150 um: P1's north-east corner, where
the spine's north end, the channel along the tops of P0 and P1 and the top
region meet. Shorts on Metal3 are most of them (41 of 85), then Metal4,
Metal2 and Metal5. The antenna nets' gates are not there (one of the 78
violating pins lies in that window); the nets rerouted for their diodes
cross it.

A session of its own
--------------------

The same round, started in a new OpenROAD session from ``final_routed.odb``
(the script of commit 1155f93 with ``FINAL_RESUME=routed``, the mend passes
changed to keep every wire):

* Reroute: 1,565, 174, 129 and 39 violations, then 39 after a guide-tiles
  iteration (4 min) and 1 after a stubborn-tiles iteration.
* Three further calls of detailed routing with every wire kept: 2, then 1,
  through 15 iterations. The one violation is a Metal2 short between
  ``net9779`` and ``net12078`` at (2,549.66, 1,086.02) um, at P1's
  north-east corner.
* The second round found 2 nets and put in 3 diodes. The run was stopped
  there, since the short stayed.

The same database gave 1,565 violations after the first iteration in a new
session and 5,255 in the session that had routed it. We did not find what
state the routing session carries over; the split below rests on this
one comparison.

Change (commit 0fdd726)
-----------------------

* The top's final stage runs in two sessions (``SPLIT_FINAL`` in the
  Makefile, ``FINAL_PART`` in ``flow/final.tcl``): detailed routing, which
  saves ``final_routed.odb``, then the antenna rounds on that database.
  The partition keeps one session, and its result does not change.
* Each round's reroute stops after five iterations. Detailed routing then
  runs again while violations are left, up to three times, with every wire
  kept; a pass that follows one without progress first takes the wires off
  the nets that the report names, where they are at most ten.

Run with commit 0fdd726
-----------------------

The antenna part of the final stage (``FINAL_PART=antennas``) from the
``final_routed.odb`` of the run above, by hand in a clone of commit
0fdd726, 01:35 to 03:06; the first part of the stage is the same script as
at commit 1155f93, so this is what ``make`` builds at commit 0fdd726.

* Round 1 (73 nets, 108 diodes): 1,565, 174, 129, 39, 39 and 1 violations,
  as in the session of its own above. Pass 1 (wires kept): 2 and then 1.
  Passes 2 and 3 took the wires off ``net9779`` and ``net12078``: 95 and
  then 1 each time.
* Round 2 (2 nets, 3 diodes): 77, then 2 and 1; the three passes again left
  the same short.
* The antenna check after the rounds finds no net over the ratio.

The stage wrote ``final.odb`` with one routing violation, the Metal2 short
between ``net9779`` and ``net12078`` at (2,549.66, 1,086.02) um. Both nets
turn the corner: ``net9779`` runs from a buffer in the spine (2,582, 832)
to a gate in the top region (2,457, 1,104), and ``net12078`` from a
buffer in the strip above P1 (2,026, 1,096) to four gates in the spine. The
short lies on the track beside P1's east edge (x 2,549.76 um), 5 um above
its north edge, where every net between the spine and the strip above P1
turns. The first detailed route had left that corner clean after 13
iterations with every net free; rerouting a few nets there with the rest in
place did not.

Patch stage
-----------

The patch stage at commit 0fdd726 stopped on this database before its
reroute (``invalid command name "NULL"``): one of the 179 shift-mode hold
endpoints under its 0.06 ns margin was the output port ``ro_data[29]``
(+0.009 ns), and the stage looked for an instance pin behind it. With the
port case of commit aeabdf0 (a delay cell after the port's driver, on the
port's net), the stage ran again in the same clone, 04:13 to 04:56 on the
next day:

* Shift-mode hold cells: 179 in pass 1, 41 in pass 2; two buffers after
  overloaded drivers; the ``clk_ro`` mux sized up.
* Detailed routing of the 406 nets touched and their neighbours: 1,719,
  852, 780, 81, 13, 13 and 0 violations. The reroute took the corner's
  short with it.
* Antenna round 1: 89, 23, 20, 3 and 0 violations; the antenna check after
  it finds no net over the ratio, and the stage's last routing report is
  empty.
* The stage's own estimates: setup +0.814 ns, hold -0.080 ns at slow and
  -0.005 ns at fast (functional constraints; sign-off's extraction decides).

So at commit aeabdf0 a fresh top on the partition of run
partition-route-17 ends the flow with no routing violation, although its
final stage alone leaves one. Sign-off was not run on it, since main then
took up the partition of trial partition-clock-3 (merge b0c9d8a), on which
the top is built next (run top-final-9). The corner stays the place where
a reroute with the rest of the routing in place can stall; a global-route
trial that took 40% of the routing capacity on Metal2 to Metal5 from a
120 x 100 um box around it (on this run's shift-stage database, by
hand) left overflow at the corner and over P1, so it was not taken further.
