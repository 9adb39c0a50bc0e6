=====================================================
Run cts_08: The Tool's Sizing of Cluster Drivers
=====================================================

1 Run
=====

As run cts_07, with ``-tree_buf sg13g2_buf_4`` and ``-sink_clustering_buffer
sg13g2_buf_4`` for the local trees, the root kept at ``sg13g2_buf_8``, and
five rounds of leaf padding in place of three.

2 Results
=========

The tool reported ``Sink buffer is sg13g2_buf_4`` and still sized most
drivers up:

.. code-block:: text

   829 sg13g2_buf_8 leaf      219 sg13g2_buf_4 leaf
   713 sg13g2_buf_8 branch    675 sg13g2_buf_4 branch

Run cts_09 added ``-sink_buffer_max_cap_derate 0.05`` and gave the same
register arrivals after the local trees to the last digit (2.299 ns mean,
0.361 ns leaf span), so it was stopped there. The last legalisation
joined 8 cells and moved no region cell by more than 20 um.

.. list-table:: Own tree, clock tree stage
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - cts_07
     - cts_08
   * - clk_core insertion, skew (floorplan figures, slow)
     - 2.351 ns, 0.255 ns
     - 2.413 ns, 0.201 ns
   * - clk_core mean and skew, slow and fast (stage report)
     - 2.437 / 1.160 ns, 0.277 / 0.166 ns
     - 2.501 / 1.184 ns, 0.219 / 0.137 ns
   * - Worst clock pin slew, SRAM lead (slow)
     - 0.144 ns, 0.506 to 0.724 ns
     - 0.153 ns (alpha_high A_CLK), 0.673 to 0.744 ns
   * - Setup WNS slow, hold WNS fast
     - −7.852 ns, +0.026 ns
     - +0.114 ns, +0.036 ns
   * - Clock power
     - 51.5 mW
     - 45.4 mW

3 Outcome
=========

The local trees' buffers below each root are set back to ``sg13g2_buf_4``
after the tool's tree (run cts_10). Five padding rounds took the datapath
tree's leaf span from 0.204 to 0.120 ns.
