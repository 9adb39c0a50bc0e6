======================================================
Run route_14: Repair Buffers Kept Inside the ACS Fence
======================================================

1 Run
=====

The tree database of run route_13 (own clk_core tree kept out of the ACS
fence, commit b3857ed) was taken through the global-route stage alone
(``make build/a0/5_1_global_route.odb CTS_TCL=flow/cts_own.tcl``), on four
threads, with the route script of commit 55d35f4, which is not on main.
The digests of synthesis,
floorplan, placement and tree matched, so only that stage ran. The worst
setup paths were then read at the slow corner on the global-route
parasitics of the written database, in the same way for the database of
run route_13.

2 Cause
=======

In run route_13 the worst paths were state 2's metric word, all launched
by ``metric[113]``. Two buffers on them joined no group and were legalised
outside the exclusive fence, ``place22710`` from placement and
``rebuffer27287`` from the global-route repair:

::

    Startpoint: g_unit[0].u_fb.metric[113]$_DFF_P_
    Endpoint: g_unit[0].u_fb.metric[23]$_DFF_P_
      place22710/X      sg13g2_buf_2   0.453   4.724   (64.6 um below the fence)
      rebuffer27287/X   sg13g2_buf_1   0.382   6.415   (17.3 um east of the fence)
                                      -0.540   slack (VIOLATED)

3 Fix
=====

Before each legalisation of the global-route stage, after the design repair
and after the timing repair, every ungrouped cell whose neighbours on all
its signal nets belong to one fence's group joins that group and is moved
to the mean location of those neighbours. Cells on a port's net, clock
cells and cells without an input (tie cells) are left out. The rule also
takes in the buffers that placement and the tree stage left outside the
fence, so it serves the stock tree too.

The first pass joined 116 cells and the second, after the timing repair,
17 more. Of the 133, 106 are ``place*`` buffers from placement, among them
``place22710`` and ``place21127``, which set the stock tree's worst paths in
run route_13. The rest are 20 hold buffers, 6 ``rebuffer*`` and one wire
buffer.

::

    repair cells joined to fences: 116
    repair cells joined to fences: 17
    [INFO RSZ-0032] Inserted 753 hold buffers.

4 Results
=========

The table below compares the stage with run route_13. The figures after
repair are those of the flow's own report. The rows marked as read from the
database were taken from the written database (after antennas and fill) on
global-route parasitics, which reads route_13 at −0.540 ns against the
flow's −0.527 ns.

.. list-table:: Global-route stage of the own tree, route_13 and route_14
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route_13
     - route_14
   * - Setup WNS / TNS at global route, before repair
     - −1.089 / −21.17 ns
     - −1.089 / −21.17 ns
   * - Setup WNS / endpoint TNS at the start of the timing repair
     - −0.244 / −4.2 ns
     - −0.171 / −2.2 ns
   * - Setup WNS / TNS after global-route repair, slow
     - −0.527 / −4.09 ns
     - +0.028 / 0 ns
   * - Setup WNS / TNS read from the database, slow
     - −0.540 / −4.20 ns
     - +0.008 / 0 ns
   * - Hold WNS after global-route repair, fast
     - +0.071 ns
     - +0.071 ns
   * - Hold buffers inserted at global route
     - 766
     - 753
   * - Fence members, fill
     - 7,518, 0.653
     - 7,651, 0.661
   * - Global route overflow
     - 0
     - 0

The 128 metric endpoints, read from the database, are summed up in the next
table.

.. list-table:: ACS metric endpoints after global-route repair, slow
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - route_13
     - route_14
   * - Mean and worst slack
     - +0.125, −0.540 ns
     - +0.266, +0.041 ns
   * - Endpoints below zero, their TNS
     - 16, −4.20 ns
     - 0, 0 ns
   * - State 2's word (``metric[16]`` to ``metric[23]``)
     - −0.47 to −0.54 ns
     - +0.089 to +0.166 ns

Of the fence's 7,518 earlier members, 35 moved by more than 5 µm against
route_13 (20.9 µm at most). Apart from 82 tie cells, no ungrouped cell is
left whose neighbours all lie in the fence.

The worst path is no longer in the ACS array. The ten worst clk_core paths
are one path from ``u_fifo.core_reset_seen`` to
``g_channel[1].u_regs.windows_done[11]`` (+0.008 ns), which runs from
x = 816 µm to x = 2,610 µm outside the fence, the buffers' pending
counts of both channels (``reading`` to ``pending_count``, +0.028 to
+0.048 ns) and one ACS path (state 3's ``k5_q`` to ``metric[26]``,
+0.041 ns).

5 Outcome
=========

Setup after global-route repair meets, 0.56 ns better than run route_13 and
0.40 ns better than the stock tree's −0.369 ns in run route_11. The change
is kept for the own tree's next routed run. It stays out of the main flow
until then, because it also changes the global-route stage of the stock
tree, and both signed-off revisions were built with the route script of
commit ac833fd.

6 Not Checked
=============

The stock tree was not run with this script. Detailed routing, extraction
and the repair rounds were not run. A chain of two or more new buffers
between fence cells still joins no group, since each buffer has a neighbour
outside it. State 3's path keeps three buffers at the fence's edges
(``fanout26512``, ``place23861`` and ``place23860``) and ``rebuffer26621``,
22 µm north of the fence, each with a neighbour outside the group. The tree
stage's own legalisation after its repair was not changed, so those buffers
stay outside the fence until global route. The cell moved 168 µm by the
first legalisation, as in run route_13, was not identified.
