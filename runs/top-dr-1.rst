top-dr-1
========

Detailed routing of the top from the route stage's database of run
top-final-2, as the final stage does it (fill, then ``detailed_route``),
but with ``-droute_end_iter 30`` in place of 10, seven threads, in a copy
of the build. It asks whether the final stage's ten iterations are too few
for the spine's crowded north end. Nothing of it was taken.

Violations after each iteration, from 0::

    24682 11995 10578 1412 795 731 586 507 315 297
      144    83    73   73   7   7   6   6   4   4   4

The first eleven repeat run top-final-2 exactly (144 after iteration 10).
Iterations 10 to 13 took 18 to 28 minutes each on about one thread, as
what is left lies in one spot; from iteration 14 on, with 7 left, each took
under a minute. The run was stopped after iteration 20, at 4 violations,
to end the session: about 3 h 25 min in all. The final stage's limit of
ten iterations stops the router early at the top; a limit of 30 is the
change for the top's next run, with the route stage's congestion at P1's
north-east corner still to be eased so that fewer of those slow iterations
are needed.
