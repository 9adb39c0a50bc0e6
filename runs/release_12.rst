=======================================================================
 Run release_12: Record Build of Release 1.0.2, Commit 47b0b2c, Passed
=======================================================================

1 Run
=====

A clean checkout of commit 47b0b2c at a path of 29 characters
(``/var/cache/claystone/r12/repo``), with an empty build folder and home
(``/tmp/home_r12``), only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``HOME`` set and the lock folder beside the checkout,
ran ``make signoff SIGNOFF_FLAGS=--record`` once, without a stop, from
21:38:40 to 00:18 UTC, OpenROAD under ``setarch -R`` with the thread
counts of ``flow/settings.tcl`` (14 for rev A0's stages, eight for the rev
A1 ECO and the views). Its stage inputs are those of commit 49462a1, the
inputs of run release_11 from the setup ECO on; commit 47b0b2c changes
only the order of make's steps after rev A0's final database and runs rev
A1's synthesis beside rev A0's flow.

.. code-block:: text

   stage              digest (sha256 of the stage digest file)   run release_11
   1_synth            8404d78746b7                                equal
   2_floorplan        5eeb5e0ce529                                equal
   3_place            bad6690c9a51                                equal
   4_cts              603023fb811c                                equal
   5_1_global_route   31dd7d67efa9                                equal
   5_2_detail_route   bcab34d2562f                                equal
   5_3_extracted      5408ed0cbb26                                equal
   5_route            6ae3e5cccf57                                equal
   5_4_repair         9506c632444a                                not kept
   5_5_closing        5fd6101cdf64                                not kept
   5_6_eco            9a2bee6c9b7f                                not kept
   6_final            b3c7ef257337                                not kept

   rev A1
   1_synth            d9b393b87a8d
   6_final            30fcc9e31bf4

Run release_11's digests after the first repair round were not written to
its record, and its build folder was lost, so only the stages above
``5_4_repair`` can be compared by digest. The flow figures that its record
gives from there on and that were read here are the same: each round's
slack, the nets over the antenna ratio after each repair round's route (7,
2 and 3), the setup ECO's two rounds with their fanout mends, and the rev
A1 ECO's timing rounds and its 197 mapped spares.

Stage times (file times of the stage digests): synthesis of both
revisions and floorplan to 21:40, placement to 21:49, clock tree to
21:52, global route to 22:04, detailed route to 22:19, extraction to
22:20, first repair round to 22:34, second to 22:42, closing round to
22:50, setup ECO to 23:16 (two rounds of 15 and 11 minutes), final
database and GDS at 23:16. Rev A0 thus reached its final database 1 hour
38 minutes after the start, against 3 hours 36 minutes for the same
digests in run release_11 on the machine of that period. After it, rev
A0's sign-off ran from 23:16 to 23:55 (39 minutes, its DRC decks 2,307 s),
its views to 23:58 and its own checks to about 00:08; beside it the rev A1
ECO ran to 23:36 (20 minutes) and rev A1's sign-off to 00:18 (41 minutes),
with its views, negative XOR and FIFO reset check beside it until 23:45.
The whole ``make signoff`` took 2 hours 40 minutes and ended with exit 2,
from the own floorplan-figures check (section 2).

2 Rev A0
========

Flow figures on its own extraction (setup at slow, hold at fast): +0.103
and −0.142 ns after the clock tree, −0.030 and +0.030 ns at global route,
−0.239 and −0.003 ns on the detailed route's extraction (9 router
markers), −0.148 and −0.019 ns after the first repair round, −0.125 and
−0.018 ns after the second, +0.060 and +0.052 ns after the closing round,
each round with 0 markers. The setup ECO's first round shared out three
nets over the fanout limit (the clk_dec root over two ``sg13g2_buf_16``,
``metric_norm[34]`` and ``[35]`` over an ``sg13g2_buf_2`` each) and read
+0.059 and +0.053 ns with one net over the limit after its antenna rounds
(``net23834``, 5 loads and 5 diodes); the second round shared that net out
and met its targets with +0.104 and +0.053 ns and no net over the limit.

.. code-block:: text

   SIGNOFF PASS demod-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared

.. code-block:: text

   figure                      release_09 A (commit 4ef0212)   release_12 (commit 47b0b2c)
   setup WNS, rev A0 (ns)      +0.111                          +0.083  scan_in[4] to spare_262_sdfrbpq_1/SCD, func, slow
   hold WNS, rev A0 (ns)       +0.078                          +0.077  g_channel[1].u_mf.accumulator_carry[27] to spare_662_sdfrbpq_1/SCD, fast
   setup WNS, rev A1 (ns)      +0.103                          +0.090  the same path as rev A0's, func, slow
   hold WNS, rev A1 (ns)       +0.078                          +0.078  the same path as rev A0's, fast
   timed endpoints, rev A0     41,642                          41,696
   under exceptions, rev A0    2,796                           2,802
   timed endpoints, rev A1     41,632                          41,686
   under exceptions, rev A1    2,786                           2,792
   power, rev A0 (mW)          151.21                          152.40
   power, rev A1 (mW)          151.29                          152.48
   cell area (um2)             1,285,735                       1,287,669
   wire length, rev A0 (mm)    4,354                           4,482
   placed instances            73,427                          73,515
   logic cells, registers      54,867, 8,679                   54,746, 8,692

