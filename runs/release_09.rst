=========================================================================
 Run release_09: Record Build of Release 1.0.2, Commit 4ef0212, Finished
=========================================================================

1 Run
=====

The two clean builds of commit 4ef0212 that run release_08 started at 16:56
UTC went on in the next working period, in the same folders and homes,
with the same commands, four threads each, OpenROAD under ``setarch -R``:
build A at a checkout path of 29 characters ran ``make signoff
SIGNOFF_FLAGS=--record`` and build B at a path of 48 characters ``make
finish route-picture eco``. Both had finished the second repair round at
22:03 and were stopped in the closing round at 22:16, so make, which
reruns a stage when its output is missing or its inputs' content differs,
ran the closing round again from its start at 22:52 and went on from
there. Build A is therefore the record build in two parts, not one
uninterrupted run.

.. code-block:: text

   stage              build A          build B          run fence_02
   1_synth            9e85ef09a5da     9e85ef09a5da     9e85ef09a5da
   2_floorplan        5722f917867e     5722f917867e     5722f917867e
   3_place            da51a17c94fd     da51a17c94fd     da51a17c94fd
   4_cts              2e8f0aa75d08     2e8f0aa75d08     2e8f0aa75d08
   5_1_global_route   333111be4db3     333111be4db3     333111be4db3
   5_2_detail_route   e7b8ce88f3e5     e7b8ce88f3e5     e7b8ce88f3e5
   5_3_extracted      c627fff29269     c627fff29269     c627fff29269
   5_route            c2da79db7a76     c2da79db7a76     c2da79db7a76
   5_4_repair         58d35191019a     58d35191019a     58d35191019a
   5_5_closing        39e2c9af4217     39e2c9af4217     39e2c9af4217
   5_6_eco            e2dab69b8e2a     e2dab69b8e2a     e2dab69b8e2a
   6_final            afd2d581287e     afd2d581287e     afd2d581287e
   STAGE DIGESTS SAME (scripts/compare_digests.sh, build A against build B)

   rev A1             build A          build B
   1_synth            a6fe234d31bd     a6fe234d31bd
   6_final            486c25798fbd     486c25798fbd

Every stage of rev A0 and both stages of rev A1 are equal at the two
checkout paths, and rev A0's equal those of run fence_02. Both builds used
the same 201 spares for rev A1 (``eco/a1_spares.txt`` written by each is
the same).

Stage times of build A, beside build B all along: through the global route
49 minutes, detailed route 80, first repair round 112, second repair round
64, closing round 28 (run again), setup ECO 31 (one round), final database
3, so 6 hours 7 minutes of flow to the final rev A0 database. Rev A0's
sign-off took 1 hour 59 minutes (its DRC deck alone 5,963 s) beside the
rev A1 ECO and sign-off; rev A1's ECO took 74 minutes (23:55 to 01:09)
and its sign-off 1 hour 35 minutes (its DRC deck 5,441 s). Build A's make
ended at 02:57 with exit 2, from the own checks that the README lists as
failing (below).

2 Rev A0
========

Flow figures on its own extraction: setup −0.165 ns and hold −0.042 ns at
fast after the first repair round, −0.661 ns and −0.015 ns after the
second, +0.089 ns and +0.066 ns after the closing round (5 port registers
moved, 113 nets routed again, 0 markers), and +0.111 ns after one round of
the setup ECO (one cell resized; margins of 0.05 and 0.04 ns met).

.. code-block:: text

   SIGNOFF PASS demod-a0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The lock check had no lock folder beside this checkout. ``signoff lock``,
run afterwards in build A's checkout with the lock folder beside it, gave
``LOCK PASS`` (0 of 15 locked files missing or changed, 0 pending rows off
the locked list).

.. code-block:: text

   figure                      recorded before (release_06 A)   release_09 A (recorded)
   setup WNS, rev A0 (ns)      +0.055                           +0.111  g_channel[0].u_buffer.reading to pending_count[9], func, slow
   hold WNS, rev A0 (ns)       +0.026                           +0.078  g_unit[0].u_fb.u_acs.g_state[0].k5_q to spare_467_sdfrbpq_1/SCD, fast
   setup WNS, rev A1 (ns)      +0.055                           +0.103  g_unit[0].u_fb.u_acs.g_state[8].k5_q to metric[68], func, slow
   hold WNS, rev A1 (ns)       +0.014                           +0.078  the same path as rev A0's, fast
   timed endpoints             41,642                           41,642
   endpoints under exceptions  2,796                            2,796
   power, rev A0 (mW)          151.27                           151.21
   cell area (um2)             1,285,370                        1,285,735
   wire length (mm)            4,356                            4,354
   placed instances            73,402                           73,427

