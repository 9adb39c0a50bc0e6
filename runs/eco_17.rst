========================================================
 Run eco_17: The Rev A1 ECO under a Hold Margin of 1 ns
========================================================

1 Purpose
=========

``flow/eco.tcl`` must stop with an error when no spare closes a path. Run
eco_15 saw its stops on an incomplete timing result and on a setup miss of
its own path; its stop when hold fixes do not close a hold miss within its
four rounds of fixes had not been seen. This run gave the ECO a hold margin
that its spare delays cannot reach.

2 Run
=====

Base: the rev A0 database of run eco_16 (commit 4ef0212, finished from the
first repair round of run release_08's build A, not a release database),
with ``flow/eco.tcl`` of commit 4ef0212:

.. code-block:: text

   ECO_HOLD_MARGIN=1.0 make eco ROUTED=5_route      (four threads, 23:00 to 01:28 UTC)

3 Results
=========

.. code-block:: text

   round  checks under margins  delays added  hold of sample_valid to spare_526/D (fast)
   0      648                   51            +0.016
   1      804                   69            +0.115
   2      924                   89            +0.203
   3      1009                  -             +0.379

   eco timing round 3: worst eco setup   -0.2903 ns  slow  func  spare_310_sdfrbpq_1/Q to u_fifo.memory[198]$_DFFE_PP_/D
   Error: eco.tcl, 1212 eco: setup -0.0424 ns at slow in mode func from spare_282_sdfrbpq_1/Q
          to u_fifo.memory[198]$_DFFE_PP_/D, under the margin of 0.1 ns, and no spare fix for it
   make eco: exit 2

Each round put one spare ``mux2_1`` in front of every endpoint under the
margin, and each such spare added about 0.1 ns of hold at fast. The delays
in front of the FIFO memory's data pins took the setup of the clip level
copy's paths from +0.988 ns in round 0 to −0.290 ns in round 3, and the
ECO stopped there, on its stop for a setup miss of its own path, before
its fourth round. Hold checks of the tapped nets count for the worst
figures only: they end at rev A0's own endpoints or at a spare flop's scan
input, which are rev A0's paths, so the ECO makes no fix for them.

4 Not Checked
=============

The ECO's stop after four rounds of hold fixes that leave a miss, and its
stop when no free spare ``mux2`` or ``xor2`` is left, were not reached. A
second trial, with ``tests/cases/eco_stuck_hold.sh`` as the ECO's OpenROAD
command (it sets the hold slack of every check that ends at
``spare_526_sdfrbpq_1/D`` to −0.5 ns, so that no delay closes it), was
started at 03:02, given to make on its command line, and stopped before its
first timing round at the end of the working period; it gave no result. An
earlier start had set that command in the environment, which the
Makefile's own ``OPENROAD_COMMAND`` overrides, so it ran as the plain ECO
and met its margins after one round, as in run release_09.
