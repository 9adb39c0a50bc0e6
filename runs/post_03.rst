====================================================
Run post_03: Second Repair Round on post_02
====================================================

1 Run
=====

``make repair-round`` (flow of commit 2a7788f, four threads) ran ``flow/repair_round.tcl`` on the database
of run post_02, with the SPEF that the first round extracted from its own
result. The first round's buffers had no wire when it repaired them
(EST-0027), and this round reads them extracted. It moves clock sinks over
the port-skew or clock-slew limits, repairs slew, setup and hold, reroutes
the changed nets, runs the antenna rounds and fills. It took 36 minutes.
``signoff run signoff/demod.toml --only timing`` then judged the finished
database (run folder ``r2-timing``, not recorded in ``runs/signoff.csv``).

2 Cause
=======

Run signoff_04 left three classes. The two setup misses of the ACS loop run
through weak gates that drive long wires (``_139653_`` an o21ai_1 into
30 fF with a 0.49 ns edge, ``_139880_`` an o21ai_1 into 45 fF with
0.70 ns), which the first round had not seen with their wires. The clock
misses were all on spare flops and on the clk_dec reset synchroniser:

::

    spare_96_sdfrbpq_1 at (63.84,154.98) leaf clknet_leaf_3_clk_core_regs, 3.809 ns (mean 3.231)
    spare_588_sdfrbpq_1 at (3336.0,858.06) on clknet_7_122_0_clk_core_regs, driver at (3227.52,567.0), slew 0.205 ns
    u_dec_reset.u_release.stage1 at (10.56,778.68) on net26646, driver wire26654 at (995.52,510.3), slew 0.198 ns

The spare flops at the ends of the scan chains sit on late leaves at the
west edge, spare_588 hangs from a branch buffer 300 µm away, and the clk_dec
reset synchroniser, placed beside its reset pin, is fed by one buffer from
1 mm.

3 Fix
=====

Each register on a port whose clock arrives more than 0.35 ns from its
clock's mean, and each register whose clock pin has a slower edge than
0.15 ns at the slow corner, moves to a tap of its own tree within
150 µm that has room under the fanout limit of 8. A register on a port takes
the tap nearest the mean, any other the tap nearest its present arrival.
Where no tap is in reach and the edge is too slow, the register gets a
clock buffer of its own beside it. Repair then ran as in the first round.

4 Results
=========

Fifteen sinks were listed: spare_96, spare_68 and spare_195 moved to a
level-5 tap near the mean (3.257 ns), spare_588, spare_548, spare_599 and
spare_490 to nearby taps, four ddc1 input registers and one FIFO write
register to leaves 50 to 131 µm away, and both clk_dec reset synchroniser
flops got a buffer. Repair resized 3 and 23 instances, inserted 6 buffers
for slew and 27 for hold, and 6 diodes, and rerouted 181 nets. The detailed
route ended with no marker (1125, 393, 352, 1, 0), and one antenna round
left no net over the ratio.

.. list-table:: Runs post_02 and post_03
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - post_02 (signoff_04)
     - post_03
   * - Setup WNS, flow's extraction, slow
     - −0.217 ns
     - −0.139 ns
   * - Setup WNS, sign-off, slow
     - −0.057 ns, 2 endpoints
     - +0.019 ns
   * - Hold WNS, sign-off
     - +0.069 ns
     - +0.066 ns
   * - clk_core port register skew, slow
     - 0.577 ns
     - 0.461 ns
   * - clk_dec port register skew, slow
     - within 0.5 ns
     - 0.692 ns (u_dec_reset.released)
   * - Clock pin slew, typical
     - 170.6 ps, 3 pins over
     - 86.3 ps
   * - Slew misses, slow
     - 27 pins
     - 15 pins (A_ADDR[4] 0.767 ns, A_DIN[52] 0.693 ns)

The buffer of its own made u_dec_reset.released, which is on a port, 0.69 ns
late on the clk_dec mean. The remaining slew misses are SRAM inputs only.
The repair buffered the alpha memory's address net, but its new buffer had
no wire, so A_ADDR[4] was left at 0.767 ns once routed.

5 Next
======

Commit 49f29b2 keeps registers on ports out of the clock-sink buffers and
sets the slow-corner threshold to 0.17 ns (150 ps at the typical corner over
the ratio of the two corners' slews at spare_588, 170.6 and 205 ps). Commits
b546867 and a6e3c6e give each SRAM input slower than 0.5 ns a buffer
beside its pin, judged ahead of repair_design. Run post_04 has both.

6 Not Checked
=============

DRC, LVS, antennas, IR drop and the function checks of the sign-off were
not run on this database.
