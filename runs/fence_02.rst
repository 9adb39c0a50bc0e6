==============================================
Run fence_02: The Fixes in One Build
==============================================

1 Run
=====

A clean checkout of commit 9be7b27 (the fence join of run fence_01) at a
path of 29 characters, with an empty build folder and home and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, ran ``make
signoff SIGNOFF_FLAGS=--record``. After its first detailed route the run
was stopped, the checkout moved to commit 3477695 (the retry of run
route_18, which changes only the repair rounds), and the same command ran
again, so the build went on from the first repair round. Every stage before
it had the same inputs in both commits. This run is therefore not a clean
build, and its figures are not the release's record.

A second clean checkout, of commit cf98af1 (the same stage inputs) at a
path of 48 characters, started beside it later.

2 Results
=========

The flow's own summaries (slow corner for setup, fast for hold; from the
detailed route on, the stage's own extraction), against the build of run
paths_01 on the same placement:

.. list-table:: Stage figures, paths_01 and fence_02
   :header-rows: 1
   :widths: 30 20 20 30

   * - Stage
     - paths_01 setup (ns)
     - fence_02 setup (ns)
     - fence_02 hold at fast (ns), markers
   * - Clock tree
     - −0.233
     - +0.049
     - −0.066
   * - Global route, repaired
     - −0.456
     - −0.040
     - −0.041
   * - Detailed route, extracted
     - −0.448
     - −0.182
     - −0.043, 4 markers (net23138)
   * - First repair round
     - −0.384
     - −0.165
     - −0.042, 1 net routed again, 0 markers
   * - Second repair round
     - −0.291
     - −0.661
     - −0.015, 0 markers
   * - Closing round
     - −0.238
     - +0.089
     - +0.066, 0 markers
   * - Setup ECO
     - −0.242
     - +0.111 (one round, one cell)
     - +0.066, 0 markers

The first detailed route left ``net23138`` shorted to VSS on Metal4 inside
channel 0 bank 0's pin edge at x = 624 um, the case of run route_18. The
first round's retry routed it again, and the round ended without markers.

The second round lost 0.5 ns on the ACS metric paths. Its ``repair_design``
put ``fanout31903`` (``sg13g2_buf_1``) on ``metric[65]``, and legalisation
placed it at x = 1644.0 um, just west of region ``acs_0`` (1646.4 um), so
that it drove 0.177 pF across the region in 1.01 ns. The closing round
recovered it, as in earlier builds. The rounds' legalisation still pushes
their new cells out of the region (run fence_01).

Stage digests of the two builds were equal through the first repair round,
the last stage that both had reached when this record was written:

.. code-block:: text

   stage              fence_02       second build
   1_synth            9e85ef09a5da   9e85ef09a5da
   2_floorplan        5722f917867e   5722f917867e
   3_place            da51a17c94fd   da51a17c94fd
   4_cts              2e8f0aa75d08   2e8f0aa75d08
   5_1_global_route   333111be4db3   333111be4db3
   5_2_detail_route   e7b8ce88f3e5   e7b8ce88f3e5
   5_3_extracted      c627fff29269   c627fff29269
   5_route            c2da79db7a76   c2da79db7a76
   5_4_repair         58d35191019a   not yet built
   5_5_closing        39e2c9af4217   not yet built
   5_6_eco            e2dab69b8e2a   not yet built
   6_final            afd2d581287e   not yet built

Sign-off of rev A0 on this build:

.. code-block:: text

   SIGNOFF PASS demod-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns 0.11111 (func, slow)      hold_slack_ns 0.077626 (shift, fast)
   power_mw 151.208      clock_power_mw 60.199      port_skew_ns 0.337
   ir_drop_mv 3.436 (0.29%)      clock_slew_ps 87.2

The own checks passed on its final netlist and database (scan shift through
8 chains in 1,583 shifts, the four-state reset check, the FIFO reset check
on four seeds, the spare coverage) except the floorplan figures, whose 5
clock tree items fail as on every stock tree.

Rev A1's ECO on this build found two hold misses on its own paths at fast
in round 0 (worst +0.0166 ns, ``sample_valid`` to ``spare_526_sdfrbpq_1/D``),
put ``spare_481_mux2_1`` and ``spare_607_mux2_1`` in front of them, and
met every margin in round 1 (worst own hold +0.0928 ns at fast, worst
tapped net setup +0.3714 ns). Its GDS XORed clean below Metal1 with 196
spares, and its sign-off gave ``SIGNOFF PASS demod-a1: 30 passed; not
applicable: rebuilt, levels, faults, record`` (setup +0.1026 ns at slow,
hold +0.0778 ns at fast in its timing reports).

3 Not Checked
=============

The second build had not finished the second repair round, so the digests
after the first round are not yet compared. The release run, a clean checkout of
the record commit at other paths with one uninterrupted ``make signoff``,
has not been made.
