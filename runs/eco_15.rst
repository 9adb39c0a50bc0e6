=============================================
Run eco_15: The ECO's Timing Stops Seen Once
=============================================

1 Purpose
=========

The rev A1 ECO times its own paths and the rev A0 nets that it taps on an
extracted copy of its candidate (run eco_14), and must stop when a result
is incomplete or a setup miss on its own path has no spare fix, and fix a
tapped net's setup miss with a spare buffer. Run eco_14 saw only the hold
fix. This run gave the ECO bad inputs and raised margins, so that each of
the other branches runs once.

2 Run
=====

Base: the rev A0 final database of the long-path build of run paths_01
(flow of commit 092d075), with ``flow/eco.tcl`` of commit 9be7b27, each
trial in a build folder of its own:

.. code-block:: text

   trial       setting
   truncated   OPENROAD_COMMAND=tests/cases/eco_truncated_timing.sh
   setup       ECO_SETUP_MARGIN=5.0
   tap         ECO_TAP_MARGIN=0.32

The wrapper in ``tests/cases`` runs each child session and then drops the
last line of its timing result, which is the count of checks that the ECO
compares with the number of pins asked for.

3 Results
=========

.. code-block:: text

   truncated  Error: eco.tcl, 1192 eco: the timing of slow func is incomplete
              (tap {u_merge.limit[4]$_DFFE_PN1P_/Q} slow func hold 0.6276 ...)
              exit 1
   setup      eco timing round 0: 434 checks under their margins
              Error: eco.tcl, 1192 eco: setup 1.5769 ns at slow in mode func
              from u_merge.limit[0]$_DFFE_PN1P_/Q to u_fifo.memory[47]$_DFFE_PP_/D,
              under the margin of 5.0 ns, and no spare fix for it
              exit 1

Round 0 of each trial read the same worst figures as the ECO does at its
own margins on this base: hold +0.0218 ns at fast on ``sample_valid`` to
``spare_526_sdfrbpq_1/D`` (a miss that the hold fix takes, as in run
eco_14), setup +0.9791 ns on the ECO's paths and +0.3132 ns on the tapped
net ``g_channel[1].u_rx.in_type``.

With the tap margin at 0.32 ns, round 0 found 7 checks under their margins:
the hold miss above and the setup of the tapped net. The ECO put
``spare_481_mux2_1`` in front of ``spare_526_sdfrbpq_1/D`` and moved its one
load on ``in_type`` behind ``spare_654_mux2_1``, routed them, and timed the
candidate again:

.. code-block:: text

   eco: setup through g_channel[1].u_rx.in_type$_DFF_P_/Q, 1 loads behind spare_654_mux2_1
   eco timing round 1: worst eco hold     0.0527 ns  fast  func  g_channel[0].sample_valid$_DFF_PN0_/Q to spare_555_sdfrbpq_1/D
   eco timing round 1: worst tap setup    0.3464 ns  slow  func  g_channel[1].u_rx.in_type$_DFF_P_/Q to g_channel[1].u_rx.pend_slot[9]$_DFFE_PN0P_/D
   eco timing round 1: 0 checks under their margins
   exit 0

.. list-table:: Tapped net before and after its fix (slow, func)
   :header-rows: 1

   * - Net
     - Round 0 (ns)
     - Round 1 (ns)
   * - ``g_channel[1].u_rx.in_type``
     - +0.3132
     - +0.3464

4 Not Checked
=============

The trials ran on this base only, and none on the record build's database.
The tap trial's database was not signed off. No trial saw the stop on a
hold miss that no spare closes (``take_buffer`` with every mux2 and xor2
taken).
