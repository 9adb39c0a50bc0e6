================================================
Run route_18: A Stuck Net Keeps Its First Guides
================================================

1 Cause and Fix
===============

``net30934`` of run route_17 kept the global-route stage's 23 guides in every
later database. They run it on Metal5 above bank 0's lowest VSS stripe (639.04
to 641.04 um), which it can leave only on Metal4, obstructed in every round
(``guide Metal4 273.60 633.60 280.80 648.00``). A region adjustment of 1.0
leaves the region's first and last rows and columns of cells open, so the
global router took that step. An incremental global route reroutes only nets
whose pins moved, so neither the rounds nor the trials of route_17 replaced
the guides (``[INFO GRT-0009] rerouting 0 nets.`` with the wire destroyed). A
second detailed route in one session also lists the first route's markers
again. ``route_round`` now destroys the wires of the nets in its first route's
markers, routes them alone by a full ``global_route`` with the Metal4
obstructions present, routes again and counts with ``drt::check_drc``.

2 Results
=========

Both rounds ran on the long build of run paths_01, before and after the fix
(markers as reported, and as ``drt::check_drc`` found them in the database):

.. code-block:: text

   round            reported  found   setup slow   hold fast
   first, before       8        4     -0.384 ns    -0.029 ns
   first, after        0        0     -0.384 ns    -0.029 ns
   closing, before     8        4     -0.238 ns    +0.073 ns
   closing, after      0        0     -0.238 ns    +0.073 ns

``net30934`` now runs down the west lane and under the bank's edge (0.0995 to
0.148 pF; in the closing round setup through it +2.716 to +2.662 ns, hold
+0.469 to +0.484 ns). Only ``net22687`` (+1.648 to +1.635 ns) and a scan-enable
net changed besides. A round with markers takes about 14 minutes more. Not
run with the fix: the second round, the setup ECO, a whole build, sign-off DRC.

3 Check of the Marker List
==========================

``marker_nets`` stops when a marker names a net that the database lacks or
its report is missing. A session with the closing round's database read a
good report, an empty one and one that names an unknown net:

.. code-block:: text

   good: 2 nets: net30934 {clknet_4_6_0_g_channel\[0\].sample_clk}
   empty: 0 nets:
   bad: error: marker net net30934_no_such_net not in the database
   missing report: error: couldn't open ".../no_such_report.rpt": no such file or directory

4 Not Checked
=============

The region adjustment's open edge rows are not closed, so the global-route
stage and the incremental rounds can still give such nets, and the retry
catches them. Markers left by an antenna round's own route are not routed
again. The comments of the first round and of ``close_memory_edge_rows``
now say what this run found. A whole build with the fix is run
``fence_02``.
