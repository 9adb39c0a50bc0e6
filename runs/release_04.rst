======================================================
Run release_04: Closing Round Mended, Figures Recorded
======================================================

1 Run
=====

Builds A and B of run release_03 were moved to commit 1071e9a, which
changes the closing round's script alone (run release_03, section 3), and
make started again in both with the same environment. Make found every
stage up to the second repair round current by its digest in both builds.
Build B ran the closing round and the finish. Build A ran ``make signoff
SIGNOFF_FLAGS=--record``, which took 75 minutes: the closing round, the
finish, and both sign-offs with their views and own checks. Only one
build ran the sign-offs, since four sign-off runs at once had run the
machine out of memory in run release_03.

The figures therefore come from builds that went on across a change of
commit after their second repair round. A clean checkout of the commit
that records them builds the same stages from the same inputs, and has
not yet been run.

2 Repeat
========

The closing round and the final database gave the same digests in both
builds, so every stage of commit 1071e9a repeated.

.. code-block:: text

   5_4_repair         be5e9fa4fbbd     be5e9fa4fbbd     same
   5_5_closing        e40cd128e2d8     e40cd128e2d8     same
   6_final            3491fa202f30     3491fa202f30     same
   STAGE DIGESTS SAME

The closing round moved 5 port registers to nearer taps, sized up 18 slew
drivers and buffered 6, rerouted 152 nets, ran one antenna round and
ended at 0 router markers. The flow's extraction then read setup
−0.065 ns and hold +0.003 ns, with 0 slew or capacitance violators.

3 Sign-Off
==========

.. code-block:: text

   SIGNOFF PASS demod-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS demod-a1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote 16 figures of each revision to ``runs/signoff.csv``
and compared nothing, as ``--record`` does. Once the figures were committed
(commit 2dd14a0), rev A0's sign-off ran again in build A's checkout of that
commit, on the same database and without ``--record``, and its record
check compared them:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS demod-a0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Rev A1's sign-off was not run again. The table gives the figures
against those of run release_02.

.. list-table:: Recorded figures, rev A0
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - release_02
     - release_04
   * - Setup WNS (ns)
     - +0.120
     - +0.138
   * - Hold WNS (ns)
     - +0.077
     - +0.070
   * - Timed endpoints
     - 41,644
     - 41,642
   * - Endpoints under exceptions
     - 2,800
     - 2,796
   * - Cell area (µm²)
     - 1,292,070
     - 1,285,350
   * - Wire length (mm)
     - 4,658
     - 4,356
   * - Power (mW)
     - 151.2
     - 149.3

Rev A0's worst setup path is ``g_unit[0].u_fb.metric[104]`` to
``metric[44]``, and its worst hold path ``scan_in[2]`` to
``spare_372_sdfrbpq_1/SCD`` at the fast corner. Port registers lie within
0.334 ns of the clk_core mean and 0.011 ns of the clk_dec mean, and the
worst clock pin slew is 95.2 ps at typical. IR drop is 0.27% on VSS and
0.20% on VDD. DRC ran 862 rules clean, and LVS compared 190,600 instances.
Rev A1 gives setup +0.139 ns and hold +0.058 ns, the frozen table 0 changes,
equivalence on 8,683 registers, and an XOR clean below Metal1, with 194
spares (``eco/a1_spares.txt``).

4 Own Checks
============

The scan shift (8 chains, 1,583 shifts), the four-state reset check, the
FIFO reset check on four seeds and the spare coverage (6.36% of 73,253
instances) passed on the final netlist and database. The floorplan-figures
check failed 5 items, so ``make signoff`` ended with an error, as the
clock_tree row of ``signoff/pending`` states:

.. code-block:: text

   FAIL clk_core insertion delay 3.790 ns mean, 3.455 to 4.098 ns over 9286 flops (limit 2.50)
   FAIL clk_core skew            0.643 ns (limit 0.20)
   FAIL clk_core clock pin slew  0.181 ns at g_unit[0].u_fb.u_alpha_high.u_macro/A_CLK (limit 0.15)
   FAIL clk_core SRAM lead       0.680 to 0.850 ns ahead of the flop mean at 10 SRAMs (limits 0.60 to 0.80)
   FAIL clk_dec insertion delay  1.694 ns mean, 1.689 to 1.702 ns over 59 flops (limit 1.60)
   ok   clk_dec skew             0.013 ns (limit 0.10)
   ok   clk_dec clock pin slew   0.037 ns at llr_chan$_DFFE_PN0P_/CLK (limit 0.15)

With the reset synchronizers beside the LLR pins, clk_dec's spread fell from
1.204 ns (run release_02) to 0.013 ns and its worst clock pin slew from
0.437 ns to 0.037 ns. Its insertion delay fell from 1.924 ns to 1.694 ns
and still misses the 1.60 ns target, since the clock pin is on the west
edge and every clk_dec register is in the south gap. The synchronizers sit
at x = 2,355 to 2,394 µm, y = 98 to 106 µm, beside the FIFO's memory
(x = 1,873 to 2,357 µm). ``u_core_reset`` moved by itself from the west
pins to (2,343, 548) µm.
