==============================================
Run route_17: Shorts at a Memory's Edge
==============================================

1 Finding
=========

In the builds of run paths_01 the first repair round's detailed route ends
with 8 markers, all on one net, and the second round and the closing round
keep them (4 after the closing round):

.. code-block:: text

   violation type: Short
       srcs: net:VDD net:net30934
       bbox = (181.3400, 635.0400) - (181.5400, 641.9050) on Layer Metal4
   violation type: Short
       srcs: obstruction:  net:net30934
       bbox = (177.9800, 635.0400) - (178.1800, 641.9050) on Layer Metal4

``net30934`` runs from ``wire30942`` (an ``sg13g2_buf_8`` that the global
route stage's ``repair_design`` placed at (290.9, 769.1) um, north of channel
0's bank 0) to three gates at (420, 614 to 618) um in the pin channel south
of it. Bank 0 spans (75.84, 635.04) to (860.32, 753.82) um. The routed net
comes down the west lane on Metal2 to y = 642.6 um, inside the bank, runs
east on Metal5 over the bank's bottom band to x = 178.8 um, and drops on
Metal4 to y = 633.8 um, across the bank's edge and its upright supply pins.

2 Trials
========

Each trial loaded the closing round's database of build rec of run
paths_01, destroyed the net's wires, routed it again with the round's
procedures (incremental global route with Metal4 closed over the memories
and Metal5 in 2.5 cells inside their horizontal edges; detailed route with
Metal4 obstructed over the memories) and counted the markers:

.. code-block:: text

   trial                                                         markers
   reroute alone                                                 4
   and Metal4 closed within one global-route cell of each edge   4
   and Metal5 obstructed 10 um inside each edge (detailed route) 4  (33 in its middle passes)
   and Metal5 closed from one cell outside to 2.5 inside, and
       the obstruction above                                     4

Every trial left the same net with a Metal4 drop inside the bank's edge.
Whether the guides or the detailed router put it there was not looked
into; one guess, not checked, is that the corner where the west lane meets
the pin channel has no free horizontal track.

3 Outcome
=========

Open. The net exists because the global route stage's repair put its
buffer north of the bank, and release 1.0.1's placement had no such net.
Fixes to try: keep the repair's buffers on the side of the bank where most
loads are, widen the lane's corner, or give the corner a placement
blockage.
