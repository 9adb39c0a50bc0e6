=====================================================
Run cts_10: Own Tree with buf_4 Local Trees
=====================================================

1 Run
=====

The own clk_core tree ran on the placed database of the current flow, on
four threads, with the changes of runs cts_07 and cts_08 and three more:
the local trees' buffers below each root are set from ``sg13g2_buf_8``
back to ``sg13g2_buf_4`` after the tool's tree (``resize_local_buffers``),
the memory taps take ``sg13g2_buf_16``, and where the last legalisation
places the ACS region again the joins of ``join_fences`` are undone and the
placement before it restored (``keep_region``). Run cts_11 repeated it with
the last legalisation limited to the repair's cells.

2 Results
=========

The resize set 1,270 buffers to ``sg13g2_buf_4``. The local trees' register
arrivals barely moved (leaf maximum 2.436 ns against 2.460 ns in run
cts_08), since each smaller buffer also loads its driver less. Clock power
fell to 37.9 mW, 54% of the stock tree's on the same placement. The tree
has 15 levels at most, against 29 in the stock tree.

The last legalisation again placed the region anew, and the guard undid it:

.. code-block:: text

   join_fences: 12 cells joined a region's group
   region cells moved over 20.0 um: 5518
   region placed again by the legaliser: 12 joined cells released, placement restored

The released cells went out of the region, as before commit 9be7b27, and
setup ended at −0.231 ns on the ACS metric paths.

.. list-table:: Stock and own trees on one placement, clock tree stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - cts_06 (stock)
     - cts_08 (own)
     - cts_10 (own)
   * - Tree cells
     - 2,305 buf_16, 68 buf_8, 4 buf_2, 242 inverters
     - 206 buf_16, 1,547 buf_8, 894 buf_4, 290 buf_2, 844 inv_1
     - 216 buf_16, 266 buf_8, 2,164 buf_4, 265 buf_2, 844 inv_1
   * - clk_core insertion, skew (floorplan figures, slow)
     - 3.754 ns, 0.641 ns
     - 2.413 ns, 0.201 ns
     - 2.418 ns, 0.226 ns
   * - clk_core mean, slow / fast (stage report)
     - 3.885 / 1.973 ns
     - 2.501 / 1.184 ns
     - 2.506 / 1.187 ns
   * - clk_core skew, slow / fast (stage report)
     - 0.579 / 0.308 ns
     - 0.219 / 0.137 ns
     - 0.245 / 0.168 ns
   * - clk_dec insertion, skew (floorplan figures)
     - 1.676 ns, 0.011 ns
     - 1.422 ns, 0.020 ns
     - 1.443 ns, 0.033 ns
   * - Worst clock pin slew (slow)
     - 0.195 ns (spare_588)
     - 0.153 ns (alpha_high)
     - 0.233 ns (CH1 bank 2)
   * - SRAM lead (slow)
     - 0.682 to 0.853 ns
     - 0.673 to 0.744 ns
     - 0.571 to 0.755 ns
   * - Setup WNS slow, hold WNS fast
     - +0.049 ns, −0.066 ns
     - +0.114 ns, +0.036 ns
     - −0.231 ns, +0.017 ns
   * - Clock power (typical, placement parasitics)
     - 70.6 mW
     - 45.4 mW
     - 37.9 mW

Clock power is ``report_power``'s clock group (``scripts/clock_power_estimate.tcl``):
the tree's cells with the wire and pins that they drive, at the typical
corner on placement parasitics with the default activity. The stock tree
read 70.6 mW there against sign-off's 60.2 mW on the release database, so
this estimate reads about 15% above sign-off's.

3 Run cts_11
============

Limiting the last legalisation to the repair's new and resized cells, with
every other cell locked, stopped the stage:

.. code-block:: text

   legalisation after repair: 71973 cells locked
   [ERROR DPL-0017] cannot place instance g_unit\[0\].u_fb.u_acs.g_state\[11\].keep_select_q$_DFF_P_.

The setup repair had sized up that register, and the region has no free
site beside it. Its log equals run cts_10's to the memory taps (8,582
lines), and both runs wrote byte-identical ``4_1_tree.odb`` databases.

4 Not Checked
=============

The guard's undo ran only here. Why the legaliser places the region anew
in runs cts_07 and cts_10 and not in cts_06 or cts_08 was not traced. The
memory tap that reads 0.233 ns was not looked at, and no figure here is
on extracted parasitics.
