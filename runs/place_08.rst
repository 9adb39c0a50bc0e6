======================================================
Run place_08: Placement in Two Checkouts, Step by Step
======================================================

1 Run
=====

A clean build of commit dad590a at paths of other lengths than run
release_07's gave the same synthesis and floorplan digests and a different
placement digest. This run found the step of placement where the two part.

Two clones of commit d775281 (the stage inputs of dad590a) were made at
``/var/cache/claystone/p1/repo`` and
``/var/cache/claystone/probe_checkout_with_longer_path_2/repo``, with homes
of 12 and 41 characters (checkouts of 28 and 59), only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``HOME`` set, four threads, OpenROAD under ``setarch -R``.
Synthesis and floorplan ran in the first and were copied to the second
(digests ``9e85ef09a5da`` and ``5722f917867e``, those of run release_07).
``flow/place.tcl`` carried the step digests that it now has (with
``STEP_DIGESTS`` set, the DEF digest after each step goes to
``reports/3_place_steps.txt``), and ran side by side in both.

2 Results
=========

.. code-block:: text

   step                    short paths      long paths
   floorplan               586bc3d12432     586bc3d12432
   scan_replace            58b093019559     58b093019559
   global_placement        b71967520c7b     b71967520c7b
   fence_groups            c19aebcfd554     c19aebcfd554
   scan_stitch             9df5554ae6d9     9df5554ae6d9
   ties                    8fb2bbac076b     8fb2bbac076b
   buffer_ports            0720b79f9d61     0720b79f9d61
   repair_design           a6a3a49aba61     a6a3a49aba61
   detailed_placement_1    ed69f027abf1     ed69f027abf1
   repair_timing           e53ef5b958dc     e53ef5b958dc
   detailed_placement_2    85d6003f9c4a     85d6003f9c4a
   optimize_mirroring      6edec15b90ab     7c583b2ed8f4

   [INFO DPL-0020] Mirrored 30152 instances        (short paths)
   [INFO DPL-0020] Mirrored 30154 instances        (long paths)
   [INFO DPL-0022] HPWL after  3439346.5 u  /  3439354.3 u  (before 3506328.6 u)

Every step up to the last legalisation gives the same DEF in both
checkouts, and the tool's ``optimize_mirroring`` is the first and only step
that differs. It takes its candidates from the nets sorted by length, which
it keeps in a hash table keyed by the net's address and sorts with an
unstable sort, and mirrors greedily, so cells on nets of equal length are
taken in an order that follows the process's address layout. Run release_06
found the same pass behind the two results of the clock tree stage.

3 Change
========

``flow/mirror.tcl`` mirrors in a fixed order: each movable cell, in the
order of its name, is mirrored about its vertical axis when that shortens
the half-perimeter length of its nets (pin centres; nets of more than 64
pins left out), and only then. ``flow/place.tcl``, ``flow/cts.tcl`` and
``flow/cts_own.tcl`` call it in place of ``optimize_mirroring``.

Its cost against the tool's pass and against none, on the same placement
(the short-path build's ``detailed_placement_2`` result, timed by
``scripts/place_figures.tcl`` on placement parasitics, ideal clocks):

.. code-block:: text

   mirroring             cells mirrored   HPWL (um)      setup WNS slow (ns)
   none                  0                3,506,328.6    -0.082
   tool's, by address    30,152           3,439,346.5    +0.004
   own, by name          26,905           3,440,298.6    -0.009

The own pass keeps 98.6% of the tool's gain in wire length (1.88% against
1.91%) and gives up 0.013 ns of setup at placement, which the later repair
steps see. Leaving the pass out would have cost 0.086 ns. The pass takes
22 s.

A first build of the change without any mirroring (both checkouts, the
same commit state) gave equal placement and clock tree digests in both
(``20519c810057`` and ``ee1eac46adb5``) and setup −0.306 ns at the tree
stage; it was stopped at global route when the own pass was written.
