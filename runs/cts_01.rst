==========================================
Run cts_01: Clock Trees and SRAM Clock Lead
==========================================

1 Run
=====

``flow/cts.tcl`` ran on the place_06 database (commit 2d792cc with the
place_06 changes) with both corners loaded. It took 5 min 7 s on 8 threads of
a shared machine, of which the reports took about 1 min 30 s.

The ten SRAM clock pins were taken off ``clk_core`` before the tree was
built. The tree builder then made one register tree for ``clk_core`` with
the 67 clock gates on a tree of their own, a subtree under each gate, and a
tree for ``clk_dec``, all with clusters of at most 8 sinks, 100 µm between
buffers and ``buf_2`` to ``buf_16``. It inserted 55 delay buffers to balance
the gated branches.

Each SRAM was then given a ``buf_8`` of its own, driven from the ungated
``clk_core`` tree net whose arrival at the slow corner, plus 0.12 ns for the
buffer, came nearest the register mean less 0.7 ns, among the nets with
fewer than 8 loads:

::

    register mean at slow 2.881 ns, memory target 2.181 ns, 575 candidate nets
    g_channel[0].u_buffer.g_bank[0]  tap on clknet_2_1_1_clk_core_regs    458 um away
    g_unit[0].u_fb.u_alpha_high      tap on delaynet_51_clk_core         1066 um away

The constraints were read again on the built tree, ``repair_timing`` ran for
setup with a 0.15 ns margin and for hold with a 0.04 ns margin at both
corners, and the design was legalised.

2 Figures
=========

The figures below use placement parasitics. Hold at place_06 was read with
ideal clocks and before any hold repair.

.. list-table:: place_06 and cts_01
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place_06
     - cts_01
   * - Setup WNS / TNS, slow
     - +0.289 ns / 0
     - +0.151 ns / 0
   * - Setup WNS / TNS, fast
     - not read
     - +1.231 ns / 0
   * - Hold WNS / TNS, slow
     - −0.679 ns
     - +0.087 ns / 0
   * - Hold WNS / TNS, fast
     - not read
     - +0.037 ns / 0
   * - Hold endpoints repaired
     - none
     - 845, with 841 delay cells
   * - Instances
     - 63,476
     - 66,864
   * - Standard-cell area
     - 1.058 mm²
     - 1.175 mm²
   * - Utilisation
     - 52.8%
     - 56.1%

Setup repair found 29 endpoints within the margin and closed them with 12
buffers and 3 resized cells. Hold repair started from −0.161 ns at the slow
corner, worst at ``g_channel[1].packet_data[3]``.

The register arrivals, memories left out, are the midpoint of the early and
late latency of each register's clock pin:

::

    clock      corner     mean      min      max   spread
    clk_core   slow      2.873    2.702    3.120    0.418
    clk_core   fast      1.324    1.245    1.438    0.192
    clk_dec    slow      0.867    0.865    0.869    0.004
    clk_dec    fast      0.451    0.449    0.453    0.004

The latest registers are the reversal-buffer rows behind their row clock
gates. Every register stays within 0.3 ns of the mean at both corners.

The SRAM clock lead and the hold at the SRAM inputs came out as follows.
Delay cells are those that hold repair put between an SRAM input and its
driver. The buffers in that column are from placement's electrical repair.

::

    memory                                lead_slow lead_fast hold_slow hold_fast delay buffer
    g_channel[0].u_buffer.g_bank[0]           0.811     0.396      0.09      0.05     0     15
    g_channel[0].u_buffer.g_bank[1]           0.817     0.399      0.31      0.15     1     79
    g_channel[0].u_buffer.g_bank[2]           0.799     0.389      0.29      0.14     1     79
    g_channel[0].u_buffer.g_bank[3]           0.792     0.385      0.28      0.14     1     79
    g_channel[1].u_buffer.g_bank[0]           0.821     0.400      0.11      0.07     0     14
    g_channel[1].u_buffer.g_bank[1]           0.818     0.399      0.32      0.15     0     79
    g_channel[1].u_buffer.g_bank[2]           0.802     0.390      0.27      0.13     0     79
    g_channel[1].u_buffer.g_bank[3]           0.794     0.386      0.26      0.12     0     79
    g_unit[0].u_fb.u_alpha_high               0.763     0.320      0.33      0.13     0     88
    g_unit[0].u_fb.u_alpha_low                0.831     0.405      0.40      0.21     0     87

The lead is 0.76 to 0.83 ns at the slow corner, a little more than planned,
since a ``buf_8`` with its wire takes less than the 0.12 ns allowed for it.
Three delay cells serve the SRAM inputs, against the 900 to 1,800 that
balanced clocks would have needed (design review, R9).

3 Tool Notes
============

``report_clock_skew -clocks`` stops with ``can't read "clks"`` in this
OpenSTA, so the report runs without ``-clocks``. The run still passed
``-balance_levels``, which this tool version ignores as obsolete (CTS-0132),
and the flag has been dropped from the script since. Both skews that the tool prints
(1.38 ns at the slow corner) include the SRAM clock pins and the clock-gate
pins, and overstate the spread of the registers.

4 Unchecked
===========

Clock slew at the SRAM pins, whose taps drive up to 1,066 µm of wire, is
left to sign-off, as is every figure here on extracted parasitics.
