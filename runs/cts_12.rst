================================================================
Run cts_12: Hold Delay Cells Kept Out of the ACS Region's Group
================================================================

1 Cause
=======

The record build of the mended LLR FIFO (clean build of the working tree
that became the commit adding this record, eight threads, checkout path of
29 characters) stopped in the clock tree stage:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1226 hold buffers.
   join_fences: 48 cells joined a region's group
   [ERROR DPL-0017] cannot place instance g_unit\[0\].u_fb.u_acs.g_state\[13\].keep_select_q$_DFF_P_.

The hold repair of this placement put 1,226 delay cells, against 554 in run
release_09, and ``join_fences`` joined 47 of them and one setup repair
buffer to group ``acs_0``. The group then held 7,550 cells of 100,298 µm² in
the region's 152,634 µm² (66%), so the region as a whole had room, but the
failing register lies 7 µm inside the region's top left corner, where the
joined delay cells had filled the rows within its reach. On a copy of the
database written just before the legalisation, the legalisation failed the
same way, and with the 47 delay cells taken out of the group it passed with
15,376 µm of total displacement.

2 Fix
=====

``join_fences`` (``flow/fences.tcl``) now leaves every ``sg13g2_dlygate*``
cell out, as it already left clock cells and clock gates out. A delay cell
that legalisation moves out of a region only lengthens its own wire, which
adds hold delay. The setup repair buffers that run fence_01 had to keep
inside the region still join.

.. list-table:: Clock tree stage on the same placement
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Cells joined to ``acs_0``
     - 48 (47 delay cells)
     - 1
   * - Legalisation
     - DPL-0017
     - 15,376 µm total displacement
   * - Setup WNS, slow
     - none
     - +0.032 ns
   * - Hold WNS, fast
     - none
     - −0.102 ns (one endpoint, left to the later stages)

Run release_09's stage read +0.049 ns and −0.066 ns on its own placement.

3 Not checked
=============

The delay cells now pushed out of the region were not listed one by one,
and the stage's wire length was not compared with a run that joins them,
since that run has no legal placement.
