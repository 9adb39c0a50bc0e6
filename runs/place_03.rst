=============================================
Run place_03: Settings of the Setup Repair
=============================================

1 Run
=====

Three settings of ``repair_timing -setup`` were run on the checkpoint of
place_02 (after ``repair_design`` and legalisation, SDC read after scan
replacement), each followed by ``detailed_placement``, at the slow corner with
placement parasitics. The checkpoint started at a worst slack of −3.93 ns and
a TNS of −2,160 ns over 1,586 endpoints.

2 Paths before repair
=====================

The worst paths at the checkpoint fell into three groups, each made long by
buffer chains that ``repair_design`` had built from ``sg13g2_buf_1`` to hold
the fanout limit of 8, ahead of a logic cone that is long by itself.

.. list-table:: Worst paths before the setup repair
   :header-rows: 1
   :widths: 30 30 12 28

   * - Start
     - End
     - Slack (ns)
     - Logic
   * - ``g_channel[1].u_mf.second3``
     - ``g_channel[1].u_mf.q_sum4[1][15]``
     - −3.93
     - 6.1 ns of fanout tree on the sample-select register (9 ``buf_1``),
       then a 4.2 ns adder tree
   * - ``g_channel[0].u_buffer.queue_read[0]``
     - ``g_channel[0].u_buffer.g_bank[0].u_sram.write_data[61]``
     - −3.92
     - 26 levels, write-queue compare and select, then a 2 ns fanout tree
       to the 64 data bits
   * - ``g_unit[0].u_fb.u_llr.k5_q``
     - ``g_unit[0].u_fb.u_llr.sum_q[1][152]``
     - −2.15
     - 3.0 ns of fanout tree on the index select (7 ``buf_1``), then a
       5.2 ns adder chain of the branch sum

3 Results
=========

The following table gives each setting with its run time on a shared machine.

.. list-table:: Setup repair settings on the same checkpoint
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Setting
     - Time (s)
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Moves
   * - ``-sequence unbuffer,sizeup,swap -repair_tns 100``
     - 209
     - −1.15
     - −147.0
     - 313
     - 949 resized, 23 removed, 305 swaps
   * - ``-repair_tns 100 -max_iterations 400``
     - 109
     - −0.62
     - −36.7
     - 173
     - 335 resized, 171 inserted, 19 removed
   * - ``-repair_tns 100 -max_iterations 1500``
     - 209
     - −0.31
     - −3.4
     - 22
     - 429 resized, 281 inserted, 26 removed

Sizing alone is slower and ends worst, because the chains of ``buf_1`` need
rebuffering more than sizing. The full move set converges: with the larger cap
the worst clk_core path is −0.13 ns (``g_channel[1].u_mf.y_sum3[10]``), and the
worst of all is −0.31 ns on the reset bound to ``u_fifo.read_gray[1]``, a path
through the test-mode bypass that only the flow times (section 4). The cell
area grew by 0.2% in each case.

The flow takes the default move set with ``-repair_tns 100 -max_iterations
1500``.

4 Note on the reset bound
=========================

With ``test_mode`` free, the flow also times the bypass of every reset
synchronizer, so the 5.0 ns bound of the functional SDC on ``rst_core_n`` and
``rst_dec_n`` reaches every reset pin of the block. In functional mode the
pins reach only the synchronizers, and shift mode bounds the bypass at 20 ns,
so these paths over-constrain the reset tree in the flow only. They are left
in, since the tree must be buffered across the die anyway, but their slack is
not a functional figure.
