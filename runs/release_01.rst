=========================================================
Run release_01: Clean-Checkout Run and the Closing Round
=========================================================

1 Run
=====

Commit 814c409 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there with an empty home folder and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, on four threads. It
was stopped once in the second repair round and started again in the same
checkout, where make found every earlier stage current by its digest.

.. list-table:: Stage times of the clean-checkout run
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Minutes
   * - Synthesis and floorplan
     - 2
   * - Placement
     - 9
   * - Clock tree
     - 3
   * - Global route
     - 20
   * - Detailed route
     - 50
   * - Extraction and first repair round
     - 60
   * - Second repair round
     - 38
   * - Finish and GDS
     - 1

2 Results of Commit 814c409
===========================

The stages repeat those of the build of record (commit ac833fd, run
post_04) with the same inputs, yet placement mirrored 2 of 68,566
instances differently, and from there every figure differs. The flow's own
extraction read the following.

.. list-table:: Flow figures, clean-checkout run against the build of record
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (setup WNS at slow)
     - Build of record
     - Clean checkout
   * - Global route, after repair
     - −0.369 ns
     - −0.367 ns
   * - Detailed route, extracted
     - −0.412 ns
     - −0.337 ns
   * - First repair round
     - −0.217 ns
     - −0.091 ns
   * - Second repair round
     - −0.138 ns
     - −0.184 ns

Sign-off of rev A0 failed in three checks, listed below. Lock, design,
size, structure, placement, equivalence, crossings, antenna, bench,
parasitics, corners, coverage, grid, macros, exceptions, constrained, SDC,
power, routing, gate-level simulation, IR drop, LVS, mutants and RTL passed.
The run was stopped while the design rule check ran, so that and the checks
after it have no result. Rev A1 was not run.

::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 20 pins over; worst place24305/A 1.398 ns (at most 1)
    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.012898 ns (at least 0),
               g_unit[0].u_fb.metric[16]$_DFF_P_/Q to g_unit[0].u_fb.metric[86]$_DFF_P_/D;
               5 of 19494 endpoints miss, by 0.04401 ns in all
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/clk_core: 0.55677 ns (at most 0.5),
               g_channel[0].u_buffer.write_data1[0]$_DFFE_PP_/CLK at 3.791, mean 3.234

The build of record passed the same three with little to spare (setup
+0.019 ns, slew 0.977 ns, port skew 0.456 ns), so rev A0's sign-off rested
on the draw of one run rather than on margin.

3 Causes
========

All three come from the second repair round.

- Slew. Its ``repair_design`` split a fanout with a new ``sg13g2_buf_1``
  (``fanout29166``). The new net had no wire (EST-0027, wire load models),
  so repair read it as short; routed, it runs about 800 um to four loads
  and four antenna diodes, at 1.40 ns.
- Setup. It sized ``place21015`` up from ``sg13g2_buf_4`` to
  ``sg13g2_buf_8`` behind ``_139880_``, an ``sg13g2_o21ai_1`` (the kit has
  no larger one). Routed again, the input net grew from 0.031 to 0.046 pF
  and the gate's delay from 0.470 to 0.618 ns. The round read +0.050 ns
  after repair and −0.184 ns after its own extraction.
- Port skew. ``write_data1[0]`` of channel 0 read 0.533 ns late in the
  round, which found no tap with room within 150 um, and left it.

4 Closing Round
===============

A third round, ``flow/closing_round.tcl`` (stage 5_5), now follows the
second on its database and extraction, and rev A0 is finished from it. Its
inputs leave those of every earlier stage as they were, so the
clean-checkout build went on from its second round, and six trials of the
round ran on that build.

.. list-table:: Trials of the closing round on the clean-checkout build
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - Script
     - Outcome
   * - 1
     - Slew repair (``repair_design``) at 10%, setup to a margin of 0
     - 7 port registers moved, setup +0.013 ns repaired and −0.111 ns
       extracted, 65 nets routed to 0 markers; sign-off timing (``--only
       timing``): setup +0.030 ns, hold +0.086 ns, clocks pass, slew fails
       on 10 pins (1.228 ns, the 800 um net now split by another
       ``sg13g2_buf_1``)
   * - 2
     - Placement estimates for new nets beside the SPEF
     - ``repair_timing`` stopped with EST-0104 (inconsistent parasitics
       state)
   * - 3
     - Setup to 0.1 ns ahead of slew repair, no ``sg13g2_buf_1``
     - setup +0.104 ns repaired (38 cells sized up, 23 pin swaps), then
       ``repair_design`` stopped with RSZ-0074 on a resized cell's net
   * - 4
     - ``repair_design`` at 20% without ``sg13g2_buf_1`` first, then setup
       to 0.1 ns
     - 90 slew misses, 60 cells sized and 25 buffers added, 370 nets routed
       again; extracted setup −0.265 ns, a new repeater (``wire29196``)
       behind the ``sg13g2_o21ai_1`` ``_145111_`` on metric[48] to
       metric[22]; 11 slew and capacitance violators
   * - 5
     - Slew by sizing alone (drivers of pins over 0.85 ns up one drive
       strength, three passes), then setup to 0.1 ns and hold to 0.05 ns
     - 27 drivers sized up; setup +0.099 ns repaired (37 cells sized, 23
       pin swaps), 4 hold buffers, 221 nets routed to 0 markers; extracted
       setup −0.048 ns (TNS −0.129 ns), hold +0.007 ns fast and +0.127 ns
       slow; 3 slew violators, all on the net of ``_167859_``, an
       ``sg13g2_xnor2_1`` (no larger size) driving about 200 um at 1.05 ns
   * - 6
     - As trial 5, and a ``sg13g2_buf_4`` beside each driver with no larger
       size, for all its loads (commit 6974965)
     - 27 drivers sized up and 10 buffered; the machine was replaced while
       the round routed, so this trial has no result. The clean-checkout
       run of commit 6974965 (run release_02) is its first whole run

The round as committed (trial 6) moves every register on a port that is
more than 0.35 ns from its clock's mean to the nearest tap within 400 um
that has room and lies within 0.3 ns of the mean, sizes slew drivers up
against 0.85 ns and buffers those with no larger size, repairs setup by
sizing and pin swaps alone to a margin of 0.1 ns, repairs hold to 0.05 ns,
and routes the changed nets as the second round does.

5 Not Checked
=============

The flow's extraction and sign-off's differ by 0.14 to 0.17 ns of setup on
the two builds that have both, and the cause was not traced. The closing
round repeats the second round's reroute, antenna and fill steps, which
were not moved into a shared file, since that would change the inputs of
the earlier stages of this build.
