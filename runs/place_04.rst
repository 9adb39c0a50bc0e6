==============================================
Run place_04: Report Step Stopped the Stage
==============================================

1 Run
=====

This was the first run from a clean build folder with the fixes of place_02,
on the RTL as it stood after the first long-path fixes (125,778 cells at
synthesis with ABC's buffers, 8,041 flops without reset). Setup repair had a
cap of 400 iterations. Placement and both repairs finished, and the stage
then failed in its summary report, so no database was written.

2 Failure
=========

``report_design_area`` takes no redirection. Given ``>> FILE`` it printed to
the log and the session stopped on the file name::

    Design area 2007109 um^2 53% utilization.
    Error: place.tcl, 89 invalid command name "mary.txt"

The summary script now sums the cell and macro areas from the database and
writes them with the instance count and utilisation.

3 Figures
=========

The reports written before the failure give the following, at the slow corner
with placement parasitics.

.. list-table:: Figures of place_04
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup WNS / TNS
     - −0.397 ns / −1.911 ns
   * - Hold WNS (not repaired)
     - −0.613 ns
   * - Instances
     - 72,679
   * - Ties
     - 1,301 high on 8,041 loads, 183 low on 1,414 loads, 718 in spares

The same repair cap gave −0.62 ns and −36.7 ns on the RTL of place_02
(place_03), so the RTL changed between the two runs gained the rest. The tie
cells fell from 14,613 in place_01 to 2,202.
