=============================================
Run route_01: Global Route Across the Banks
=============================================

1 Run
=====

``flow/route.tcl`` ran global routing on the cts_01 database with Metal2 to
Metal5 and the adjustments that served other IHP designs at size: 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. Pin access took 6 min
on 8 threads. The router's overflow iterations did not converge: the run was
stopped at iteration 48 of 100, after 25 minutes, and the same route was
repeated in shorter probes to read the congestion map.

2 Diagnosis
===========

After five iterations the overflow stood as follows:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          243606        110858           45.51%             0 /  2 / 644
    Metal3          433778        216020           49.80%             1 /  1 / 24
    Metal4          604124        107062           17.72%             0 /  4 / 5595
    Metal5          733540        169913           23.16%             2 /  0 / 57

Nearly all of it was vertical and lay over the banks of both channels
(x below 800 µm and above 3,000 µm, y from 200 to 690 µm), in global cells
of zero capacity. The nets there join the two pin channels of a bank
column, or the upper pin channel and the north band above it: the write
data, addresses and controls of all four banks, and the capture registers
of the lower pair, which feed the bank select in the upper channel. A
count on the placed database gave, in each bank column, 476 nets with pins
in both pin channels and 174 with pins in the upper channel and the north
band.

Such a net can only cross a bank column beside its banks, after a detour
east along the pin channel or along Metal5 over the banks. Two things in the
global router stood in the way:

- It merges each block's obstructions into one rectangle per layer, so
  Metal2 and Metal4, which the bank abstracts obstruct only in strips, are
  closed over the whole bank. That is also the plan's own assumption.
- It also closed Metal5 over the banks, although the abstracts obstruct
  nothing there: Metal5 had 894,278 global cells of resource with the
  memories read as blocks and 1,120,441 with them read as core cells.

With more iterations the overflow fell to 2,589 after 20 and then hardly
moved, piled up at the inner edge of each bank column and over the banks.

3 Fix
=====

For the global route alone the memories are typed as core cells, which the
router reads shape by shape, so that Metal5 over them opens. Metal2 over
them is closed by a region adjustment of 1.0, 8 µm short of each edge, so
that the pin rows keep their access. They are typed back as blocks right
after the route, before placement, repair or the detailed router read
them. The probes then gave:

.. list-table:: Overflow with the memories typed as core cells
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Adjustments, Metal2 / Metal3 / Metal4 / Metal5
     - after 5
     - after 10
     - after 15
     - after 20
     - last
   * - 0.30 / 0.50 / 0.0 / 0.15
     - 5,673
     - 632
     - 175
     - 173
     - stopped
   * - 0.30 / 0.30 / 0.0 / 0.10
     - 5,787
     - 467
     - 25
     - 10
     - 4 after 40
   * - 0.25 / 0.20 / 0.0 / 0.05
     - 5,520
     - 453
     - 1
     - none left
     - 0 after 16

The overflow left with 0.5 on Metal3 sat at the mouths of the upper pin
channels, where the channels' own horizontal tracks carry every net that
leaves them, and in the global cells just inside each bank edge that a
Metal5 run dropped down from. The last set is the flow's.

The full route with it reached zero overflow in 2 min 37 s:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          546226        178226           32.63%             0 /  0 /  0
    Metal3          695282        284583           40.93%             0 /  0 /  0
    Metal4          756653         43441            5.74%             0 /  0 /  0
    Metal5         1050091        114988           10.95%             0 /  0 /  0
    Total          3048252        621238           20.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5760676 um

4 What Followed
===============

On global-route parasitics the route read a setup WNS of −1.641 ns and TNS
of −54.1 ns at the slow corner, and hold of −0.218 ns at slow and
−0.280 ns at fast. The worst paths end on the first read-bus stage
(``g_channel[0].u_buffer.bus_data[0][16]``, −1.60 ns) behind chains of
``buf_1`` fanout buffers with slews of 1.2 to 1.5 ns on the detoured nets,
and on the spare flops' reset pins, whose flow-only bound from
``rst_core_n`` missed by 0.65 ns behind the same kind of chain. Hold misses
are scan inputs in channel 0. The route stage therefore repairs on
global-route parasitics before the detailed route (route_02).

The detailed router of this run then stopped at once with DRT-0509, since
``-bottom_routing_layer`` and ``-top_routing_layer`` are deprecated in this
version. The layers now come from ``set_routing_layers`` alone.

5 Unchecked
===========

Routing over the banks on Metal4, between their supply strips, is left to
the detailed router, which reads the true obstructions. The architecture
takes Metal5 as the only signal layer over the macros, so any Metal4 there
is a departure from the plan, and the kit's DRC deck is what checks it.