Other sign-off figures of rev A0: worst slew 0.581 ns at an SRAM data pin
against its 0.595 ns at slow; worst clock pin slew 87.2 ps at typical;
port registers within 0.337 ns of the clk_core mean and 0.007 ns of the
clk_dec mean at slow; mean clock arrival at the registers 3.182, 2.045 and
1.415 ns (clk_core) and 1.063, 0.690 and 0.473 ns (clk_dec) at slow,
typical and fast; IR drop 0.29% (3.44 mV) on VSS and 0.20% on VDD; DRC 862
rules clean; LVS compared 190,608 instances, 73,987 nets and 89 ports; 0
router markers; lines 100%, branches 98.7%; mutants 93.3% (28 of 30) and
control mutants 95.0% (19 of 20); decoding rate 50.34 Msym/s.

Own checks on the final netlist and database: scan shift passes (8 chains,
1,583 shifts); the four-state reset check passes; the FIFO reset check
passes seeds 1 to 4 and fails seed 23 (9 errors, the clear handshake fault
listed in the README); spare coverage passes (4,662 spares, 6.36% of
73,282 instances, every row point within 53.0 um of each type); the
floorplan-figures check fails its 5 clock tree items (clk_core insertion
3.791 ns, spread 0.643 ns, SRAM clock pin slew 0.182 ns, SRAM lead 0.684 to
0.846 ns; clk_dec insertion 1.694 ns), as the clock_tree row of
``signoff/pending`` states. The views were written on each corner's SPEF.

3 Rev A1
========

The ECO mapped both changes, with the reset-free copy of ``limit`` on
``spare_282``, ``spare_311``, ``spare_310``, ``spare_283`` and
``spare_281`` (``sdfrbpq_1``), onto 199 spares, timed its paths on an
extracted copy of its candidate, and fixed the two hold misses under its
margin of 0.05 ns with one spare ``mux2_1`` each, 201 spares in all:

.. code-block:: text

   path (fast corner)                                   round 0     round 1     sign-off
   g_channel[1].sample_valid to spare_526_sdfrbpq_1/D   +0.0170     +0.1144     +0.1144 (func and shift)
   g_channel[0].sample_valid to spare_555_sdfrbpq_1/D   +0.0340     +0.1507     +0.1507 (func), +0.1506 (shift)

The first path is the one that failed release 1.0.1 at other paths
(−0.029 ns). After round 1 the ECO's own paths read setup +0.965 ns at
slow and hold +0.114 ns at fast, and the tapped rev A0 nets setup
+0.335 ns and hold +0.095 ns; every instance stayed as in the base and the
GDS XORs clean against rev A0 on the 10 layers below Metal1. The negative
XOR, with one cell moved, failed on 4 layers, as it must.

.. code-block:: text

   SIGNOFF PASS demod-a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its equivalence check proved all 16 outputs, 8,688 registers' next
states, clocks and resets and 2,812 macro inputs equal to the synthesised
netlist of the patched RTL; the frozen check found no change to the base
layers, placement, clock tree, ports, pins or outline. It times 41,632
endpoints, 2,786 under exceptions, against rev A0's 41,642 and 2,796.

``make fifo-reset-a1`` passed units 1 and 2, seeds 1 to 4 (0 violations)
and failed units 1 seed 8 (24 words delivered at the read port that were
never taken, 0 memory input changes between edges), the clear handshake
fault listed in the README. The rev A1 views were written.

4 Not Done
==========

The release run of release 1.0.2, one uninterrupted ``make signoff`` in a
clean checkout of the commit that holds these figures, at a path and home
of other lengths, was not made. On this machine a clean build takes about
6 hours to the final rev A0 database and about 2 hours more for sign-off,
longer than a working period allows with a landing before its end, so it
cannot be made in one period with the flow as it stands. Build B gives the
same stage digests at another path, and its sign-off was not run.