Other sign-off figures of rev A0: worst slew 0.589 ns at an SRAM data pin
against its 0.595 ns at slow, worst fanout 8 of 8; worst clock pin slew
116.7 ps at typical (87.2 ps in run release_09); port registers within 0.343 ns
of the clk_core mean and 0.005 ns of the clk_dec mean at slow; mean clock
arrival at the registers 3.164, 2.043 and 1.420 ns (clk_core) and 0.985,
0.649 and 0.451 ns (clk_dec) at slow, typical and fast; IR drop 0.29%
(3.44 mV) on VSS and 0.25% (3.03 mV) on VDD; DRC 862 rules clean; LVS
compared 189,806 instances, 74,056 nets and 89 ports; 0 router markers
and 0 antenna nets; lines 100% (963 of 963), branches 98.8% (319 of 323);
mutants 93.3% (28 of 30) and control mutants 95.0% (19 of 20), survivors
7, 30 and 96; decoding rate 50.34 Msym/s; equivalence of all 16 outputs,
8,692 registers and 2,812 macro inputs to the synthesised netlist.

Own checks on the final netlist and database:

- scan shift passes (8 chains, 1,583 shifts; chains 0 to 6 of 1,326 or
  1,327 flops, chain 7 of 71 clk_dec flops);
- the four-state reset check passes;
- the FIFO reset check passes seeds 1 to 4 and 23 (0 errors), the
  directed case of a second core reset during the end of a handshake
  (the word taken at the 16th clk_core edge after the second release),
  the sweep of close core pulses (2,352 rounds, 0 failed, the word taken
  at most 19 edges after the second release) and the sweep of decoder
  pulses (4,368 rounds, 0 failed);
- spare coverage passes (4,662 spares, 6.36% of 73,351 instances, every
  row point within 57.0 um of each type);
- the floorplan-figures check fails its 5 clock tree items, as the
  clock_tree row of ``signoff/pending`` states: clk_core insertion
  3.797 ns (3.791 in run release_09), skew 0.719 ns (0.643), SRAM clock
  pin slew 0.421 ns (0.182), SRAM lead 0.685 to 0.865 ns (0.684 to
  0.846), clk_dec insertion 1.672 ns (1.694). This check estimates the
  parasitics from placement.

The views were written on each corner's SPEF.

3 Rev A1
========

The ECO mapped both changes onto 197 spares, timed its paths on an
extracted copy of its candidate, and fixed the two hold misses under its
margin of 0.05 ns with one spare ``mux2_1`` each, 199 spares in all:

.. code-block:: text

   path (fast corner, func)                             round 0     fix                 round 1
   g_channel[0].sample_valid to spare_555_sdfrbpq_1/D   −0.0050     spare_607_mux2_1    +0.0929
   g_channel[1].sample_valid to spare_526_sdfrbpq_1/D   +0.0165     spare_481_mux2_1    over +0.0929

Round 0 had 12 checks under their margins; after round 1 none, with the
ECO's own paths at setup +1.006 ns (slow) and hold +0.093 ns (fast) and
the tapped rev A0 nets at setup +0.833 ns and hold +0.087 ns. Every
instance stayed as in the base, and the GDS XORs clean against rev A0 on
the 10 layers below Metal1. The negative XOR, with one cell moved, failed
on 4 layers, as it must.

.. code-block:: text

   SIGNOFF PASS demod-a1: 30 passed; not applicable: rebuilt, levels, faults, record

Its equivalence check proved all 16 outputs, 8,701 registers and 2,812
macro inputs equal to the synthesised netlist of the patched RTL; the
frozen check found no change to the base layers, placement, clock tree,
ports, pins, pin order, outline or top layers, and its goals no cell
added, removed, resized or moved (599 nets rerouted). Lines 100% (983 of
983), branches 98.8% (333 of 337), mutants 28 of 30 and 19 of 20,
survivors 7, 30 and 97.

``make fifo-reset-a1`` passed every run, units 1 and 2 with seeds 1 to 4
and units 1 with seed 8 (0 violations each). The rev A1 views were
written.

4 Not Done
==========

The record check compared nothing here, since this run wrote the figures.
The release run of release 1.0.2, one uninterrupted ``make signoff`` in a
clean checkout of the commit that records these figures, at a checkout
path and home of other lengths, is a run of its own (run release_13).
