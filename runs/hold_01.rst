==============================================
Run hold_01: Why Hold Repair Stops Short
==============================================

1 Finding
=========

A clean build of commit dad590a at paths of other lengths than run
release_07's read hold +0.002 ns at the fast corner on its own extraction
from the second repair round on, and sign-off read +0.0007 ns on
``scan_in[2]`` to ``spare_372_sdfrbpq_1/SCD``, although every round repairs
hold with a margin of 0.05 to 0.08 ns. This run looked for the cause.

2 Run
=====

The first repair round's result of the long-path build of run paths_01
(``5_route.odb`` with its slow and fast SPEF, commit 378dad8) was loaded in a
session of its own with the flow's constraints. That commit had dropped the
round's detailed route (restored in commit 4631977), so the 596 nets that
the round changed were timed on estimates. Then ``repair_timing -hold
-hold_margin 0.05 -max_buffer_percent 1`` ran again with the resizer's hold
debug output (``set_debug_level RSZ repair_hold 3``). Nothing was written.

The round's own log (``5_3_post_route.log``) had read:

.. code-block:: text

   [INFO RSZ-0046] Found 186 endpoints with hold violations.
       final |  0 | 146 | 0 | +0.1% | -0.041 | -0.042 | spare_68_sdfrbpq_1/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   hold miss spare_68_sdfrbpq_1/SCD -0.041 ns left: setup slack 0.680712 ns
   hold miss spare_372_sdfrbpq_1/SCD -0.001 ns left: setup slack 0.554816 ns

3 Results
=========

The trial repaired every other endpoint and stopped on the scan inputs of
the chains' first spare flops:

.. code-block:: text

   worst hold before  -0.0611 ns     after  -0.0271 ns   (26 buffers inserted)
   repair end spare_68_sdfrbpq_1/SCD hold_slack=-0.027 setup_slack=0.660
    scan_in[6]   hold_slack=-0.022/-0.027 setup_slack=0.703/0.660 fanouts=1
    hold29629/X  hold_slack=-0.022/-0.027 setup_slack=0.703/0.660 fanouts=1
    input29363/X hold_slack=-0.022/-0.027 setup_slack=0.703/0.660 fanouts=1
    wire29479/X  hold_slack=-0.022/-0.027 setup_slack=0.703/0.660 fanouts=1
   repair end spare_372_sdfrbpq_1/SCD hold_slack=0.008 setup_slack=0.543
    scan_in[2]   hold_slack=0.026/0.008 setup_slack=0.543/0.547 fanouts=1
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

At each driver on these paths the resizer found the loads and their slacks
and inserted nothing. It inserts a hold buffer only where the setup slack
exceeds the buffer's delay, and it uses one hold buffer for the whole
repair, the cell with the best delay for its area: 1,977 of the 1,978
cells named ``hold*`` in this database are ``sg13g2_dlygate4sd3_1`` (one is
an ``sg13g2_buf_4``), whose delay at
the slow corner is about 0.54 to 0.73 ns at these loads. A scan input of a
chain's first flop has 0.54 to 0.70 ns of setup slack in the flow's timing
(the tester's 5.0 ns budget in a 7.142 ns period, and one such delay cell
already on the path), so no further delay cell fits, although the path
needs only 0.03 to 0.09 ns. The flow's own mending step
(``flow/hold_mend.tcl``) used the same cell with a step of 0.25 ns, and it
refused the same endpoints, since two steps at the slow corner would have
left less than its floor of 0.2 ns of setup. It also looked only at
negative slack, and the closing round and the setup ECO did not call it, so
nothing there took an endpoint from +0.002 ns to the margin.

4 Change
========

Commit 378dad8: ``mend_hold`` takes a margin and mends every endpoint under
it. The closing round and every round of the setup ECO call it after their
hold repair with the smallest delay cell, ``sg13g2_dlygate4sd1_1`` (0.08 ns
at the fast corner, about 0.2 ns at the slow), a margin of 0.05 ns and a
setup floor of 0.15 ns. The setup ECO runs again on its own extraction,
up to three rounds, until it reads at least +0.05 ns of setup and +0.04 ns
of hold, the release's sign-off targets of +0.03 and +0.02 ns with 0.02 ns
for the difference between the flow's extraction and sign-off's, which
read within 0.002 ns of each other in that build.
