==========================================================================
 Run release_11: Record Build of the Faster Flow, Stopped in Sign-off
==========================================================================

1 Run
=====

A clean checkout of commit 5573ac2 at a path of 29 characters, with an
empty build folder and home (``/tmp/home_r12``), ran ``make signoff
SIGNOFF_FLAGS=--record``, OpenROAD under ``setarch -R``. The commit runs
rev A0's stages with 14 threads in place of eight and leaves the nets over
the antenna ratio after the repair rounds' routes to the next round, so
that only the setup ECO repairs antennas after its own route. Make reruns
a stage when its inputs' content differs, so each restart below went on
from the first stage whose inputs had changed; the checkout was moved to
each new commit before make was started again.

.. code-block:: text

   stage              digest (scripts/compare_digests.sh)   release_10 (eight threads)
   1_synth            8404d78746b7                          equal
   2_floorplan        5eeb5e0ce529                          equal
   3_place            bad6690c9a51                          equal
   4_cts              603023fb811c                          equal
   5_1_global_route   31dd7d67efa9                          equal
   5_2_detail_route   bcab34d2562f                          equal
   5_3_extracted      5408ed0cbb26                          equal
   5_route            6ae3e5cccf57                          differs (no antenna rounds)

Placement, the clock tree, global routing and the first detailed route
give the same digest at 14 threads as at eight, so the detailed router's
result did not follow the thread count here.

Stage times (file times of the stage digests; the CI check of 5573ac2 ran
beside it, at lower priority, until 21:54): synthesis and floorplan
21:16 to 21:21, placement to 21:40, clock tree to 21:47, global route to
22:08, detailed route to 22:45 (31 minutes in the router, against 41 at
eight threads), extraction to 22:48, first repair round to 23:13 (26
minutes, against 57), second repair round to 23:30 (17 minutes, against
17), closing round to 23:47 (17 minutes, against 34). That is 2 hours 31
minutes from synthesis through the closing round, against 3 hours 29
minutes in run release_10.

Flow figures on its own extraction (setup at slow, hold at fast): +0.103
and −0.142 ns after the clock tree, −0.030 and +0.030 ns at global route,
−0.239 and −0.003 ns on the detailed route's extraction (9 router
markers), −0.148 and −0.019 ns after the first repair round, −0.125 and
−0.018 ns after the second, +0.060 and +0.052 ns after the closing round,
each round with 0 markers. Before their reroutes, the three repair rounds
found 19, 5 and 5 nets over the antenna ratio on the routed wires and
placed 32, 6 and 12 diodes; their routes left 7, 2 and 3 nets over it.

2 Setup ECO
===========

The stage stopped twice before a round ran through:

.. code-block:: text

   commit    what stopped it
   5573ac2   fanout mend: g_unit[0].u_fb.metric_norm[34] has 11 loads on its
             register (sg13g2_sdfrbpq_2), which is not a buffer
   2beb169   segmentation fault in repair_antennas (diode placement), after
             the mend had removed diodes in the same incremental global route

The ACS metric registers ``metric_norm[34]`` and ``metric_norm[35]`` drive
8 loads each, the kit's limit, and the antenna repair had put three diodes
and one diode on them. Commit 2beb169 lets the mend share out a register's
data net: the part with the load nearest the register stays, and the other
part hangs on an ``sg13g2_buf_2`` at its centre. On the closing round's
database the mend then left no net over the limit (the clk_dec root and the
two metric nets, 3 buffers). Commit e6e4394 places the setup ECO's diodes
before the mend; on the closing round's database both steps then ran
through in a trial session (3 diodes placed, 3 nets shared out).

The stage then ran from 00:26 to 01:29 in two rounds:

.. code-block:: text

   round  fanout mend                                  antenna rounds   extracted after (setup slow, hold fast)
   1      clk_dec root over 2 (buf_16), metric_norm    2 (4 and 1       +0.059 / +0.053 ns, 1 net over the
          [34] and [35] over 2 each (buf_2)            diodes)          fanout limit: short
   2      net23834, 5 loads and 5 diodes, over 2       1                +0.104 / +0.053 ns, 0 nets over the
          (buf_4)                                                       limit: met

The second round was needed only for the fanout limit: the first round's
route left ``net23834`` (an SRAM data input among its loads) over the
antenna ratio, and its two antenna rounds put five diodes on its five
loads, as in run release_10. Rev A0 thus reached its final database 3
hours 36 minutes after the start, not counting the two stopped attempts.

3 Rev A1 ECO trial
==================

Commit cf84c1f mapped a spare ``mux2`` as a delay in front of each
channel's held inversion flop, to spare the second route and timing round
that every recorded build spent on those two hold paths. Run on the final
rev A0 database of run release_10 (a trial folder, nothing recorded), the
ECO's first timing round still read +0.026 ns of hold at fast on channel
1, ``sample_valid`` to ``spare_527_sdfrbpq_1/D`` through the new
``spare_527_mux2_1``, under its margin of 0.05 ns: the mapping had taken
another spare flop, whose clock arrives later. The fix round was needed all
the same, so commit 49462a1 takes the delay out again before this build's
rev A1 ECO.

4 Sign-off, Stopped
===================

Rev A0's sign-off and rev A1's synthesis and ECO started at about 01:32. The rev A1 ECO's
first timing round read −0.005 ns of hold at fast on ``sample_valid`` to
``spare_555_sdfrbpq_1/D`` (12 checks under their margins), and after one
round of fixes +0.093 ns (0 checks under their margins); it used 197
spares in its mapping and wrote its final database at 02:15. Rev A1's
sign-off started at 02:19.

At 03:01, when the run was stopped at the end of the working period, rev
A0's sign-off had passed every check that it had finished: lock, design,
size, structure, placement, crossings, antenna, equiv, grid, parasitics,
electrical (19 of 19), slack (39 of 39), corners, coverage, routing,
constrained, clocks, exceptions, sdc, bench, power, macros, ir and
gatesim. Its DRC (one deck still running after 74 minutes), LVS, mutants
and the rest had not finished, and rev A1's sign-off had run for 42
minutes. No verdict, no figures for ``runs/signoff.csv``, no views and no
own checks were made. The build folder did not outlast the working
period, so make could not go on from the two sign-offs; run release_12 is
a new clean record build of the same stage inputs.

5 Run Time
==========

A whole ``make signoff`` of this flow is estimated at about 6 hours 15
minutes: 3 hours 36 minutes to rev A0's final database here, and about 2
hours 40 minutes after it for rev A1's synthesis and ECO (44 minutes here),
sign-off (91 minutes in run release_09, most of it one DRC deck on one
core) and own checks (12 minutes there), which run beside rev A0's
sign-off. The parts that the flow could still spare, as measured:

.. code-block:: text

   part                                                        minutes
   setup ECO second round, for one net's diodes (net23834)     25
   rev A1 ECO fix round for the two sample_valid hold paths    about 23
   rev A1 views, XOR check and FIFO reset check after          12 (release_09)
     its sign-off, not beside it
   antenna rounds after the setup ECO's route                  about 8 each

None of these has been changed yet; each one that changes a stage input
needs a new record build.
