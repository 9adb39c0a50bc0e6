===========================================================
Run route_16: Fence-Joining Route Script in the Whole Flow
===========================================================

1 Run
=====

The route script of runs route_14 and route_15, which joins repair buffers
to the ACS fence before each legalisation of the global-route stage, was
put on the release flow (branch commit 5af01d0) and built from an empty
build folder with the stock tree, beside the clean-checkout run of commit
6974965 (run release_02), on four threads each, through both repair rounds
and the closing round. The closing round ran again at the branch's merge of
commit 559d1e0. A third build of the same commit with the own clk_core tree
(``CTS_TCL=flow/cts_own.tcl``) ran beside them.

2 Results
=========

.. list-table:: Setup WNS at slow and hold WNS at fast, flow's extraction, stock tree
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - release_02 (release flow)
     - route_16
     - Router markers, route_16
   * - Global route, after repair
     - −0.367 / −0.046 ns
     - +0.017 / −0.057 ns
     - not routed
   * - Detailed route, extracted
     - −0.309 / −0.072 ns
     - −0.217 / −0.049 ns
     - 3
   * - First repair round
     - −0.260 / +0.036 ns
     - −0.009 / +0.033 ns
     - 8
   * - Second repair round
     - −0.423 / +0.035 ns
     - −0.417 / +0.024 ns
     - 8
   * - Closing round, commit 6974965
     - −0.357 / −0.005 ns
     - −0.000 / +0.024 ns
     - 4
   * - Closing round, commit 559d1e0
     - −0.038 / −0.005 ns
     - −0.003 / +0.024 ns
     - 8

Joining the fence again gave 0.38 ns of setup at global route and 0.25 ns
after the first round, and the second round took it all back, as it did on
the release flow. Every marker is the same short, from the detailed route
on, of a clock net into the pin edge of channel 0 bank 0:

::

    violation type: Short
        srcs: net:VSS net:clknet_4_6_0_g_channel\[0\].sample_clk
        bbox = (748.2200, 635.0400) - (748.4200, 641.9050) on Layer Metal4

The closing round's extra route with the Metal4 blockage open made 8
markers out of 4. The cause was not traced, so this build was not finished
or signed off, and the route script stays off the main flow.

The own tree's build repeated run route_15 to the last digit through the
first repair round (−0.123 ns and +0.020 ns after the detailed route), and
its second round stopped in the same DRT-0206 connectivity check on the
tree's trunk and H-tree nets. That is a repeat of the third attempt, not a
fourth.

3 Not Checked
=============

Why the second repair round loses 0.16 to 0.41 ns on both flows was read
only on the release build (repeaters on unrouted nets, run release_02). The
VSS short was not checked against the memory's pin and supply shapes.
