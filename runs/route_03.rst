==============================================================
Run route_03: Split Read Bus and Bank Lanes, Metal4 over Banks
==============================================================

1 Run
=====

``make route`` ran from synthesis on commit 24ace0f, which answers run
route_02. Each bank pair got its own first read-bus stage, so that no read
data crosses from one pin channel to the other, and a lane 60 µm wide beside
each bank stack was left without rows for the write bus and bank controls
that join the two pin channels. Global route went back to the adjustments
that placement assumes: 0.50 on Metal2, 0.40 on Metal3 and 0.15 on Metal4
and Metal5.

A soft placement blockage over the lanes was tried first. Global placement
stopped with it, because the placer counted the blockages' area into the
ACS region:

::

    [INFO GPL-0017] Fixed instances area:        83215.642 um^2
    [INFO GPL-0019] Utilization:                   149.343 %
    [ERROR GPL-0301] Utilization 149.343 % exceeds 100%.

With the lanes' rows cut instead, a first floorplan left a 16 µm row piece
beside the south forward-metric memory 76 µm from any spare, which the
spare check failed. Pieces narrower than 20 µm are now dropped, as
``cut_rows`` does beside macros.

2 Figures
=========

The stages up to the clock tree are rows place_07 and cts_02 of the run
table. The table below compares the routing with run route_02.

.. list-table:: route_02 and route_03
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route_02
     - route_03
   * - Global route
     - 0 overflow only at lowered adjustments
     - 0 overflow at 0.50, 0.40, 0.15, 0.15, in 6 min 27 s
   * - Setup WNS / TNS, slow, at global route
     - −1.641 ns / −54.1 ns
     - −1.324 ns / −16.4 ns
   * - Setup WNS / TNS, slow, after repair
     - −0.677 ns / −1.67 ns
     - −0.035 ns / −0.035 ns
   * - Hold WNS, fast, after repair
     - −0.077 ns
     - +0.040 ns
   * - Detailed route, violations after passes 0 to 3
     - 33,716, 14,313, 13,213, stopped
     - 22,663, 6,409, 5,533, 599
   * - Violations after passes 6 to 8
     - not reached
     - 436, 423, 422

The read-bus stages after placement were at most 2,117 µm long, with at
least 3.26 ns of slack.

3 Detailed Route
================

The router cleared the Metal2 crowding of route_02 within four passes, and
then stalled on Metal4 and Metal5:

::

    [INFO DRT-0199]   Number of violations = 423.
    Viol/Layer      Metal2 Metal4   Via4 Metal5
    Cut Spacing          0      0      2      0
    Metal Spacing        3     24      0      8
    Short                0    323      0     63

The memories are typed as core cells during global routing, so that the
router reads their obstructions shape by shape and leaves Metal5 open over
them. Their Metal4 obstructions do not cover them, though: the bank's
abstract has 201 Metal4 rectangles between its upright supply pins. The
global route put Metal4 guides over memories on 267 nets, through gaps
that the detailed router cannot use beside the supply pins. The run was
stopped in its ninth pass, with no routed database.

4 Changes That Followed
=======================

``route.tcl`` closes Metal4 over each memory by region during the global
route, as it already did for Metal2, short of the pin edges by 8 µm, so
that north-south wiring passes only beside the memories, as the
specification's floorplan intends. Run route_04 routes the same cts_02
database again with that change.
