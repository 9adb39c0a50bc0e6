=========================================================
Run fence_01: Repair Cells Pushed Out of the ACS Region
=========================================================

1 Finding
=========

On the placement of run paths_01 (mirroring by name, placement digest
da51a17c94fd) the clock tree stage ended at -0.233 ns of setup on the ACS
metric paths, and no later round recovered it (-0.238 ns after the closing
round). The placement itself read -0.009 ns. This run looked for the step
that lost it.

2 Run
=====

``flow/cts.tcl`` of commit 092d075 ran again on that placement in a session
of its own, with the worst setup slack written after each step:

.. code-block:: text

   step                                  setup WNS (ns)   hold WNS (ns)
   before setup repair                   -0.229           -0.305
   after setup repair (margin 0.15)      +0.153           -0.305
   after hold repair                     +0.019           -0.055
   after legalisation                    -0.298           -0.055
   after mirroring (4_cts.odb)           -0.233           -0.066

Legalisation lost 0.32 ns. Placements before and after it, compared cell
by cell, show the cause. Setup repair had put four buffers of the metric
paths inside the exclusive region ``acs_0`` without joining them to its
group, and legalisation moved them out past the region's top edge at
853.3 um:

.. code-block:: text

   cell            master        before (um)         after (um)         moved
   rebuffer29519   buf_2         (2021.6, 712.5)     (2021.8, 854.3)    142.0
   rebuffer29520   buf_2         (2012.0, 731.4)     (2006.4, 854.3)    128.4
   rebuffer29517   buf_2         (2103.6, 746.6)     (2204.2, 756.0)    110.0
   rebuffer29518   buf_8         (1984.8, 788.3)     (1984.8, 865.6)     77.4

The worst path (``g_state[5].k5_q`` to ``metric[44]``) then ran through
``rebuffer29520`` at 0.365 ns.

3 Fix and Trials
================

``flow/fences.tcl`` joins each ungrouped data cell whose centre lies inside
a region to that region's group, and the clock tree stage calls it between
hold repair and legalisation. Three places were tried:

.. code-block:: text

   stage joined            cells joined   max move (um)   setup WNS (ns)
   none (commit 092d075)   0              142.8           -0.233 at 4_cts
   clock tree stage        50             35.5            +0.049 at 4_cts
   placement               778 + 801      195.2           -2.497 at 3_place
   global-route stage      16             158.0           not timed

In placement the joined repair buffers overfilled the region (fill 0.65
before), and legalisation moved its cells far. At the global-route stage
16 delay cells joined after hold repair, and legalisation placed the whole
region again: 5,576 cells moved by more than 20 um, total displacement
362,752 um against 8,317 um without the join, wire length +12% against
+0%. Only the clock tree stage keeps the join. Placement and the global-route
stage still let legalisation push their repair cells out.

4 Not Checked
=============

The trial with the join at the clock tree stage stopped before global
route, so its effect on the routed slack is not known from this run. The
first clean build with the fix gives it. Hold at fast after the stage
(-0.066 ns) was the same in both.
