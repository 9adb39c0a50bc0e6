========================================================
Run paths_01: The New Flow at Paths of Different Lengths
========================================================

1 Run
=====

Builds of the flow of commits 378dad8 to 092d075 in clean checkouts at
paths of different lengths, with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``HOME`` set, four threads each, OpenROAD under
``setarch -R``:

.. code-block:: text

   build   checkout path (characters)                                      home
   short   /var/cache/claystone/p1/repo (28)                               12
   long    /var/cache/claystone/probe_checkout_with_longer_path_2/repo (59) 41
   rec     /var/cache/claystone/rec/repo (30)                              13
   rec2    /var/cache/claystone/rec2/repo (31)                             14

The short and long builds ran the working tree of commit 378dad8; the short
one was stopped at detailed routing. The rec build, a clean clone of
378dad8, was stopped in the closing round once that commit was found to
have dropped the first repair round's detailed route. The long build
restarted from that round with commit 092d075 (which restores the route and
keeps Metal5 open at the memories' edge rows in the first two rounds), and
rec2 was a clean clone of 4631977, moved to 092d075 before it reached the
first repair round; the two commits differ only there.

2 Results
=========

Every stage that two builds of the same stage inputs both reached had the
same digest:

.. code-block:: text

   stage              long             rec2             verdict
   1_synth            9e85ef09a5da     9e85ef09a5da     same
   2_floorplan        5722f917867e     5722f917867e     same
   3_place            da51a17c94fd     da51a17c94fd     same
   4_cts              d5412cade69d     d5412cade69d     same
   5_1_global_route   f045f1757310     f045f1757310     same
   5_2_detail_route   73575c84a5bc     73575c84a5bc     same
   5_3_extracted      85bdc8f1a567     85bdc8f1a567     same
   5_route            a56b8acb5229     a56b8acb5229     same
   5_4_repair         ec6f08cfcb2c     ec6f08cfcb2c     same
   5_5_closing        a3b66fa4dfa7     a3b66fa4dfa7     same

The short, long and rec builds of commit 378dad8 also agreed through
``3_place``, ``4_cts`` and ``5_1_global_route`` (all three), and long and
rec through ``5_route`` (``2792983ed689``). No stage after the closing round
was compared: the runs were stopped before rec2 reached the setup ECO.

The flow's own figures of the long build (commit 092d075):

.. code-block:: text

   stage             setup WNS slow   hold WNS fast   router markers
   4_cts             -0.233           -0.066          -
   5_1 global route  -0.456           -0.042          0 overflow
   5_3 extracted     -0.448           -0.041          3 (detailed route)
   5_route           +0.080 (378dad8) -0.055          8
   5_4_repair        -0.291           +0.006          8
   5_5_closing       -0.238           +0.073          4
   5_6_eco round 1   -0.256           +0.074          4
   5_6_eco round 2   -0.242           +0.073          4

Hold at fast now reaches the margin in the closing round (the two chain
inputs at +0.006 and +0.008 ns each took one ``sg13g2_dlygate4sd1_1``, run
hold_01). Setup does not: the closing round's sizing stops at −0.086 ns on
its estimate, on ``g_unit[0].u_fb.metric[30]`` (RSZ-0062), the extraction
reads −0.238 ns, and each round of the setup ECO resizes one cell and
reads −0.24 to −0.26 ns. Release 1.0.1's placement read +0.076 ns at
sign-off on the same path family. The 8 markers of the first round are
shorts of one net at a memory's edge (run route_17); 4 remain after the
closing round.

3 Outcome
=========

Placement and every later stage through the closing round repeat at paths
of 28 to 59 characters. The new placement loses setup on the ACS metric
paths that sizing alone does not recover after routing, and leaves a net
that the router can't lay clean, so this flow does not sign off yet.
