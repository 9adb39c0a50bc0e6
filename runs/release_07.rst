=====================================================
Run release_07: Release 1.0.1, Commit dad590a
=====================================================

Two clean clones of commit dad590a, which holds the figures that build A of
run release_06 recorded and changes no stage input of commit e7b1907, were
built side by side from 11:35 UTC with empty build folders and homes, only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, four threads
each, OpenROAD under ``setarch -R``. Build A ran one uninterrupted ``make
signoff`` and build B ``make finish``. Both reached the final database at
13:48; build A's make ended at 14:46 with an error from the floorplan-figures
check alone.

.. code-block:: text

   stage              build A          build B          verdict
   1_synth            9e85ef09a5da     9e85ef09a5da     same
   2_floorplan        5722f917867e     5722f917867e     same
   3_place            7178f8e58560     7178f8e58560     same
   4_cts              f62bbf644a3b     f62bbf644a3b     same
   5_1_global_route   d0b041466071     d0b041466071     same
   5_2_detail_route   3259013a8aed     3259013a8aed     same
   5_3_extracted      7341a11a8b7d     7341a11a8b7d     same
   5_route            66983d50707c     66983d50707c     same
   5_4_repair         3827f2fcd065     3827f2fcd065     same
   5_5_closing        10b5ae665f7d     10b5ae665f7d     same
   5_6_eco            8e4e549ae34f     8e4e549ae34f     same
   6_final            ccc10212b422     ccc10212b422     same
   STAGE DIGESTS SAME

Both builds took the clock tree result of build B of run release_06 (one
flop mirrored against build A of that run), and every stage equals that
build's; the recorded figures come from the other result.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS demod-a0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF PASS demod-a1: 31 passed; not applicable: rebuilt, levels, faults

.. code-block:: text

   figure                      recorded (release_06 A)   release_07 A
   setup WNS, rev A0 (ns)      +0.055                    +0.076  metric[88] to metric[44]
   hold WNS, rev A0 (ns)       +0.026                    +0.011  scan_in[2] to spare_372_sdfrbpq_1/SCD, fast
   setup WNS, rev A1 (ns)      +0.055                    +0.063
   hold WNS, rev A1 (ns)       +0.014                    +0.011
   timed endpoints             41,642                    41,642
   endpoints under exceptions  2,796                     2,796
   power, rev A0 (mW)          151.27                    151.29
   cell area (um2)             1,285,370                 1,285,669
   wire length (mm)            4,356                     4,357
   placed instances            73,402                    73,433

Port registers lie within 0.342 ns of the clk_core mean and 0.007 ns of the
clk_dec mean at slow, and the worst clock pin slew is 92.6 ps at typical.
Mean clock arrival at the registers, rev A0: clk_core 3.220, 2.077 and
1.441 ns, clk_dec 1.068, 0.693 and 0.475 ns at slow, typical and fast. IR
drop is 0.28% on VSS and 0.20% on VDD. DRC ran 862 rules clean, LVS compared
190,593 instances. Rev A1 used 194 spares, its GDS XORs clean below Metal1,
and the negative XOR fails as it must.

The own checks passed on the final netlist and database (scan shift, 8
chains, 1,583 shifts; four-state reset check; FIFO reset on four seeds;
spare coverage, 4,662 spares, 6.36% of 73,273 instances), and the
floorplan-figures check failed the same 5 items with the same figures as run
release_06, so ``make signoff`` ended with an error, as the clock_tree row
of ``signoff/pending`` states. The pictures ``place.png`` and ``route.png``
come from build A of this run.
