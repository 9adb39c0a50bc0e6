==========================================================
Run post_04: Second Repair Round on post_02, Release
==========================================================

1 Run
=====

``make repair-round`` (flow of commit a6e3c6e, four threads) ran
``flow/repair_round.tcl`` on the database of run post_02, as in run post_03
with its two fixes: a register on a port gets no clock-sink buffer, and each
SRAM input slower than 0.5 ns at the slow corner gets a buffer beside its
pin, judged ahead of repair_design. The round took 37 minutes, and
``make finish`` wrote the GDS of rev A0 from it.

2 Results
=========

Sixteen clock sinks were listed. The three spare flops at the west ends of
the scan chains moved to a level-5 tap at 3.257 ns, spare_588 and spare_548
to taps within 126 µm, four ddc1 input registers, a sample-buffer write
register and spare_321 to leaves within 131 µm, and the clk_dec reset
synchroniser's first flop got a buffer of its own. u_dec_reset.released, on
a port 0.485 ns after the clk_dec mean, kept its clock. Thirty-three SRAM
inputs were buffered:

::

    memory pin: g_unit[0].u_fb.u_alpha_high.u_macro/A_ADDR[4]                 0.834 ns
    memory pin: g_channel[1].u_buffer.g_bank[2].u_sram.u_macro/A_DIN[52]      0.699 ns
    memory pins: 33 buffered

Repair then resized 3 and 23 instances, inserted 5 buffers for slew and 27
for hold, and 5 diodes, and rerouted 226 nets. The detailed route ended with
no marker (1450, 370, 329, 1, 0), and no antenna round was needed. The
flow's own extraction read the worst setup slack at −0.138 ns, with no slew
or capacitance miss left.

.. list-table:: Runs post_02, post_03 and post_04 at sign-off
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - post_02 (signoff_04)
     - post_03 (timing only)
     - post_04 (signoff_05)
   * - Setup WNS, slow
     - −0.057 ns
     - +0.019 ns
     - +0.019 ns
   * - Slew misses, slow
     - 27 pins
     - 15 pins
     - none (worst 0.977 ns against 1.0)
   * - clk_core port register skew, slow
     - 0.577 ns
     - 0.461 ns
     - 0.456 ns
   * - clk_dec port register skew, slow
     - within 0.5 ns
     - 0.692 ns
     - 0.482 ns
   * - Clock pin slew, typical
     - 170.6 ps
     - 86.3 ps
     - 135.3 ps

3 Not Checked
=============

The largest displacement in legalisation was 72.3 µm, for a repair cell
that is not named in the log; the cells that moved were not listed. The
own floorplan-figures check still fails against the own tree's targets, as
before.
