======================================================
 Run release_13: Release Run of Release 1.0.2, Passed
======================================================

1 Run
=====

A clean checkout of commit fd97364, the commit that records the figures
of run release_12 and changes no stage input of it, at a path of 39
characters (``/var/cache/claystone/release_1_0_2/repo``, against 29 in run
release_12), with an empty build folder and a home of 24 characters
(``/tmp/home_release_1_0_2``, against 13), only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME``, ``PYTHON_EXE`` and ``HOME`` set and the lock folder beside
the checkout, ran ``make signoff`` once, without a stop, from 00:18:53 to
02:51 UTC (2 hours 32 minutes), OpenROAD under ``setarch -R`` with the
thread counts of ``flow/settings.tcl``. Each sign-off's record check
compared its figures with those that run release_12 recorded.

``make compare-digests`` against the record build of run release_12:

.. code-block:: text

   stage              release_13       release_12       verdict
   1_synth            8404d78746b7     8404d78746b7     same
   2_floorplan        5eeb5e0ce529     5eeb5e0ce529     same
   3_place            bad6690c9a51     bad6690c9a51     same
   4_cts              603023fb811c     603023fb811c     same
   5_1_global_route   31dd7d67efa9     31dd7d67efa9     same
   5_2_detail_route   bcab34d2562f     bcab34d2562f     same
   5_3_extracted      5408ed0cbb26     5408ed0cbb26     same
   5_route            6ae3e5cccf57     6ae3e5cccf57     same
   5_4_repair         9506c632444a     9506c632444a     same
   5_5_closing        5fd6101cdf64     5fd6101cdf64     same
   5_6_eco            9a2bee6c9b7f     9a2bee6c9b7f     same
   6_final            b3c7ef257337     b3c7ef257337     same
   STAGE DIGESTS SAME

   rev A1 (BUILD=build/a1)
   1_synth            d9b393b87a8d     d9b393b87a8d     same
   6_final            30fcc9e31bf4     30fcc9e31bf4     same
   STAGE DIGESTS DIFFER

Every stage of both revisions is equal at the two checkout paths. For rev
A1 the script also lists the rev A0 stages that rev A1 does not have, as
missing in both builds, and so ends with ``STAGE DIGESTS DIFFER``; its two
stages are the same. The rev A1 ECO wrote a list of spares equal to the
committed ``eco/a1_spares.txt`` (199 spares; the checkout had no change
after the run).

Stage times (file times of the stage digests): floorplan at 00:20,
placement 00:28, clock tree 00:31, global route 00:40, detailed route
00:54, first repair round 01:07, second 01:15, closing round 01:22, setup
ECO (two rounds) and final database 01:49. Rev A0's sign-off ran to 02:28
and its views and own checks after it; the rev A1 ECO to 02:08 and rev
A1's sign-off to 02:51.

2 Results
=========

.. code-block:: text

   SIGNOFF PASS demod-a0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF PASS demod-a1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed

Both record checks passed against ``runs/signoff.csv``: no figure was
missing or unmeasured, and rev A0 read setup +0.083 ns, hold +0.077 ns
and 152.4 mW, rev A1 +0.090 ns, +0.078 ns and 152.5 mW, as recorded. The
lock check passed in both (0 of 15 locked files missing or changed).

The own checks gave the results of run release_12: scan shift (8 chains,
1,583 shifts), the four-state reset check, the FIFO reset check (seeds 1
to 4 and 23, directed case and both sweeps), rev A1's FIFO reset check
(units 1 and 2 with seeds 1 to 4, one unit with seed 8), the XOR (clean
below Metal1), its negative test (4 of 10 layers differ on the moved cell)
and the spare coverage pass; the floorplan-figures check fails its 5 clock
tree items with the same figures, so ``make signoff`` ended with exit 2.
