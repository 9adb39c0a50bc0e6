=========================================================
Runs eco_08 and signoff_07: Rev A1 on the Release Database
=========================================================

1 Runs
======

``make signoff-a1 SIGNOFF_FLAGS=--record`` ran on a checkout of commit
8bff5b2 with the final rev A0 database of run post_04 (signed off in run
signoff_06) as its base. It synthesised the patched RTL, ran the ECO
(run eco_08, four threads, 26 minutes), compared the GDS with rev A0's,
listed the spares used, and ran the whole sign-off of ``demod-a1`` (run
signoff_07).

2 Results
=========

The ECO used 135 spares, tied 66 inputs again, touched 356 nets, and routed
to no marker in five passes (823, 265, 241, 2, 0). Every one of the 190,918
instances is as in rev A0, and the XOR found no layer below Metal1 that
differs:

::

    GDS XOR PASS: 10 layers compared, none differs
    spares_used: 135 spares in eco/a1_spares.txt

Sign-off passed equivalence, the frozen layers, the bench, coverage,
clocks, routing and the checks listed in section 3, and failed three
classes:

::

    fail setup/func/slow_1p08V_125C: -0.25574 ns (at least 0),
         u_merge.limit[0]$_DFFE_PN1P_/Q to u_fifo.memory[109]$_DFFE_PP_/D;
         24 of 19494 endpoints miss, by 4.256 ns in all
    fail slew/func/slow_1p08V_125C: 3 pins over; worst spare_86_mux2_1/S 1.106 ns (at most 1)
    fail nets: 3 nets break an antenna rule: eco_invert_n_0 on Metal3 at spare_506_inv_1/A
         (ratio 266.64), eco_not_address_2_0 on Metal3 at spare_507_inv_1/A (ratio 322.77),
         eco_level_n_1 on Metal4

The setup misses run from the merge's limit register through the chain
that makes ~(-L): each stage is a spare of the smallest drive in a
different spare cluster, since a cluster holds one cell of each type and
the clusters stand about 60 µm apart, so every stage drives a long wire
(0.5 to 0.9 ns a stage):

::

     1  121.8004    0.6236    0.5632    4.4048 v spare_282_inv_1/Y (sg13g2_inv_1)
     7  104.0112    0.7146    0.8923    5.2971 ^ spare_55_inv_1/Y (sg13g2_inv_1)
     3   48.1128    0.5620    0.7416    6.0387 v spare_55_nand2_1/Y (sg13g2_nand2_1)
     ...
     1   36.2246    0.5343    0.6735    8.5223 ^ spare_85_xor2_1/X (sg13g2_xor2_1)
     2   33.7835    0.2313    0.4735    8.9958 ^ spare_122_mux2_1/X (sg13g2_mux2_1)

On the post_03 database the same correction with shorter anchoring met
setup (run eco_07), so the margin is small either way. The antenna nets are
the first segments of the inverter chains of channel 0, still over the
ratio at 150 µm a segment, and one level net.

3 Sign-off
==========

The verdict was SIGNOFF FAIL demod-a1: 27 checks passed, among them
equivalence (16 of 16 outputs), the frozen layers and placement (0 changes),
the bench (12 runs), coverage (100% lines, 98.8% branches), mutants (27 of
30, 17 of 20 in control), gate-level simulation, clocks, routing, DRC, LVS,
IR drop (0.24% and 0.19%) and power (151.3 mW); antenna, slack and
electrical failed as given above.

4 Trial eco_09
==============

The ECO of the next commit makes -L as the LLR plus one from the word's own
bits beside the memory (where a hit applies, the LLR is −(L+1)), and keeps
both inverters of each limit pair beside the limit register, so the limit
now feeds only the compare. ``make eco`` on a copy of the same base
(140 spares, routed to no marker, every instance as in rev A0) and
``signoff run signoff/demod_a1.toml --only equiv,antenna,timing`` gave:

::

    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    fail slew/func/slow_1p08V_125C: 3 pins over; worst spare_86_mux2_1/S 1.14 ns (at most 1)
    fail nets: eco_not_address_2_0 and eco_invert_n_0 over the antenna ratio
    figures: setup_slack_ns=0.019131 hold_slack_ns=0.069076

Setup is met with the margin of rev A0 (+0.019 ns). The hit nets still
drive two muxes each across the memory at 1.14 ns, and the first segment
of channel 0's two inverter chains still breaks the antenna ratio. The
rest of the sign-off was not run on this trial.

5 Next
======

The hit nets need one gate for each mux or a mux placed with its hit, and
the chains' first segment must leave the spare on an upper layer or meet a
second gate input, before rev A1 goes through a whole sign-off again.
