==========================================================
Runs signoff_05 and signoff_06: Sign-off of Rev A0, Release
==========================================================

1 Runs
======

``make signoff-a0 SIGNOFF_FLAGS=--record`` ran twice on the build whose last
stage is the second repair round of run post_04: first on a checkout of
commit a6e3c6e (signoff_05), then on a checkout of commit ac833fd
(signoff_06), which removes the three rows of the pending list that
signoff_05 found closed. Make found every stage current both times. Each
run took the whole sign-off in both modes at the slow, typical and fast
corners, the hand-off views and the own checks, in about 70 minutes, of
which DRC took 57.

2 Results
=========

Run signoff_05 passed every check but reported the three pending rows with
nothing left to cover:

::

    fail pending/*: nothing fails under the pending row demod:slack: remove the row
    fail pending/*: nothing fails under the pending row demod:electrical: remove the row
    fail pending/*: nothing fails under the pending row demod:clocks: remove the row
    SIGNOFF FAIL demod-a0 (not signed off): 26 passed; failed: slack, clocks, electrical

Run signoff_06, with those rows removed, gave:

::

    SIGNOFF PASS demod-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Runs signoff_04 and signoff_06
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff_04 (post_02)
     - signoff_06 (post_04)
   * - Setup WNS, slow
     - −0.057 ns, 2 endpoints
     - +0.019 ns
   * - Hold WNS
     - +0.069 ns
     - +0.069 ns
   * - Slew misses, slow
     - 27
     - none (worst 0.977 ns against 1.0)
   * - clk_core and clk_dec port register skew, slow
     - 0.577 ns and within 0.5 ns
     - 0.456 ns and 0.482 ns
   * - Clock pin slew, typical
     - 170.6 ps
     - 135.3 ps
   * - Antennas, routing, DRC, LVS
     - clean
     - clean
   * - IR drop, VSS and VDD
     - 0.24% and 0.19%
     - 0.24% and 0.19%
   * - Power
     - 151.2 mW
     - 151.2 mW
   * - Placed cells (sign-off's count)
     - 73,655
     - 73,916

The mean register clock arrival, from which the port budgets count, is
3.239 ns for clk_core and 1.597 ns for clk_dec at the slow corner (2.090 and
1.021 ns at typical, 1.453 and 0.703 ns at fast). The figures are in
``runs/signoff.csv``.

The own checks passed on the final netlist and database (scan shift through
8 chains, the four-state reset check, the FIFO reset check at four seeds,
utilization 46.0% at the start and 57.8% final, spare coverage within
54.4 µm at 6.32% of 73,721 instances) except the floorplan figures, which
hold the clock trees to the targets of the specification, section 7.3: the
stock tree gives clk_core 3.785 ns of insertion and 0.661 ns of spread, and
clk_dec 1.924 ns and 1.204 ns (estimated from placement), so 7 items fail.
