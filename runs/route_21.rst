=====================================================
Run route_21: Both Trees at Global Route
=====================================================

1 Run
=====

``flow/route.tcl`` (global route, repair on global-route parasitics,
antennas and fill) ran on three clock tree databases of one placement, on
four threads each: the stock tree of run cts_06 (route_19), the own tree
with ``sg13g2_buf_8`` local trees of run cts_08 (route_20) and the own tree
with ``sg13g2_buf_4`` local trees of run cts_10 (route_21). No detailed
route was run.

2 Results
=========

The table gives the stage's own reports, setup at slow and hold at both
corners.

.. list-table:: Global route stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - route_19 (stock)
     - route_20 (cts_08)
     - route_21 (cts_10)
   * - Overflow
     - 0
     - 0
     - 0
   * - Wire length
     - 5,578,884 um
     - 5,524,286 um
     - 5,511,110 um
   * - Setup WNS / TNS before repair
     - −2.646 / −30.19 ns
     - −2.569 / −36.37 ns
     - −2.723 / −36.63 ns
   * - Hold WNS fast before repair
     - −0.248 ns
     - −0.061 ns
     - −0.045 ns
   * - Setup WNS / TNS after repair
     - −0.040 / −0.196 ns
     - −0.329 / −2.068 ns
     - −0.276 / −3.187 ns
   * - Hold WNS after repair, slow / fast
     - +0.176 / −0.041 ns
     - +0.105 / +0.077 ns
     - +0.100 / +0.077 ns
   * - Hold buffers inserted
     - 722
     - 605
     - 676

Hold is met at both corners with either own tree, where the stock tree
leaves −0.041 ns at fast. Setup is not: both own trees lose about 0.3 ns
against the stock tree after the stage's hold repair and legalisation.
The setup repair itself reached +0.052 ns (route_20) and +0.004 ns
(route_21). The worst path of route_21, read on placement parasitics of
the stage's database, is an ACS metric word through three repair buffers:

.. code-block:: text

   Startpoint: g_unit[0].u_fb.metric[105]$_DFF_P_
   Endpoint: g_unit[0].u_fb.metric[44]$_DFF_P_
      0.368    6.211 ^ rebuffer29514/X (sg13g2_buf_2)
      0.344    7.541 ^ rebuffer30162/X (sg13g2_buf_1)
      0.386    8.931 ^ place22704/X (sg13g2_buf_2)
     -0.158   slack (VIOLATED)

3 Outcome
=========

The own trees meet the stage's hold with fewer delay cells but lose setup
on the ACS metric paths, the class of run route_13, whose repair buffers
join no region in the global-route stage. Run cts_10 also entered the
stage at −0.231 ns, after the legalisation that its guard undid. Neither
own tree is better than the stock tree at global route yet.

4 Not Checked
=============

Where the three repair buffers stand against the region was not read, and
the paths were read on placement parasitics, not the stage's.
