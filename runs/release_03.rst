=====================================================
Run release_03: Two Clean Builds Side by Side
=====================================================

1 Run
=====

Commit 7e72548 was cloned twice into empty folders, A and B, each with an
empty build folder and home and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``
and ``PYTHON_EXE`` set, and ``make signoff SIGNOFF_FLAGS=--record`` started
in both at the same time, four threads each. The commit bounds the reset
exceptions to register pins (run except_01), places the reset synchronizers
beside the LLR pins, writes a digest of every stage's outputs, and runs
OpenROAD under ``setarch -R``.

Both builds reached the GDS in about 130 minutes. Their closing round left 12
Metal4 shorts of one net with VDD (section 3), so both sign-offs of rev A0
would fail. Rev A0's sign-off in build A was stopped by the kernel's
out-of-memory killer after its timing checks, with four sign-off runs and
two trials on the machine, and build B's ran to its LVS and routing checks
before it was stopped.

2 Stage Digests
===============

``make compare-digests`` set the two builds side by side. Every stage,
from synthesis to the final database, DEF and netlist, has the same
digest in both.

.. code-block:: text

   stage              build A          build B          verdict
   1_synth            9e85ef09a5da     9e85ef09a5da     same
   2_floorplan        5722f917867e     5722f917867e     same
   3_place            7178f8e58560     7178f8e58560     same
   4_cts              eb18c80bb0b9     eb18c80bb0b9     same
   5_1_global_route   6a000c466870     6a000c466870     same
   5_2_detail_route   82bcc73c4d88     82bcc73c4d88     same
   5_3_extracted      4a90ce99fc80     4a90ce99fc80     same
   5_route            d8bbbe39efb1     d8bbbe39efb1     same
   5_4_repair         be5e9fa4fbbd     be5e9fa4fbbd     same
   5_5_closing        836c02a2cd98     836c02a2cd98     same
   6_final            3077ad801b43     3077ad801b43     same
   STAGE DIGESTS SAME

A database file is not a usable digest: two writes of one design differ in
their bytes, while their DEF and routing guides are equal, so a database is
digested by its DEF and guides. The comparison was seen to fail on a copy
of the digests with one character changed (``STAGE DIGESTS DIFFER, first
at 3_place``, exit 1).

Without ``setarch``, a third build of commit 00f8f8e repeated run
release_02 through synthesis, floorplan, placement, clock tree, global
route and detailed route (DEF and guides equal), and its extraction read
the same −0.309 ns. On this machine the flow therefore repeated with and
without address randomisation. An earlier clean build of commit ee948bd,
outside the runs recorded here, read −0.369 ns at global route against
−0.367 ns in run release_02. It is not on this machine, so the stage where
it first differed was not found.

Sign-off's exception audit of build B counts 96 endpoints in functional
mode and 2,700 in shift mode, 2,796 in all, the same as the early run on
the placed database. The antenna diodes on the reset nets no longer count.

3 Shorts in the Closing Round
=============================

The closing round reroutes the nets whose pins changed. One of them,
``net22874``, runs from a buffer north of channel 0 bank 0 to two gates
south of it. The second round had routed it around the bank's west end.
The closing round's global route ran it on Metal5 in the row of cells just
inside the bank's pin edge and dropped it to Metal4 there, through the edge
between the row that straddles the pin edge and the row inside it, which
the Metal4 region over the memory leaves open. The detailed router then
left Metal4 over the bank's VDD pins:

.. code-block:: text

   fail shorts: 1 shorts: VDD to net22874 on Metal4 at 204.480 638.450 um
   fail rules/Short/Metal4: 2 ... VDD and net22874 at 204.480 638.472 um

The first detailed route left 4 shorts, the antenna round 8, and the
further route with the Metal4 blockage open 12. Commit 1071e9a closes
Metal5 in the two rows of cells inside each memory's horizontal edges for
the closing round's global route, and drops the route with Metal4 open.
On a copy of build A's second-round database the round then ended at
0 markers after its antenna round, with setup −0.065 ns and hold +0.003 ns
on the flow's extraction.

4 Flow Figures
==============

The flow's own figures, equal in both builds, are given below.

.. list-table:: Setup WNS at slow and hold WNS at fast, flow's views
   :header-rows: 1
   :widths: 40 20 20

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - Clock tree
     - −0.197
     - −0.073
   * - Global route, after repair
     - −0.275
     - −0.047
   * - Detailed route, extracted
     - −0.508
     - −0.025
   * - First repair round
     - −0.113
     - −0.029
   * - Second repair round
     - −0.108
     - +0.003
   * - Closing round, commit 7e72548
     - −0.067
     - +0.003
