====================================================
Run power_01: Where the Clock Network's Power Goes
====================================================

1 Run
=====

Sign-off's power check ran alone (``signoff run signoff/demod.toml --only
power``) on the rev A0 final database of the long-path build of run
paths_01 (stock clock tree, flow of commit 092d075), at the typical corner
on the workload of ``test=workload``. ``scripts/clock_levels.tcl`` listed
the tree cells of the same database by clock, level and kind, and
``scripts/clock_power.py`` joined that list to sign-off's power per
instance (``power/instances.tsv``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 310 s
   figures: power_mw=151.22
   clock_power_mw 60.15, sequential 59.43, combinational 25.08, macros 6.57

2 Results
=========

The tree cells of the list draw 57.33 mW, and the tree builder's 420 dummy
loads (``clkload*``) the other 2.82 mW of ``clock_power_mw``:

.. code-block:: text

   part                        cells  internal switching    total  masters
   levels above the leaves      1074     18.46     12.87    31.33  1074 buf_16
   leaf cluster drivers         1051     16.63      7.28    23.91  1050 buf_16, 1 buf_8
   dummy loads                   420      2.82      0.00     2.82  116 buf_16, 108 inv_4, ...
   latency padding                61      1.24      0.30     1.54  61 buf_16
   memory taps                    10      0.10      0.10     0.20  10 buf_8
   port repeaters                  4      0.08      0.10     0.18  4 buf_16
   clock gates                    67      0.15      0.01     0.16  67 slgcp_1
   clock network                2687                        60.15

By level, clk_core's tree is 29 cells deep. Levels 16, 21 and 25 hold most
of the leaves (145, 358 and 411) and draw 6.54, 10.51 and 16.38 mW. The
levels behind the 64 reversal-row gates (26 to 29) draw 0.29 mW together,
since the workload seldom opens those gates. The 1,051 leaves drive 7.56
sinks on average, and each ``buf_16`` leaf draws 22.7 µW. Outside the clock
network, the 1,990 ``dlygate`` hold and delay cells draw 1.03 mW.

3 Outcome
=========

The specification's section 8.8 takes this breakdown and derives the
clock network budget of release 1.1 from it (30 mW, with ``buf_2`` or
``buf_4`` cluster drivers). The figures are for a build of the release
1.0.2 flow before its last fixes (runs fence_01 and route_18), whose
clock tree is the same stock tree.
