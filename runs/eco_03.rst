=========================================
Run eco_03: Rev A1 ECO on post_02, Routed
=========================================

1 Run
=====

``make eco`` (flow of commit 1d23538, four threads) ran ``flow/eco.tcl`` on
the release database of rev A0 (run post_02), with the patched netlist of the
earlier synthesis found current. Both changes were mapped onto spares, the
freed spare inputs tied again, and the touched nets routed again. The make
target then wrote the GDS, compared it below Metal1 with rev A0's and listed
the spares used. A first run, with only the thread count raised, was
stopped in pin access once its database ahead of the detailed route had been
written, and the cause below was found in that database.

2 Cause
=======

Run eco_02 stopped on one pin at the start of the first routing pass:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin _152760_/A1 does not have access point

Its nets were not unrouted when the router started. The ECO destroys the
wires of every touched net ahead of the incremental global route, but the
antenna repair that follows draws wires from the global route of each net
that has none, for its own check, and leaves them in the block. A copy of
the script that counted the touched nets carrying wires gave:

::

    probe: before end_incremental touched nets with wires 0
    probe: after end_incremental touched nets with wires 0
    [INFO GRT-0012] Found 2 antenna violations.
    probe: after repair_antennas touched nets with wires 341

Such a wire runs on the gcell centres and drops to the middle of a pin
shape, with no regard to the router's access points. On
``g_channel[0].sample_q[0]`` it ended at A1 of the hold multiplexer:

::

    NEW Metal2 ( 1263600 821640 ) ( 1259400 * ) Via1_XX

The via stands at the centre of A1's rectangle from 1.71 to 1.89 µm, just
left of x = 1260.0 µm, an edge of the 7.2 µm gcell grid on which the router
cuts its workers. The router took the net as routed, found the pin through
the end of that wire in the left worker, and found none of the pin's access
points in that worker's box, so it stopped. The preferred access point is
at (1260.48, 821.52) µm, right of the edge. The wires over the cell that
eco_02's retry cleared had no part in it.

3 Fix
=====

After the antenna repair, the wires on the touched nets are destroyed once
more, so that the router routes those nets from their guides and chooses
their access itself. The retry on DRT-1231 is removed. The A1 pin is now
reached by a via at its preferred access point, (1260.48, 821.52) µm.

4 Results
=========

The route ended with no marker after four passes and the instance check
passed. The figures of both runs on the post_02 database are compared in
the table below.

.. list-table:: Rev A1 ECO on the post_02 database
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - eco_02 (two threads)
     - eco_03 (four threads)
   * - Spares used, inputs tied again
     - 108, 10
     - 108, 10
   * - Nets touched, base nets over used spares
     - 253, 124
     - 253, 124
   * - Wires destroyed ahead of global route
     - 271
     - 271
   * - Global-route wires destroyed after antenna repair
     - none
     - 341
   * - Pin access
     - 10 min 34 s
     - 7 min 32 s
   * - Router markers after each pass
     - stopped in the first pass
     - 991, 288, 261, 1, then 0
   * - Detailed routing passes
     - not finished
     - 8 min 50 s
   * - Touched nets over the antenna ratio
     - not routed
     - 2
   * - Instances as in the base
     - not reached
     - 190,898 of 190,898
   * - ``make eco`` in all
     - stopped
     - 21 min

The two nets over the ratio are listed in ``eco_antennas.rpt`` and left for
sign-off to judge, as the script intends:

::

    eco: 2 touched nets over the antenna ratio: eco_read_2_0 net26407

``eco_read_2_0`` reaches a cumulative ratio of 296.97 on Metal3 and
``net26407`` 201.71 on Metal4, against 200. The jumper round at global
route gave no touched net a jumper, so destroying its wires removed no
repair. On those wires ``eco_read_2_0`` was already over the ratio and
``net26407`` was not. The GDS XOR against rev A0 found no layer below
Metal1 that differs:

::

    GDS XOR PASS: 10 layers compared, none differs
    spares_used: 108 spares in eco/a1_spares.txt

5 Trial without the clearing over spares
========================================

The nets of the base over the used spares were cleared for the same
DRT-1231, read then as a pin under another net's wire. A trial of this
script without that clearing (four threads, beside this run) destroyed the
wires of 147 nets ahead of global routing and 222 after the antenna repair,
and routed to no marker (839, 297, 284, 1, then 0). The same two nets were
over the antenna ratio, and every instance was as in the base. Its GDS was
not written and not compared.

6 Not Checked
=============

Timing of rev A1 was not read, and sign-off was not run. The cause was
read from the router's messages and its database, not traced in the router
itself.
