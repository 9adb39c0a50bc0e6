==========================================================
Run eco_16: The Rev A1 ECO with the Reset-free Clip Level
==========================================================

1 Purpose
=========

From commit 4ef0212 rev A1's FIFO takes the clip level from
``limit_held_n``, a copy of the merge's ``limit`` without a reset
(Claystone-DMD Demodulator: Specification, section 10.1). ``flow/eco.tcl``
maps it onto five spare flops beside ``limit``, each with its D pin on its
``limit`` bit's D net and its reset pin on a base tie-high net. This run
shows the ECO mapping, routing and timing the change on a rev A0 database.

2 Run
=====

Commit 4ef0212 in a copy of build A of run release_08, on a rev A0 database
finished from the first repair round (``make finish ROUTED=5_route``), which
is not a release database, then ``make eco ROUTED=5_route``, four threads.
The ECO ran from 21:01 to 22:14 beside the two builds of run release_08.
Sign-off of rev A1 (equivalence with the patched RTL among its checks) was
not run on it.

3 Results
=========

.. code-block:: text

   eco: 199 spares used, 122 inputs tied again, 500 nets touched
   eco: 0 touched nets over the antenna ratio
   eco: 190562 instances, every one as in the base

   copy      spare                  place (um)          from limit (um)
   limit_0   spare_282_sdfrbpq_1    2486.16  410.13     36.0
   limit_1   spare_311_sdfrbpq_1    2523.60  474.39     53.5
   limit_2   spare_310_sdfrbpq_1    2448.72  474.39     64.2
   limit_3   spare_283_sdfrbpq_1    2561.04  410.13     75.4
   limit_4   spare_281_sdfrbpq_1    2410.80  406.35     67.2

   eco timing round 0: worst eco hold   0.0162 ns fast func  g_channel[1].sample_valid to spare_526_sdfrbpq_1/D
   eco timing round 0: worst eco setup  0.9880 ns slow func  spare_283_sdfrbpq_1/Q to u_fifo.memory[51]/D
   eco timing round 0: worst tap setup  0.3918 ns slow func  g_channel[1].u_rx.in_type to pend_slot[9]
   eco timing round 0: 12 checks under their margins
   eco: hold of spare_526_sdfrbpq_1/D, spare_481_mux2_1 in front of it
   eco: hold of spare_555_sdfrbpq_1/D, spare_607_mux2_1 in front of it
   eco timing round 1: worst eco hold   0.1143 ns fast func  (same path)
   eco timing round 1: worst eco setup  0.9880 ns slow func  (same path)
   eco timing round 1: worst tap hold   0.0760 ns fast func
   eco timing round 1: 0 checks under their margins
   GDS XOR PASS: 10 layers compared, none differs
   spares_used: 201 spares

The copies' data pins hold by 0.74 to 0.78 ns at slow, and their worst path
into the memory meets setup by 0.988 ns at slow, the worst setup of the
ECO's own paths.

4 Findings
==========

The ECO maps the copy onto spare flops beside ``limit`` and meets its
margins after the same two hold fixes as in run fence_02 (the
``sample_valid`` paths of change 2), with five spares more than there (201
against 196). The database is not the release's, so its figures are not
the release's, and the list of spares that it wrote is not committed; the
release run writes ``eco/a1_spares.txt`` again.
