==========================================================
Run route_15: Repair Buffers in the ACS Fence, Both Trees
==========================================================

1 Run
=====

The route script of run route_14 (repair and placement buffers whose
neighbours all lie in one fence group join that group before each
legalisation of the global-route stage, commit 21a69de, not on main) was
taken through the detailed route and both repair rounds, once with the own
clk_core tree (``CTS_TCL=flow/cts_own.tcl``, from route_14's placement and
tree) and once with the stock tree, from the placement and tree of the rev A0
build of record (commit ac833fd, runs route_11 and post_04). Both ran
``make finish`` on four threads side by side. The own tree's global route
was run again because a comment of the script had changed, and it gave
route_14's figures to the last digit.

2 Results
=========

The table gives the flow's own extraction (capacitance × 1.12 at slow and
× 0.88 at fast) after each stage, against the stock tree's build of record.

.. list-table:: Setup WNS at slow and hold WNS at fast, flow's extraction
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Stock tree, record (post_04)
     - Stock tree, route_15
     - Own tree, route_15
   * - Global route, after repair
     - −0.369 / −0.046 ns
     - +0.017 / −0.057 ns
     - +0.028 / +0.071 ns
   * - Detailed route, extracted
     - −0.412 / −0.005 ns
     - −0.161 / −0.050 ns
     - −0.123 / +0.020 ns
   * - First repair round
     - −0.217 / −0.007 ns
     - −0.040 / +0.045 ns
     - −0.064 / −0.069 ns
   * - Second repair round
     - −0.138 / −0.009 ns
     - −0.000 / +0.041 ns
     - stopped (DRT-0206)

Every detailed route ended at 0 markers. Joining the fence gains the stock
tree 0.14 ns of setup after the second round, and the own tree 0.45 ns
after the first (run post_05: −0.514 ns).

The stock tree's final database went through sign-off's timing checks
(``signoff run signoff/demod.toml --only timing``): setup +0.083 ns and hold
+0.085 ns pass, and two checks fail with the same pins as the clean-checkout
run of commit 814c409 (run release_01), since both come from the second
repair round:

::

    fail slew/func/slow_1p08V_125C: 17 pins over; worst place24305/A 1.293 ns (at most 1)
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.55344 ns (at most 0.5),
         g_channel[0].u_buffer.write_data1[0]$_DFFE_PP_/CLK at 3.792, mean 3.239

The closing round of run release_01 is written for those two.

3 Own Tree, Second Round
========================

The own tree's second repair round moved no clock sink, buffered 32 memory
inputs and sent 792 nets to the router, which stopped in its post-processing
on the own tree's trunk and H-tree nets:

::

    Error: clock_trunk_clk_core_net_0 1 pin not visited #guides = 5
    Error: checkConnectivity break, net clock_htree_net_45
    [ERROR DRT-0206] checkConnectivity error.

Twenty-four of the tree's nets break connectivity. Whether the round changed
their pins was not read, and the cause was not traced. The first round's database, with hold
−0.069 ns (TNS −2.14 ns) at fast and 32 pins over their slew limit, was not
finished or signed off.

4 Not Checked
=============

The stock tree's run was not taken through the closing round or a whole
sign-off, and neither run through rev A1. The route script stays off the
main flow, since rev A0's release build uses the script of commit ac833fd.
