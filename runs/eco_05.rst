==============================================================
Runs eco_05 to eco_07: Rev A1 ECO Behind the Write Register
==============================================================

1 Runs
======

Both ran ``make eco`` (four threads) on the final database of run post_03,
and ``signoff run signoff/demod_a1.toml --only equiv,antenna,timing`` (with
frozen, structure and crossings in eco_05) judged each result. Run eco_05
took commit 45c7609: the clip correction between the FIFO's write register
and its memory, with both channels' limits held in ten spare flops (the
limit of the merge's open window or else each channel's clip level). Run
eco_06 took the same patch with three changes to the mapping that were not
committed: the read-back of ``INVERT`` anchored beside each channel's
response register, with the address decoded again there from the address
nets and the invert bit carried by a chain of inverters, one for each
400 µm; each LLR's hit made twice; and each limit bit taken through an
inverter pair.

2 Results
=========

Both routed to no marker, passed equivalence and kept every instance as in
the base. The FIFO's paths met timing in both.

.. list-table:: Runs eco_05 and eco_06
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - eco_05
     - eco_06
   * - Spares used
     - 133
     - 147
   * - Setup WNS, slow
     - −2.859 ns (6 endpoints)
     - −0.086 ns (5 endpoints)
   * - Worst path
     - hold net to ``g_channel[0].u_regs.response_data[0]`` through three
       spares 0.3 to 0.7 mm apart
     - ``clip_level[3]`` to ``u_fifo.write_data[7]``
   * - Slew misses, slow
     - 44 pins (worst 1.685 ns)
     - 51 pins (worst 2.109 ns)
   * - Antenna nets
     - 7
     - 7

In eco_05 the read-back gates of channel 0 stood between the invert flop at
x = 1,070 µm and the response register at x = 2,438 µm, each driving a long
wire:

::

     5  169.5814    1.5708    1.2667    7.9079 v _169462_/Y (sg13g2_nand2_1)
     1   84.8372    1.2307    1.5200    9.4279 ^ spare_466_nor2_1/Y (sg13g2_nor2_1)
     1  167.9968    1.6790    1.8897   11.3176 v spare_506_nand2_1/Y (sg13g2_nand2_1)
     1   71.5142    0.7844    1.1766   12.4942 ^ spare_471_nand2_1/Y (sg13g2_nand2_1)

Anchored beside the register (eco_06), the read-back met timing, but the
address nets, which the base already runs from the input register to the
configuration registers 1.4 mm away, were routed again with one more load
each and reached 333 fF and a 2.1 ns edge on ``packet_address[3]``. The
ten limit flops took their clip levels from the channel's configuration
registers, 1.2 mm from the merge (channel 0's at x = 1,240 µm), and the
extra branch on ``clip_level[3]`` slowed the merge's own clip into the write
register by about 0.1 ns.

3 Fix
=====

The merge's ``limit`` register holds, at the edge where a word enters the
memory, exactly the level that clipped it: a window's first beat loads it
with the clip level it was clipped with, and it stays for the window's
other beats. The correction therefore reads ``limit`` directly, beside the
FIFO, and needs no flops and no clip level. The address decode of the write
joins the invert bit in a chain of inverters to the response register, so
that the address nets keep their loads. Run eco_07 took both, with the
patch and mapping of commit 8bff5b2 except for the three changes below, on
the same database.

4 Run eco_07
============

Run eco_07 used 119 spares, routed to no marker, passed equivalence and met
setup and hold at every corner (39 of 39 slack items). Three classes were
left:

::

    fail slew/func/slow_1p08V_125C: 22 pins over; worst spare_123_mux2_1/A1 1.246 ns (at most 1)
    fail nets: 3 nets break an antenna rule: eco_invert_n_0 on Metal3 at spare_509_inv_1/A
         (ratio 445.04, at most 200.00), eco_not_address_2_0 on Metal3 at spare_508_inv_1/A
         (ratio 379.46), clknet_4_11_0_clk_dec on Metal3 at u_fifo.spare_word[7]$_DFFE_PP_/CLK (ratio 215.98)

Fifteen of the slew pins were the SRAM inputs of the post_03 database, which
post_04 buffers. The other seven were ECO nets: one spare xor2 making a bit
of ~(-L) for both LLRs' muxes 450 µm apart (1.25 ns), and the hit nets of
three muxes each (1.08 ns). The antenna nets were the first 400 µm segment
of each inverter chain of channel 0, and a clk_dec tree net that was routed
again only because it crossed a used spare. Commit 8bff5b2 places the level
logic at the middle of the memory's loads, gives each LLR its own ~(-L) and
three hits of two muxes, shortens the chains' segments to 150 µm, and
reroutes only the touched nets.

5 Not Checked
=============

DRC, LVS, IR drop, power and the function checks were not run on these
databases.
