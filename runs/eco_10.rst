====================================================================
Runs eco_10 to eco_13 and signoff_08: Rev A1 Edges, Antennas and R13
====================================================================

1 Runs
======

Each ECO ran ``make eco`` on a fresh copy of the signed-off rev A0 database
(run post_04, signed off in run signoff_06), on four threads, in about 20
minutes, followed by ``signoff run signoff/demod_a1.toml --only
equiv,antenna,timing``. Runs eco_10 and eco_12 mapped the rev A1 patch that
applies ``INVERT`` per sample, runs eco_11 and eco_13 the patch of design
review R13, which holds a symbol's inversion for its second sample with a
second spare flop per channel. Run signoff_08 is the whole sign-off of
eco_13's database (``make signoff-a1 SIGNOFF_FLAGS=--record`` on a checkout
of commit a3fd4b1, which found the ECO current).

2 Causes and fixes
==================

Run eco_09 left 3 slew pins and 2 antenna nets. The hit gate of each pair of
muxes sat at the mean of its own inputs, 370 to 420 µm north of the muxes
beside the memory's loads, so a ``nor2_1`` drove both selects at 1.14 ns. The
first inverter of each INVERT read-back chain was anchored along the line
from the sample register, not from the gate that starts the chain, and stood
320 and 390 µm from it, which broke the antenna ratio on Metal3.

* Chain links are now spaced from the place of the gate before them, every
  110 µm. Every chain passed the antenna check from run eco_10 on.
* Each mux has a hit gate of its own, placed beside it (eco_10). The nand2
  that fed all six hits then drove 390 µm at 1.05 ns, and the nor2 before it
  0.94 ns, so in eco_12 the match and the tail are made beside the word's
  register and carried to each group of three hits through even chains of
  inverters.
* In eco_11 the R13 patch gave ``sample_second`` of channel 0 a ninth load.
  Both new muxes now read it through one inverter (eco_13).
* Channel 1's sample registers stand in two groups 770 µm apart, and one
  inverter drove six XORs across both at 0.98 ns (eco_09, eco_10). In eco_13
  the XORs are split at the widest gap, groups of more than six are halved,
  and each group has its own even chain from the inversion in use.

.. list-table:: Trials of runs eco_10 to eco_13
   :header-rows: 1
   :widths: 12 12 16 16 44

   * - Run
     - Spares
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Failing items
   * - eco_10
     - 158
     - +0.019
     - +0.069
     - 14 slew pins, worst ``spare_172_nor2_1/A`` 1.053 ns
   * - eco_11
     - 180
     - +0.019
     - +0.039
     - 7 slew pins (1.075 ns), fanout 9 on ``g_channel[0].sample_second``
   * - eco_12
     - 174
     - +0.019
     - +0.069
     - none
   * - eco_13
     - 196
     - +0.019
     - +0.041
     - none

Equivalence and the antenna check passed in all four. Each ECO routed to no
marker in five passes (eco_13: 951, 258, 256, 4, 0), kept every one of the
190,918 instances as in rev A0, and its GDS XORed clean below Metal1. In
eco_13 the worst slew on an ECO net is 0.859 ns (``eco_negative_n_1_1``,
limit 1.0 ns), read from the trial's slow-corner parasitics. Its worst hold,
+0.041 ns at the fast corner, is a new ECO path: channel 0's
``sample_valid`` through the held inversion's nand2 and mux into the D pin of
the spare flop ``spare_502_sdfrbpq_1``. The launching register is clocked
from the gated sample clock at 1.204 ns and the spare flop from the ungated
clk_core tree at 1.525 ns. The capture edge is thus 0.32 ns later than the
launch, against 0.29 ns of path delay, and the flop's negative hold time
(−0.10 ns) with the clock uncertainty leaves +0.041 ns.

3 Sign-off
==========

The whole sign-off of eco_13's database gave SIGNOFF PASS demod-a1 with 30
checks passed (rebuilt, levels, faults and record not applicable):

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  drc          3 of 3 items passed, 3696 s
    figures: setup_slack_ns=0.018956 hold_slack_ns=0.040845 power_mw=151.32
    SIGNOFF PASS demod-a1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off of rev A1, runs signoff_07 and signoff_08
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff_07 (eco_08)
     - signoff_08 (eco_13)
   * - Setup WNS, slow
     - −0.256 ns
     - +0.019 ns
   * - Hold WNS, fast
     - +0.069 ns
     - +0.041 ns
   * - Slew pins over the limit
     - 3
     - 0
   * - Antenna nets
     - 3
     - 0
   * - Equivalence
     - pass
     - pass, 8,683 registers and 16 outputs
   * - Frozen layers, placement, clock tree
     - 0 changes
     - 0 changes, 590 nets rerouted
   * - Bench, coverage, mutants
     - 12 runs, 100% / 98.8%, 27 of 30
     - 12 runs, 100% / 98.8%, 27 of 30 and 17 of 20
   * - DRC (862 rules), LVS
     - clean
     - clean
   * - IR drop VSS / VDD, power
     - 0.24% / 0.19%, 151.3 mW
     - 0.24% / 0.19%, 151.3 mW

The XOR of eco_13's GDS against rev A0 below Metal1 (``make a1-xor``) read:

::

    XOR of build/a1/6_final.gds against build/a0/6_final.gds, cell demod, below Metal1
       1/0   Activ.drawing            yes   yes        0        0.000  clean
       5/0   GatPoly.drawing          yes   yes        0        0.000  clean
       6/0   Cont.drawing             yes   yes        0        0.000  clean
      ...    (10 layers, every one clean)
    GDS XOR PASS: 10 layers compared, none differs
    spares_used: 196 spares in eco/a1_spares.txt

The same make target wrote rev A1's hand-off views, and the XOR of a copy of
the rev A1 GDS with one cell moved failed on 4 of 10 layers, as it must.

4 Open
======

The chains cost spare inverters: eco_13 took 196 spares against 140 in
eco_09, and some links stood up to 171 µm from their aim where the nearest
inverters were taken. The per-sample patch of eco_12 was not signed off,
since its whole sign-off was stopped for that of eco_13.
