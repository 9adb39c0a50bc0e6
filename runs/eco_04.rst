=====================================================
Run eco_04: Rev A1 ECO on post_03, Setup Missed
=====================================================

1 Run
=====

``make eco`` (flow of commit 9b5f6c0, four threads) ran the rev A1 ECO of
run eco_03 on the final database of run post_03, and
``signoff run signoff/demod_a1.toml --only
equiv,frozen,placement,routing,antenna,lvs,timing,structure,crossings,macros,grid``
judged the result (run folder ``a1-trial``). It was the first reading of
rev A1's timing.

2 Results
=========

The ECO used 108 spares, tied 10 inputs again, and routed to no marker. One
touched net stayed over the antenna ratio in OpenROAD's check
(``eco_read_2_0``). Equivalence, the frozen layers, routing and the macro and
grid checks passed. Setup failed by far:

::

    fail setup/func/slow_1p08V_125C: -6.4537 ns (at least 0),
         u_merge.next_ticket[1]$_DFFE_PN0P_/Q to u_fifo.write_data[8]$_DFFE_PP_/D;
         14 of 19494 endpoints miss, by 76.82 ns in all
    fail setup/func/typ_1p20V_25C: -0.94984 ns (at least 0); 12 of 19494 endpoints miss

The path reaches the beat's channel bit of the write register's D net at
8.99 ns, where rev A0 leaves it about 0.6 ns. Change 1 then adds the level
multiplexers selected by that bit, the compare and the output multiplexer on
spare cells of the smallest drive, and the tapped nets gain long branches:

::

     6  209.1692    2.6613    2.0810   11.0747 ^ _209974_/Y (sg13g2_a21oi_1)
     1  107.1718    0.6873    1.2054   12.2801 ^ spare_397_mux2_1/X (sg13g2_mux2_1)
     ...
     6  139.3192    1.7729    1.5068   15.6417 ^ spare_245_nor2_1/Y (sg13g2_nor2_1)
     1   38.6829    0.2323    0.7439   16.3855 v spare_247_mux2_1/X (sg13g2_mux2_1)

No placement of the spares can bring five levels of logic into 0.6 ns at the
slow corner. The clk_dec port register skew also failed (0.692 ns), from
the clock-sink buffer of post_03, as on rev A0.

3 Fix
=====

The correction moves behind the write register. ``eco/a1_rtl.patch`` leaves
the clip of ``llr_merge`` as in rev A0, passes each channel's limit for the
next beat to the FIFO, which registers both beside the word, and stores −L
in place of −(L+1) on the way from the write register into the memory
(Claystone-DMD Demodulator: Specification, section 10.1). ``flow/eco.tcl``
maps the limit registers onto ten spare flops and the correction onto the
memory's side of the write register, where the path has most of a cycle to
spare. The result is in run eco_05.

4 Not Checked
=============

DRC, IR drop, power and the function checks of rev A1 were not run on this
database.
