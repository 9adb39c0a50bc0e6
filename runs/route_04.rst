=================================================
Run route_04: Metal4 Closed over the Memories
=================================================

1 Run
=====

The route stage ran again on the cts_02 database of commit 24ace0f, with
Metal4 closed by region over each memory during the global route, as
Metal2 already was (commit b7e7725). Everything else is as in run route_03.

2 Global Route and Repair
=========================

The global route reached zero overflow after 35 extra iterations, in
8 min 16 s. Closing Metal4 over the memories took 2,403 of its 612,478
resources away, which shows how little Metal4 the memory abstracts had left
open. Repair on global-route parasitics then ran as in route_03:

.. list-table:: Timing at global route, route_03 and route_04
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route_03
     - route_04
   * - Setup WNS / TNS, slow, before repair
     - −1.324 ns / −16.4 ns
     - −1.346 ns / −14.0 ns
   * - Setup WNS / TNS, slow, after repair
     - −0.035 ns / −0.035 ns
     - +0.043 ns / 0
   * - Hold WNS, fast, before and after repair
     - −0.117 ns, +0.040 ns
     - −0.132 ns, +0.040 ns
   * - Hold endpoints repaired, delay cells inserted
     - 266, 40
     - 235, 225

Antenna repair took three rounds (135 nets with jumpers, 154 diodes, then
4 nets with jumpers) and left no violation on the global route.

3 Detailed Route
================

The detailed route ran from the saved global-route database, capped at
eight passes:

::

    [INFO DRT-0199]   Number of violations = 22144.
    [INFO DRT-0199]   Number of violations = 6170.
    ...
    [INFO DRT-0199]   Number of violations = 203.
    [INFO DRT-0199]   Number of violations = 201.

Of the 201 markers, 121 are Metal4 shorts with the memories' supply pins
and 64 are Metal5 shorts between signals beside them. Every one lies within
20 µm of a memory's pin edge (y = 223 to 240, 460 to 470, 570 to 590 and
684 to 690 µm). The memories' upright Metal4 supply pins start at the pin
edge, and the region that closes Metal4 over each memory stops 8 µm short
of its edges, as the Metal2 region must for pin access. The global route
therefore still led Metal4 wires across the first 8 µm of each memory,
over its supply pins, and the Metal5 wires that join them crowd there.
Closing Metal4 over the whole memory, pin edge included, is the next
change, since the memory pins are all on Metal2.

``check_antennas`` then found 32 nets over the ratio on the routed wires.
The repair round that follows in ``detail_route.tcl`` added diodes and
routed again for eight passes, which ended with more markers than before:

::

    [INFO DRT-0199]   Number of violations = 980.
    ...
    [INFO DRT-0199]   Number of violations = 382.
    Viol/Layer      Metal2 Metal4 Metal5
    Metal Spacing        2     14      2
    Short                2    245    117

The finish stage wrote the final database, DEF, netlist and GDS (257 cells)
from that route, and sign-off ran on them (run signoff_01).

4 Sign-off
==========

Sign-off's extraction read loads far above the global-route estimate on the
long nets of the bank columns, which the repairs at global route had sized
for: 522 fF on a read-bus stage output and 167 fF on a ``nand2_1`` in a
bank control path. Setup at the slow corner missed by 3.67 ns on 811
endpoints, worst from ``g_channel[1].u_buffer.request2_valid`` to
``write_address0[0]``, and 459 pins broke the slew limit. No repair runs on
the routed database yet, and the detailed routes of those nets were not
compared with their guides in this run.

5 Unchecked
===========

The detailed route was capped, so the database carries router markers, and
the antenna round made them worse. How much of the extracted load comes
from detours of the detailed route, and how much from the extraction's
1.12 capacitance factor at the slow corner, was not measured.
