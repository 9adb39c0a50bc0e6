=====================================================
Run cts_07: Own Tree with Smaller Local Buffers
=====================================================

1 Run
=====

The own clk_core tree (``flow/cts_own.tcl``) ran on the placed database of
the current flow (the placement of run paths_01), on four threads, with
its local trees built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (root and
tree buffer ``sg13g2_buf_8``) in place of the
tool's settings with ``sg13g2_buf_16``. The stock tree of ``flow/cts.tcl``
ran on the same placement as run cts_06.

2 Results
=========

The local trees took ``sg13g2_buf_8`` throughout, 1,048 cluster drivers and
1,388 branch points, and no ``sg13g2_buf_4``. Clock power fell from 70.6 to
51.5 mW, and the tree met its insertion delay, but the stage ended at
−7.85 ns of setup:

.. code-block:: text

   [INFO RSZ-0032] Inserted 436 hold buffers.
   join_fences: 11 cells joined a region's group
   total displacement     366612.4 u
   max displacement          182.8 u
   delta HPWL                   13 %

Setup had been +0.150 ns after the setup repair. The last legalisation,
with 11 hold and repair cells newly joined to the ACS region's group,
placed the whole region again, and the ACS metric paths
(``g_state[12].k5_q`` to ``metric[100]``) ran 16.8 ns through gates with
0.4 to 1.2 ns of delay each. The stock tree's stage joined 50 cells on the
same placement and moved none of the region.

.. list-table:: Stock tree and own tree with buf_8 local trees, clock tree stage
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - cts_06 (stock)
     - cts_07 (own)
   * - Tree cells
     - 2,305 buf_16, 68 buf_8, 4 buf_2, 242 inverters, 67 gates
     - 206 buf_16, 2,441 buf_8, 237 buf_2, 844 inv_1, 67 gates
   * - clk_core insertion, skew (floorplan figures, slow)
     - 3.754 ns, 0.641 ns
     - 2.351 ns, 0.255 ns
   * - clk_core skew at fast (stage report)
     - 0.308 ns
     - 0.166 ns
   * - Setup WNS slow, hold WNS fast
     - +0.049 ns, −0.066 ns
     - −7.852 ns, +0.026 ns
   * - Clock power, typical, placement parasitics
     - 70.6 mW
     - 51.5 mW

3 Outcome
=========

The own tree's last legalisation must not place the region again (run
cts_11), and the local buffers must be held to ``sg13g2_buf_4`` (run
cts_08).
