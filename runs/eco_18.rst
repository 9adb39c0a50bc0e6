===========================================================
Run eco_18: Rev A1 ECO Stop After Four Rounds of Hold Fixes
===========================================================

1 Purpose
=========

The rev A1 ECO fixes a miss of its own margins with spare cells, times the
candidate again, and stops with an error when misses are left after four
rounds (Building and testing, README). That stop had not been seen. This run
gives the ECO a timing result that no fix can close.

2 Run
=====

A copy of the rev A0 database of run eco_17's base (commit deab0e1, the
rev A0 flow of 4ef0212 finished from the first repair round), four threads,
with ``tests/cases/eco_stuck_hold.sh`` as the command of the ECO's timing
sessions. The script runs each session and then sets the hold slack of every
check that ends at ``spare_526_sdfrbpq_1/D`` to −0.5 ns in the session's
result, so every delay that the ECO puts in front of that pin leaves the miss
in place:

.. code-block:: text

   make eco ROUTED=5_route OPENROAD_COMMAND="setarch x86_64 -R tests/cases/eco_stuck_hold.sh"

3 Results
=========

.. code-block:: text

   eco timing round 0: worst eco hold    -0.5000 ns  slow  func  spare_581_sdfrbpq_1/Q to spare_526_sdfrbpq_1/D
   eco timing round 0: 36 checks under their margins
   eco: hold of spare_526_sdfrbpq_1/D, spare_481_mux2_1 in front of it
   eco: hold of spare_555_sdfrbpq_1/D, spare_607_mux2_1 in front of it
   eco timing round 1: 30 checks under their margins
   eco: hold of spare_526_sdfrbpq_1/D, spare_525_mux2_1 in front of it
   eco timing round 2: 36 checks under their margins
   eco: hold of spare_526_sdfrbpq_1/D, spare_527_mux2_1 in front of it
   eco timing round 3: 42 checks under their margins
   eco: hold of spare_526_sdfrbpq_1/D, spare_480_mux2_1 in front of it
   eco timing round 4: 48 checks under their margins
   Error: eco.tcl, 1212 eco: 48 checks still under their margins after 4 rounds of fixes

``make eco`` exited 2 after 2 hours 24 minutes, and no rev A1 final
database was written. Each round chained one more spare ``mux2`` in front of
the stuck pin, and the count of checks grew by the corners and modes of the
new stage's paths. The ECO's own setup stayed at +0.988 ns and the tapped
nets' setup at +0.384 ns or better throughout.

4 Not checked
=============

The ECO's stop when no free spare ``mux2`` or ``xor2`` is left was not
reached. The run was made on the rev A0 database of the previous RTL, since
the ECO's stop does not depend on it.
