=======================================
Run signoff_01: First Whole Sign-off Run
=======================================

1 Run
=====

``signoff run signoff/demod.toml --record`` ran on the final database,
netlist and GDS of run route_04 (RTL of commit 24ace0f, flow of commit
b7e7725), in modes ``func`` and ``shift`` at the slow, typical and fast
corners, with 10 jobs. The project's own checks ran on the same netlist and
database with ``make own-checks``.

2 Results
=========

The checks and their results are listed below. Every failed check stands in
``signoff/pending`` with its figure and cause.

.. list-table:: Sign-off checks of run signoff_01
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, placement, grid, crossings, equiv, macros, parasitics, corners, exceptions, constrained, sdc
     - Pass
     - Equivalence compared with ``scan_en`` = 0
   * - bench, gatesim
     - Pass
     - 10 runs on the RTL, and on the synthesised and final netlists from
       four starts each
   * - coverage, mutants
     - Pass
     - 100% lines, 98.9% branches; 26 of 30 and 17 of 20 mutants caught
   * - power, ir
     - Pass
     - Static drop with ideal supplies on the TopMetal1 pins
   * - slack
     - Fail
     - Setup −3.668 ns on 811 endpoints, recovery −0.203 ns on 32 and
       ``scan_out[6]`` −0.328 ns, all at the slow corner; hold met
   * - electrical
     - Fail
     - 459 slew and 131 capacitance misses at the slow corner, worst
       5.08 ns and 522 fF
   * - clocks
     - Fail
     - One spare flop's clock pin at 156 ps slew at the typical corner
   * - antenna
     - Fail
     - 4 nets over the ratio, worst 489 against 200
   * - routing
     - Fail
     - 183 rule violations and 80 shorts beside the memories' pin edges
   * - rtl
     - Fail
     - 762 of 8,192 registers differ from the RTL over random cycles
   * - lvs
     - Fail
     - 3 shorts
   * - drc
     - Not finished
     - The kit's decks were still running when this record was written, so
       the run gave no verdict and wrote no ``runs/signoff.csv``

3 Diagnosis
===========

The setup and electrical misses sit on the long nets of the bank columns,
where sign-off's extraction read loads far above the global-route
estimate on which the last repair was made, for example 118 fF on
``g_channel[1].u_buffer.request2_valid`` and 167 fF on the ``nand2_1``
after it, on the worst path:

::

    g_channel[1].u_buffer.request2_valid$_DFF_PN0_/Q  118.1 fF  slew 0.749
    _143722_/Y (sg13g2_nand2_1)                       167.1 fF  slew 1.568
    _147642_/Y (sg13g2_a22oi_1)                       125.5 fF  slew 1.764
    ...
    slack (VIOLATED)                                  -3.668 ns

The flow has no repair on extracted parasitics after detailed routing, and
the detailed route was capped with markers left. The routing, LVS and
antenna misses come from the same capped route (run route_04). The
``rtl`` mismatch has not been analysed: gate-level simulation of every
bench run passes on the same netlist.

4 Own Checks
============

The own checks passed on the final netlist and database: scan shift through
all 8 chains (7 of 1,243 or 1,244 flops, 1 of 53), the four-state reset
check, starting utilisation 46.0% and final 56.4%, 669 spare clusters
(6.94% of instances, farthest point 55.4 µm), clk_core insertion 2.943 ns
with 0.300 ns skew, clk_dec 1.094 ns with 0.026 ns skew, and the SRAM
clocks 0.823 to 0.901 ns ahead of the flop mean, all at the slow corner.
