=============================================
Run route_02: Repair at Global Route, Routing
=============================================

1 Run
=====

``flow/route.tcl`` ran on the cts_01 database with the global-route fix of
route_01: pin access (6 min on 8 threads), global route to zero overflow
(2 min 14 s), repair on global-route parasitics, an incremental global
route, antenna repair, fill and the detailed route.

2 Repair at Global Route
========================

The repair found 32 slew violations, which 11 resized cells cleared, and
123 setup endpoints, worst on the first read-bus stage. Setup repair went
from −1.641 ns to −0.416 ns in 213 iterations with 65 resized cells, 2
buffers and 22 pin swaps, and then stopped (RSZ-0062) on
``g_channel[1].u_buffer.bus_data[0][58]``. Hold repair cleared 223
endpoints, from −0.280 ns to +0.040 ns, with 218 delay cells.

The table below is read with the flow's constraints (scan_en and test_mode
free) on global-route parasitics, before and after the repair and its
incremental route.

.. list-table:: Timing at global route
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS / TNS, slow
     - −1.641 ns / −54.06 ns
     - −0.677 ns / −1.67 ns
   * - Setup WNS, fast
     - +1.144 ns
     - +0.761 ns
   * - Hold WNS / TNS, slow
     - −0.218 ns / −1.96 ns
     - +0.090 ns / 0
   * - Hold WNS / TNS, fast
     - −0.280 ns / −6.64 ns
     - −0.077 ns / −0.15 ns

Read in functional mode, with scan_en and test_mode held at 0 as sign-off
holds them, the same database had two setup misses at the slow corner,
``scan_out[5]`` (−0.68 ns against its 5.0 ns output budget) and
``g_channel[1].u_buffer.bus_data[0][58]`` (−0.49 ns), and two hold misses
at the fast corner on scan inputs, ``u_core_reset.u_release.stage1`` and
``spare_609`` (−0.08 ns and −0.07 ns). The flow-only bound of 5.0 ns from
``rst_core_n`` to the spare flops' reset pins, which the free test pins
open, missed by 0.65 ns before the repair.

Since global-route parasitics read setup about 0.6 ns worse than
extraction does on this kit, the detailed route went ahead.

3 Antennas
==========

``repair_antennas`` with a ratio margin of 30 took three rounds on the
global route:

::

    [INFO GRT-0012] Found 310 antenna violations.
    [INFO GRT-0302] Inserted 292 jumpers for 258 nets.
    [INFO GRT-0012] Found 57 antenna violations.
    [INFO GRT-0015] Inserted 147 diodes.
    [INFO GRT-0012] Found 6 antenna violations.
    [INFO GRT-0302] Inserted 6 jumpers for 5 nets.
    [INFO GRT-0012] Found 1 antenna violations.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

Fill (``fill_1`` to ``fill_8``, no decap) then took 133,736 places. The
database going into the detailed route held 67,232 instances besides fill,
with 1,059 delay cells and 148 antenna diodes, a standard-cell area of
1.180 mm² and a utilisation of 56.2%.

4 Detailed Route
================

The detailed router's first pass left 33,716 violations after 20 min, most
of them shorts and spacing on Metal2, which the low global-route
adjustment of Metal2 crowds:

::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     14      0      1      0      0      0     16      0
    Metal Spacing        0      0   7421      0    277      0    158      0     44
    NS Metal             0      0      4      0      0      0      0      0      0
    Recheck            109      0   4852      0   2904      0    793      0   1422
    Short                0    133  11321     86   3446      7    376      5    327

The second pass left 14,313 violations after another 18 min and the third
13,213 after 18 min more, so the router had nearly stalled at about 18 min
a pass. The run was stopped in its fourth pass as not converging, so no
routed database, DEF or GDS came from it, and sign-off did not run. At
that rate the router would not finish clean within its 64 passes: the
Metal2 that the low global-route adjustments leave crowded has to be
relieved first, which asks for more vertical room beside or across the
bank columns in the floorplan, so that the global route converges with the
usual adjustments.

5 Changes That Followed
=======================

The repair at global route lost ground in its incremental route (0.26 ns of
setup and 0.12 ns of hold), so ``route.tcl`` now routes the electrically
repaired nets again before it repairs timing, and routes the timing repairs
in a second incremental route. That order has not run yet.

6 Unchecked
===========

The finish stage and the GDS stream ran only on this run's global-route
checkpoint, with fill and antenna cells and no signal wires, to prove the
scripts: the netlist, the DEF and a GDS of 249 cells with every cell's
layout, pin shapes on datatype 2 and pin names on datatype 25. Routed
timing, DRC, LVS and antenna results wait for a completed route.
