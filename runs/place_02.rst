======================================================
Run place_02: Exceptions Lost in Scan Replacement
======================================================

1 Run
=====

This run was the first with the changes of place_01: free test pins during
repair, shared ties, ``repair_timing -setup`` and the core margin. It was
stopped by hand during ``repair_timing`` and gave no placed database, only the
checkpoint written after ``repair_design``.

2 Failure
=========

The placement script read the SDC right after the floorplan database and
before scan replacement. Scan replacement destroys each flop and builds its
scan twin under the same name, so every exception that named a flop or one of
its pins lost its objects: the bounds on the FIFO words and on the first
stages of the Gray-pointer synchronizers. The clock crossings into clk_dec
were then timed as synchronous paths on unrelated edges::

    [WARNING STA-1010] No common period was found between clocks clk_core and clk_dec.
    llr_data[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)  199.39  201.58   -2.19 (VIOLATED)

``repair_timing`` had no iteration cap. It brought the worst slack from
−3.93 ns to −2.12 ns in 1,035 iterations and then spent the next 1,365 on the
false crossing ``u_fifo.memory`` to ``llr_data[0]`` without any gain, at
which point the run was stopped.

3 Fix
=====

The placement script now reads the SDC after scan replacement, and the
checkpoint read again with the SDC (as the later stages do) shows clk_dec met
with 1.93 ns of slack. The settings of ``repair_timing`` were chosen on this
checkpoint in place_03.

.. list-table:: clk_dec before and after the fix, on the same checkpoint
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SDC before scan replacement
     - SDC after scan replacement
   * - clk_dec worst slack
     - −2.19 ns
     - +1.93 ns
   * - clk_core worst slack
     - −3.93 ns
     - −3.93 ns
