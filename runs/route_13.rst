=====================================================
Run route_13: Own clk_core Tree Out of the ACS Fence
=====================================================

1 Run
=====

The placement of the rev A0 release (the placed database of run route_11)
was taken through the own clk_core tree (``make cts
CTS_TCL=flow/cts_own.tcl``) and through global routing with its repairs, on
four threads, twice. The first pass ran the flow of commit 8358d1e and
repeated run route_12 to the last figure. The second ran commit b3857ed,
which keeps the tree out of the ACS fence. The worst setup paths after the
global-route repair were read at the slow corner on the global-route
parasitics, against those of the stock tree's release database.

2 Cause
=======

All 20 worst paths of the first pass end on the ACS metric registers, the
first eight on state 10's metric word (``metric[80]`` to ``metric[87]``),
all from one launch register:

::

    Startpoint: g_unit[0].u_fb.u_acs.g_state[10].k5_q$_DFF_P_
    Endpoint: g_unit[0].u_fb.metric[86]$_DFF_P_
         2    0.057    0.763    0.735    7.527 ^ _139398_/X (sg13g2_xor2_1)
                                    -0.627   slack (VIOLATED)

The skew that these paths see is not the cause. Over the 128 metric
endpoints, the capture clock less the launch clock, with the reconvergence
credit, averages −0.121 ns with the own tree and −0.126 ns with the stock
tree, and the spread of the 560 ACS registers' arrivals is 0.209 ns against
0.293 ns. The data paths are what differ: state 10's words take 6.94 to
7.13 ns from the launch clock, against 6.31 to 6.38 ns on the same
endpoints with the stock tree. The tree stage had joined 235 clock cells
(leaf buffers, pads, driver twins and local-tree buffers, 9,912 µm²) to the
ACS fence's group, which raised the fence's fill from 0.653 to 0.718. The
legalisation after the tree moved 853 of the fence's 7,518 cells by more
than 5 µm (up to 123 µm), where the stock tree's buffers, which join no
group, are pushed out of the fence and moved one cell. State 10's gates
were shifted 12 µm beside the leaf's twin and local-tree buffers, and the
setup repair then put a buffer on ``_139398_``'s net, which legalisation
can only place outside the exclusive fence, 158 µm north of the gate.

3 Fix
=====

The tree's buffers and gates no longer join the fence. Every one whose
centre falls inside it is moved just past the fence's nearest edge before
it is legalised and before any arrival is measured, once after the H-tree,
once after the local trees, and at every later legalisation. The tree then
balances the ACS registers from buffers along the fence's edges, as the
stock tree does.

4 Results
=========

The table below compares the stock tree of the release with both passes.
Arrivals are the mean of early and late arrival at the register clock pins,
with the memories left out.

.. list-table:: Stock and own tree on the release placement
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Stock (route_11)
     - Own, in the fence
     - Own, out of the fence
   * - clk_core mean arrival, slow / fast
     - 3.877 / 1.968 ns
     - 2.514 / 1.188 ns
     - 2.543 / 1.200 ns
   * - clk_core spread, slow / fast
     - 0.616 / 0.351 ns
     - 0.297 / 0.135 ns
     - 0.300 / 0.134 ns
   * - clk_dec mean arrival and spread, slow
     - 1.962 ns, 1.031 ns
     - 1.413 ns, 0.186 ns
     - 1.413 ns, 0.186 ns
   * - clk_dec mean arrival and spread, fast
     - 0.998 ns, 0.644 ns
     - 0.719 ns, 0.134 ns
     - 0.719 ns, 0.134 ns
   * - SRAM lead, slow / fast
     - 0.682 to 0.871 / 0.342 to 0.436 ns
     - 0.617 to 0.682 / 0.251 to 0.288 ns
     - 0.649 to 0.711 / 0.264 to 0.300 ns
   * - Setup WNS / TNS after the tree's repair, slow
     - −0.127 / −0.353 ns
     - −0.192 / −0.414 ns
     - −0.131 / −0.454 ns
   * - Hold WNS after the tree's repair, fast
     - −0.059 ns
     - +0.017 ns
     - +0.033 ns
   * - Clock cells in the ACS fence, fill at global route
     - 0, 0.653
     - 235, 0.718
     - 0, 0.653
   * - ACS cells moved more than 5 µm by the tree stage
     - 1
     - 853
     - 2
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Setup WNS / TNS at global route, before repair
     - −1.409 / −19.69 ns
     - −0.972 / −21.89 ns
     - −1.089 / −21.17 ns
   * - Setup WNS / TNS after global-route repair, slow
     - −0.369 / −2.92 ns
     - −0.626 / −6.50 ns
     - −0.527 / −4.09 ns
   * - Hold WNS after global-route repair, fast
     - −0.061 ns
     - +0.076 ns
     - +0.071 ns
   * - Hold buffers inserted at global route
     - 633
     - 720
     - 766

The 128 metric endpoints after the global-route repair are summed up in
the next table.

.. list-table:: ACS metric endpoints after global-route repair, slow
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Stock
     - Own, in the fence
     - Own, out of the fence
   * - Mean and worst slack
     - +0.154, −0.369 ns
     - +0.080, −0.627 ns
     - +0.125, −0.540 ns
   * - Endpoints below zero, their TNS
     - 15, −2.84 ns
     - 23, −6.53 ns
     - 16, −4.20 ns
   * - Mean data path from the launch clock
     - 6.301 ns
     - 6.376 ns
     - 6.341 ns

State 10's paths now meet (+0.007 ns on ``metric[86]``). The worst
paths are state 2's word (``metric[16]`` to ``metric[23]``, −0.47 to
−0.54 ns), all launched by ``metric[113]``, and every other endpoint is
within −0.07 ns. Their extra delay sits on two repair buffers that
legalisation placed outside the fence: ``rebuffer27287``, 115 µm east of
the gate that drives it, and ``place22710``, from placement, 136 µm south
of the row that holds its driver and its load.
The stock tree's worst paths (state 8's word) lose 0.45 ns to the same kind
of buffer (``place21127``). This hazard is the flow's, not the tree's:
a repair buffer on a net inside an exclusive fence joins no group, and
which net it falls on changes from run to run.

5 Outcome
=========

Setup after global routing is 0.16 ns short of the stock tree's, against
the −0.3 ns at which the chain was to go on. The chain was continued all the
same (run post_05), since the rest of the gap lies on one state's word and
comes from repair buffers outside the fence, which the repair rounds after
detailed routing resize and buffer again with real parasitics.

6 Not Checked
=============

Whether repair buffers that join the fence's group would close the
remaining gap was not tried, since that changes the route stage that the
stock tree shares. Hold at the SRAM inputs and the ACS arrival spread were
read at global route only.
