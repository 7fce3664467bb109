top-eco-1
=========

Experiments towards the top's ECO stage, each on a copy of final.odb of run
top-final-2, in copies of the flow; none of their databases was taken. They
decided what ``flow/eco.tcl`` does and what it leaves out. Eight threads in
detailed routing unless said.

1. Routing violations by taking wires off
-----------------------------------------

The 144 violations of the final stage name 56 nets. Those nets, and every
signal net with a pin within 2 um of a violation (192 nets in all), lost
their wires, and ``detailed_route`` routed them again with every other wire
in place. Detailed routing on the routed database does route only the nets
without wires: iteration 0 began from the guides with 1,073 violations.
Then 497, 446, 359 and 359 after the fifth iteration, where the run was
stopped: more than the 144 it began with. The nets crowd the same guides
through P1's north-east corner, where the spine's nets turn into the top
region, and a power strap's via stacks (TopMetal1 at x 2550.8 um, the VSS
strap at 2585.2 um) stand in the same gcells.

2. Detailed routing continued
-----------------------------

``detailed_route -droute_end_iter 20`` on the routed database, six threads,
nothing removed: 144, 144, 144, 136, 136 after five iterations (about 25
minutes), when the run was stopped. The router's early iterations repair
little; its later ones take over ten minutes each here.

3. Hold in shift mode
---------------------

A session of its own on the shift constraints (the ADC pins' hold left out,
as in the route stage), on sign-off's extraction (the kit's rules, its cut
resistances, 1.12 and 0.88 times the capacitance at slow and fast):
``Found 1113 endpoints with hold violations`` at WNS -0.495 ns; the repair
added 1,112 ``sg13g2_dlygate4sd3_1`` cells, mostly on the configuration
bridge's image registers, and legalization moved 2,174 cells by 16,648 um in
all. The 1,112 delay cells sit on D pins that capture nothing while
``scan_en`` is 1 (the kit's scan flip-flop times its D pin whatever the
scan enable), so this repair is left out of the ECO stage, and shift-mode
hold stays open.

The functional session then found 23 endpoints and added 16 buffers. Its
detailed routing stopped on ``[ERROR DRT-1010] Unsupported non-orthogonal
wire ... on net apb_prdata[31]`` and on eleven other nets whose cells had
not moved: extraction in the session rewrites the order of the wires, and
the database written after it is one that detailed routing refuses. The ECO
stage therefore extracts in a session of its own (``flow/eco_extract.tcl``)
and reads the SPEF.

4. Functional hold with extraction apart
----------------------------------------

With extraction in its own session: ``Found 17 endpoints with hold
violations``, 18 hold buffers, 66 cells new or moved and 112 nets to route
again; together with the 192 nets of step 1, detailed routing went 1,633,
642, 489 and 394 in four iterations before it was stopped. The hold part
works; the routing part is that of step 1.

5. The whole script
-------------------

``flow/eco.tcl`` as committed (``make eco-trial-top``): sign-off's
extraction in a session of its own; ``repair_design`` with the route stage's
40% margins (``Found 85 capacitance violations``, 9 fanout; 21 cells
resized, 97 buffers in 128 nets) and hold repair (17 endpoints, 17 buffers)
at slow, typical and fast; 365 cells new, moved or changed and 534 nets to
route again. Detailed routing: 4,692, 1,164, 1,046, 359, 349 and 348
violations after five iterations. ``check_antennas`` then found 63 nets
and antenna repair placed 120 diodes; the run was stopped in the second
round of routing. The buffers of the repair stand among the spine's cells,
and their nets go back through the same crowded gcells.

What follows
------------

The ECO script stays a trial (``make eco-trial-top``) and is no stage of
the top's flow: with the routing left worse, nothing of these runs was
taken. The top's routing violations need room at P1's north-east corner
before detailed routing: a run of detailed routing from the route stage's
database with 30 iterations was started to see whether the final stage's
ten are too few (run top-dr-1).
