=====================================================
Run release_06: Clean Builds of Commit e7b1907
=====================================================

1 Run
=====

Two clean clones of commit e7b1907 (setup ECO stage, sign-off on the kit's
standard-cell Liberty) were built side by side from 08:20 UTC, with empty
build folders and homes, only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, four threads each and OpenROAD under ``setarch -R``.
Build A ran ``make signoff SIGNOFF_FLAGS=--record`` and build B ``make
finish``. Both reached the final database at 10:33, after 133 minutes.
Build A's sign-offs, views and own checks took 60 minutes more, and its
make ended with an error at 11:33, from the floorplan-figures check alone
(section 5).

2 Repeat
========

.. code-block:: text

   stage              build A          build B          verdict
   1_synth            9e85ef09a5da     9e85ef09a5da     same
   2_floorplan        5722f917867e     5722f917867e     same
   3_place            7178f8e58560     7178f8e58560     same
   4_cts              eb18c80bb0b9     f62bbf644a3b     differs
   5_1_global_route   6a000c466870     d0b041466071     differs
   5_2_detail_route   82bcc73c4d88     3259013a8aed     differs
   5_3_extracted      4a90ce99fc80     7341a11a8b7d     differs
   5_route            d8bbbe39efb1     66983d50707c     differs
   5_4_repair         be5e9fa4fbbd     3827f2fcd065     differs
   5_5_closing        e40cd128e2d8     10b5ae665f7d     differs
   5_6_eco            d8f81656fd2c     8e4e549ae34f     differs
   6_final            5420cbe35e8f     ccc10212b422     differs
   STAGE DIGESTS DIFFER, first at 4_cts

Synthesis, floorplan and placement repeat. The clock tree stage's DEF
differs in the orientation of one flop,
``g_unit[0].u_fb.u_reverse.g_row[13].row_data[4]``, N in build A and FN in
build B, the flop that differed between runs release_03 and release_05.
Every later stage differs from there on. Build A gave run release_03's
digests from synthesis to the second repair round and run release_04's
closing round (``e40cd128e2d8``); build B gave run release_05's closing
round (``10b5ae665f7d``). So the flow has taken one of two results in each
of six builds of these stage inputs, and the flop's orientation alone
chooses between them. The setup ECO then worked on each:

.. code-block:: text

                         build A                 build B
   figure                   build A              build B
   extracted before (ns)    -0.065 / +0.003      +0.046 / -0.011   (setup / hold)
   endpoints under 0.1 ns   16                   4
   resized, pin swaps       4, 6                 1, 1
   nets rerouted            22                   8
   after (ns)               +0.055 / +0.003      +0.076 / -0.011   (setup / hold)

Build B's hold miss is ``scan_in[2]`` to ``spare_372_sdfrbpq_1/SCD`` on the
flow's own extraction at the fast corner, which the ECO's hold repair left
(RSZ-0064). Sign-off's timing group alone, run on build B's final database
with a folder of its own, read setup +0.076 ns and hold +0.011 ns on the
same path, and passed.

3 Cause
=======

The two builds differ in the last step of the clock tree stage,
``optimize_mirroring``:

.. code-block:: text

   build A   DPL-0020 Mirrored 32263 instances   DPL-0022 HPWL after 3725200.4 u
   build B   DPL-0020 Mirrored 32264 instances   DPL-0022 HPWL after 3725202.6 u

In the tool's source (``OptimizeMirroring::run``), the pass copies the nets
out of a hash table keyed by the net's address, sorts them by their
half-perimeter with a sort that does not keep the order of equal keys, and
then mirrors the cells on the boxes' edges one by one, greedily, keeping a
flip that does not lengthen the cell's nets. Nets of equal length are
therefore taken in the order of their addresses, and the greedy pass can
end otherwise. The addresses follow the heap's history in the process: ``setarch -R``
fixes the heap's base, not what the process reads and allocates before the
pass. The runs below show that the lengths of its paths and environment
move them; that the threads of the tree builder and the timing repair do
so as well is presumed from builds A and B, whose paths and environment
have the same lengths, and was not shown.

The following was run to find and bound it, each from build A's placed
database or from a database written just before the pass, all under
``setarch -R`` unless stated:

.. code-block:: text

   clock tree stage again, home path 23 characters longer     32264 (as B)
   clock tree stage again, checkout path 12 characters longer 32264 (as B)
   pass alone on the database before it, fresh process:
     read_db only, 0 to 10,000 small allocations first        32263 (as A), 7 runs
     read_db only, 5,000-character variable in the environment 32263
     read_db only, from the longer checkout path              32263
     read_db only, four threads                               32263
     read_db only, address randomisation on, twice            32263
   pass in a process of its own after the corners and
   constraints are loaded (a trial split of the stage):
     checkout with the longer home path                       32264 (as B)
     checkout with the longer checkout path                   32263 (as A)

So the result of the pass follows the address layout, in a fresh process
as well, and there it follows the lengths of the paths and environment that
the process reads before the database. Moving the pass into a process of
its own therefore does not make the stage repeat across checkouts, and the
trial split was not committed. A pass that takes the cells in an order of
their names, or leaving the pass out, would, and either changes every stage
from the clock tree on, so neither is in this run. The placement stage
ends with the same pass, and repeated in every build so far.

4 Sign-Off
==========

Build A's ``make signoff SIGNOFF_FLAGS=--record``:

.. code-block:: text

   SIGNOFF PASS demod-a0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS demod-a1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote 16 figures of each revision to ``runs/signoff.csv``
and compared nothing, as ``--record`` does; commit dad590a holds them.
Against run release_04, on the kit's views:

.. code-block:: text

   figure                      release_04     release_06 A
   setup WNS, rev A0 (ns)      +0.138         +0.055  metric[44], from u_acs.g_state[5].k5_q
   hold WNS, rev A0 (ns)       +0.070         +0.026  scan_in[2] to spare_372_sdfrbpq_1/SCD, fast
   setup WNS, rev A1 (ns)      +0.139         +0.055
   hold WNS, rev A1 (ns)       +0.058         +0.014
   timed endpoints             41,642         41,642
   endpoints under exceptions  2,796          2,796
   power, rev A0 (mW)          149.3          151.3
   cell area (um2)             1,285,350      1,285,370
   wire length (mm)            4,356          4,356

Port registers lie within 0.334 ns of the clk_core mean and 0.011 ns of the
clk_dec mean at slow, and the worst clock pin slew is 97.7 ps at typical.
IR drop is 0.28% on VSS and 0.20% on VDD. DRC ran 862 rules clean, LVS
compared 190,602 instances, lines are 100% and branches 98.7% covered, and
28 of 30 mutants and 19 of 20 control mutants are caught. Rev A1's ECO used
194 spares (``eco/a1_spares.txt`` unchanged), its GDS XORs clean against
rev A0 below Metal1, and the negative XOR on a moved cell fails as it must.

5 Own Checks
============

On build A's final netlist and database the scan shift (8 chains, 1,583
shifts), the four-state reset check, the FIFO reset check on four seeds and
the spare coverage (4,662 spares, 6.36% of 73,253 instances) passed. The
floorplan-figures check failed the same 5 items with the same figures as
run release_04, since the ECO does not touch the clock trees: clk_core
3.790 ns of insertion and 0.643 ns of spread, clock pin slew 0.181 ns, an
SRAM lead of 0.680 to 0.850 ns, and clk_dec 1.694 ns of insertion against
1.60 ns; clk_dec's spread (0.013 ns) and clock pin slew (0.037 ns) are met.
