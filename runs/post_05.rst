====================================================
Run post_05: Own clk_core Tree, Routed and Repaired
====================================================

1 Run
=====

The global route of run route_13 (own tree kept out of the ACS fence,
commit b3857ed) went on through ``make route``, the extraction and ``make
post-route`` with ``CTS_TCL=flow/cts_own.tcl``, on four threads. The
detailed route took 56 minutes and the extraction and repair round after
it 62 minutes, 25 of them in two antenna rounds. The second repair round
(``make repair-round``) was started and stopped after 20 minutes, in the
third pass of its reroute, because it could not end within the time set for
this run. It had listed no clock sink to move, buffered 37 memory inputs and
sent 625 nets to the router (2,303 and 978 markers after two passes).
Finish and sign-off were not run.

2 Results
=========

The detailed route stopped at 5 markers after eleven passes (23,416, 6,750,
5,696, 236, then 5 for seven passes), all of them Metal4 shorts of two nets,
``net21198`` and ``net27266``, against the supply straps at
y = 635 to 642 µm, near x = 200 µm and x = 3,506 µm. The antenna check
found 40 nets over the ratio. The round then repaired 72 slew misses
(46 resized, 11 buffers), resized 43 instances for setup and inserted 240
hold buffers, and routed 845 nets again:

::

    [INFO RSZ-0075] makeBufferedNet failed for driver _145500_/X
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 240 hold buffers.
    nets to reroute: 845
    antenna rounds: 2

The buffering that failed is on state 2's metric paths, the worst of run
route_13. After two antenna rounds no net is over the ratio, but the route
ended at 24 markers, all shorts of the same two nets with the supply
straps and with the Metal4 obstruction that the round places over the
memories.

The table below gives the flow's own extraction (capacitance × 1.12 at slow
and × 0.88 at fast), with the stock tree's runs on the same placement.

.. list-table:: Own tree (post_05) and stock tree (route_11, post_02), flow's extraction
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Database
     - Setup WNS (slow)
     - Setup TNS (slow)
     - Hold WNS (fast)
     - Router markers
   * - Detailed route, stock
     - −0.412 ns
     - −7.58 ns
     - −0.005 ns
     - 0
   * - Detailed route, own
     - −0.610 ns
     - −9.56 ns
     - +0.005 ns
     - 5
   * - After the round, stock
     - −0.217 ns
     - −1.61 ns
     - −0.007 ns
     - 0
   * - After the round, own
     - −0.514 ns
     - −4.47 ns
     - −0.087 ns (−0.074 slow)
     - 24

The round gained 0.10 ns of setup for the own tree against 0.20 ns for the
stock tree, and left hold short at both corners. The electrical report lists
29 pins over their slew limit at slow, the worst the alpha memory's
``A_DIN[24]`` at 1.13 ns against 0.60 ns.

3 Own Check
===========

``make floorplan-figures`` ran on the round's database with its slow SPEF
(``FIGURES_ODB=build/a0/5_route.odb``,
``FIGURES_SPEF=build/a0/5_route_slow.spef``) and failed in two items:

::

    FAIL clk_core tree  3882 buffers, 67 clock gates, widest net clock_htree_net_42 with 20 loads, no clock tree built
    FAIL parasitics     25 of 3105 clock tree drivers without extracted wire (first clock_trunk_clk_core_0/X), 3546 drivers in all
    ok   clk_dec insertion delay  0.957 ns mean, 0.943 to 0.968 ns over 59 flops (limit 1.60)
    ok   clk_dec skew             0.025 ns (limit 0.10)
    ok   clk_dec clock pin slew   0.041 ns at u_fifo.u_write_gray_sync.q[0]$_DFF_PN0_/CLK (limit 0.15)

``clock_htree_net_42`` drives 6 pads after the tree stage, and the antenna
rounds added 14 diodes to it, which the check counts as loads. The SPEF
holds a net for ``clock_trunk_clk_core_net_0``, driven by
``clock_trunk_clk_core_0/X``, yet the timer reads that driver as
unannotated. The cause was not found. With the tree check failed, the
script gives no clk_core figure, and the spare coverage passed.

4 Not Checked
=============

The 24 markers and the two shorted nets were not traced to their cause, and
the hold misses after the round were not read by path. The second repair
round, the final database, the GDS and sign-off were not run, so no figure
here has sign-off's extraction.
