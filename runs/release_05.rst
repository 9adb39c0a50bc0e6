====================================================
Run release_05: Two Clean Builds of Commit 0fbb007
====================================================

1 Run
=====

Two clean clones of commit 0fbb007, which holds the figures that run
release_04 recorded, were built side by side with empty build folders and
homes and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set,
four threads each, OpenROAD under ``setarch -R``. Build A ran ``make
signoff`` and build B ``make finish``. Build B's make ended with exit
status 0 after 109 minutes, and build A reached its final database at the
same time. Build A's two sign-offs had started when the
machine's cache, which held both build folders, was lost, so this run has
no sign-off verdict and is not a release. The figures below were read from
the stage reports before the loss; the reports themselves are gone.

2 Repeat
========

``make compare-digests`` gave every stage the same digest in both builds,
from synthesis to the final database:

.. code-block:: text

   1_synth            9e85ef09a5da     9e85ef09a5da     same
   5_5_closing        10b5ae665f7d     10b5ae665f7d     same
   6_final            63dc0407c6bd     63dc0407c6bd     same
   STAGE DIGESTS SAME

Only these three digests were copied out before the loss; the listing had
every stage from ``1_synth`` to ``6_final`` as ``same``. The closing round
read setup +0.046 ns and hold −0.011 ns at the fast corner on its own
extraction, with one antenna round and 0 router markers.

3 Against Run release_04
========================

The stage inputs of commit 0fbb007 are those of commit 1071e9a, whose
stages runs release_03 and release_04 built in an earlier session.
Synthesis, floorplan and placement gave the digests of run release_03
(``3_place`` 7178f8e58560). The clock tree stage did not: its DEF differs
from run release_03's in the orientation of one flop,
``g_unit[0].u_fb.u_reverse.g_row[13].row_data[4]``, which is FN in this run
and N in run release_03, and every later stage differs from there on.

The clock tree stage was run again by hand, ``openroad`` under ``setarch
-R`` on ``flow/cts.tcl``, from this run's placed database, in three fresh
checkouts: two at checkout paths of different length, and one with the
environment that make exports. All three gave run release_03's orientation
(N), not this run's. So the stage repeats between two builds that make
runs side by side, and gives another result when it is run otherwise or in
another session; the cause was not found.

4 Not Done
==========

- No sign-off verdict, own-check result or recorded figure comes from this
  run.
- The cause of the clock tree stage's difference between sessions was not
  traced.
