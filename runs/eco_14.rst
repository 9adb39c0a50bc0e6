==============================================
Run eco_14: The Rev A1 ECO Times Its Own Paths
==============================================

1 Run
=====

``flow/eco.tcl`` of commit 092d075 ran on a rev A0 final database made by
``flow/finish.tcl`` from the closing round's database of build rec of run
paths_01 (commit 378dad8, whose first repair round had lost its detailed
route, so this base is a test base and not a release's). The ECO mapped
both changes onto 194 spares, routed them, wrote its candidate, and timed
283 pins (198 on its own paths, 85 drivers of rev A0 nets that it taps) on
an extracted copy at the slow, typical and fast corners in modes func and
shift, each in a session of its own. Extraction and each timing session
took 23 to 30 s.

2 Results
=========

.. code-block:: text

   eco timing round 0: worst eco hold     0.0254 ns  fast  func  g_channel[1].sample_valid$_DFF_PN0_/Q to spare_526_sdfrbpq_1/D
   eco timing round 0: worst eco setup    1.0800 ns  slow  func  u_merge.limit[3]$_DFFE_PN1P_/Q to u_fifo.memory[51]$_DFFE_PP_/D
   eco timing round 0: worst tap setup    0.3495 ns  slow  func  g_channel[1].u_rx.in_type$_DFF_P_/Q to g_channel[1].u_rx.pend_slot[9]$_DFFE_PN0P_/D
   eco timing round 0: 6 checks under their margins
   eco: hold of spare_526_sdfrbpq_1/D, spare_481_mux2_1 in front of it
   eco timing round 1: worst eco hold     0.0509 ns  fast  func  g_channel[0].sample_valid$_DFF_PN0_/Q to spare_555_sdfrbpq_1/D
   eco timing round 1: 0 checks under their margins
   eco: the ECO's paths meet their margins after 1 rounds of fixes

The check found the path that had failed sign-off at the fast corner in a
clean build of release 1.0.1 at other paths (``sample_valid`` of channel 1
into the invert flop ``spare_526_sdfrbpq_1``, −0.029 ns there), here at
+0.0254 ns against the margin of 0.05 ns, in both modes. The fix put the
spare ``spare_481_mux2_1`` (select and second input on the low tie) in
front of the flop's D pin, routed 2 nets again, and the path then read:

.. code-block:: text

   spare_526_sdfrbpq_1/D   before            after
   hold, fast              +0.0254 ns        +0.1248 ns
   hold, typical           +0.1285 ns        not read
   hold, slow              +0.2671 ns        not read
   setup, slow             +5.376 ns         +5.028 ns
   setup, typical          +5.957 ns         +5.752 ns

Every instance stayed as in the base after each round. The tapped nets'
setup (+0.35 ns) and the ECO's own setup (+1.08 ns) stayed above their
margins, so the setup fix (the ECO's loads behind a spare buffer) did not
run, and a setup miss on the ECO's own path, which stops the ECO, was not
met. Whether the check fails on an incomplete timing result was not tried
with a bad input in this run.
