================================================================
Run release_08: Record Build of Release 1.0.2, Commit 4ef0212
================================================================

Two clean clones of commit 4ef0212 were built side by side from 16:56 UTC
with empty build folders and homes, only ``PATH``, ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, four threads each, OpenROAD under
``setarch -R``, on a machine new to the project: build A at a checkout path
of 29 characters ran ``make signoff SIGNOFF_FLAGS=--record``, and build B
at a path of 48 characters and a home of another length ran ``make finish
route-picture``. Commit 4ef0212 changes no rev A0 stage input against commit
9be7b27, whose stages run fence_02 built.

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

The stage figures equal run fence_02's: setup +0.049 ns after the clock
tree, −0.040 ns after global route, −0.182 ns extracted after the detailed
route (2 router markers), and −0.165 ns and hold −0.042 ns at fast after
the first repair round, which routed one net again and ended with 0
markers.

Both builds ran far slower than the builds of run release_07, which
reached their final databases 2 hours 13 minutes after they started: here
the stages through the global route took 49 minutes, the detailed route
80 and the first repair round 113 (from 19:07 to 21:00, the last 50
minutes beside a trial of its own, run eco_16), so the final database would
have come about eight hours after the start, and sign-off two hours later.
Both builds finished the second repair round at 22:03 and were stopped in
the closing round at the end of the working period (run release_09 went on
from there), so nothing was recorded: ``runs/signoff.csv`` keeps the
figures that run release_06 recorded, and the record build and the release
run of release 1.0.2 are still to be made. At this speed a clean build with
its sign-off takes longer than one working period of eight hours, so the
record build must go on from the stage where a period stops it, and the
release run's one uninterrupted ``make signoff`` does not fit in one
period.
